Release run 2: route 9 with the antenna figures in its abstract
===============================================================

``signoff run signoff/tipton_rdd.toml --release -j 6 --out
build/signoff/release2`` on route 9 (:doc:`route_9_clock_detours`) at
3ed5e51, with the build of Sign-off 6 and its LEF abstract rewritten by
``make views`` with each signal pin's antenna figures (:doc:`antenna_01`).
The release bars allow nothing open, so the pending row of the mutants check
does not hold. Verdict: SIGNOFF FAIL, 30 checks passed, mutants failed, as in
:doc:`release_01`. It took 21 minutes, beside a clean build and the strict
antenna deck.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      10 of 10 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        17 of 17 items passed, 35 s
   PASS  size         2 of 2 items passed, 39 s
   PASS  placement    3 of 3 items passed, 46 s
   PASS  structure    7 of 7 items passed, 50 s
   PASS  antenna      1 of 1 items passed, 74 s
   PASS  crossings    12 of 12 items passed, 95 s
   PASS  grid         7 of 7 items passed, 100 s
   PASS  equiv        6 of 6 items passed, 152 s
   PASS  parasitics   3 of 3 items passed, 195 s
   PASS  electrical   19 of 19 items passed, 197 s
   PASS  slack        39 of 39 items passed, 200 s
   PASS  corners      12 of 12 items passed, 202 s
   PASS  coverage     3 of 3 items passed, 204 s
   PASS  clocks       28 of 28 items passed, 455 s
   PASS  exceptions   3 of 3 items passed, 455 s
   PASS  constrained  19 of 19 items passed, 461 s
   PASS  sdc          25 of 25 items passed, 467 s
   PASS  routing      6 of 6 items passed, 488 s
   PASS  macros       19 of 19 items passed, 836 s
   PASS  lvs          13 of 13 items passed, 852 s
   PASS  drc          3 of 3 items passed, 897 s
   PASS  gatesim      22 of 22 items passed, 934 s
   PASS  power        6 of 6 items passed, 943 s
   PASS  rtl          6 of 6 items passed, 1032 s
   FAIL  mutants      1 of 2 items passed, 1216 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   PASS  ir           2 of 2 items passed, 1225 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=63.598 period_ns=8.5106 setup_slack_ns=0.089955 hold_slack_ns=0.047587 ...
   SIGNOFF FAIL tipton_rdd (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults

The rebuilt item compared the committed abstract, now with antenna figures,
with the one just built (10 of 10), and the record check compared the
committed runs/signoff.csv with this run's figures (17 of 17). The one failure
is still the mutants item: 24 of 30 caught against a bar of 26, the survivors
argued in signoff/pending. Release 1.0 is not made.
