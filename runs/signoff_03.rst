Sign-off 7: release 1.0, the whole run
======================================

The whole sign-off run, both modes, every corner, without ``--record``, of
route 9 (:doc:`route_9_clock_detours`) at 628a224, the release 1.0 commit:
``signoff run signoff/tipton_rdd.toml -j 6 --out build/signoff/full5``, with
the build of Sign-off 6 and the views of 3ed5e51. Verdict: SIGNOFF OPEN, 30
checks passed, mutants open (the pending row, now a 'tool:' row,
:doc:`mutants_01`). It took 61 minutes, beside the release run
(:doc:`release_03`) and a CI run; the kit's extra DRC rules, which the release
run leaves out, took most of the last half hour.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      10 of 10 items passed, 1 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 64 s
   PASS  bench        17 of 17 items passed, 65 s
   PASS  structure    7 of 7 items passed, 66 s
   PASS  placement    3 of 3 items passed, 112 s
   PASS  antenna      1 of 1 items passed, 125 s
   PASS  grid         7 of 7 items passed, 166 s
   PASS  crossings    12 of 12 items passed, 172 s
   PASS  equiv        6 of 6 items passed, 218 s
   PASS  coverage     3 of 3 items passed, 307 s
   PASS  parasitics   3 of 3 items passed, 318 s
   PASS  electrical   19 of 19 items passed, 319 s
   PASS  corners      12 of 12 items passed, 323 s
   PASS  slack        39 of 39 items passed, 323 s
   PASS  routing      6 of 6 items passed, 686 s
   PASS  clocks       28 of 28 items passed, 695 s
   PASS  constrained  19 of 19 items passed, 695 s
   PASS  exceptions   3 of 3 items passed, 695 s
   PASS  sdc          25 of 25 items passed, 696 s
   PASS  power        6 of 6 items passed, 793 s
   PASS  macros       19 of 19 items passed, 808 s
   PASS  lvs          13 of 13 items passed, 1179 s
   PASS  gatesim      22 of 22 items passed, 1288 s
   PASS  ir           2 of 2 items passed, 1319 s
   PASS  rtl          6 of 6 items passed, 1414 s
   OPEN  mutants      1 of 2 items passed, 2591 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   PASS  drc          3 of 3 items passed, 3678 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=63.598 period_ns=8.5106 setup_slack_ns=0.089955 hold_slack_ns=0.047587 ...
   SIGNOFF OPEN tipton_rdd (not signed off): 30 passed; open: mutants; not applicable: frozen, levels, faults

Of the run's 104 figures, 103 equal Sign-off 6's; the one that differs is the
RTL simulation time (12.2 s against 9.4 s, beside other runs). Sign-off 6 had
29 checks passed, its record check not applicable because it wrote the
record; here the record check compares runs/signoff.csv (17 of 17). A whole run at 138ff10 said SIGNOFF OPEN with 30 passed
as well, and one at 1151ba4 was stopped after gatesim failed
(:doc:`release_03` gives both).
