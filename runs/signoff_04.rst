Sign-off 8: release 1.1, the whole run
======================================

The whole sign-off run, both modes, every corner, of release 1.1's
configuration on ECO 1 (:doc:`eco_01`) at 4f02f58:
``signoff run signoff/tipton_rdd_eco.toml -j 6 --out build/signoff/eco``, in
the build of route 9 and ECO 1. Its record check compares the rows of
tipton_rdd_eco in runs/signoff.csv, which a run of the bench, size,
placement, slack, exceptions, constrained, power and routing checks with
``--record`` wrote just before. Verdict: SIGNOFF OPEN, 30 checks passed, and
two open items, both in signoff/pending. It took 55 minutes, beside the clean
build of 4f02f58 and the strict antenna deck on ECO 1's GDS.

.. code-block:: text

   PASS  rebuilt      10 of 10 items passed, 1 s
   PASS  lock         1 of 1 items passed, 1 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        18 of 18 items passed, 51 s
   PASS  structure    7 of 7 items passed, 54 s
   PASS  size         2 of 2 items passed, 58 s
   PASS  crossings    12 of 12 items passed, 147 s
   PASS  placement    3 of 3 items passed, 155 s
   PASS  grid         7 of 7 items passed, 195 s
   PASS  antenna      1 of 1 items passed, 202 s
   PASS  equiv        6 of 6 items passed, 203 s
   PASS  parasitics   3 of 3 items passed, 268 s
   PASS  electrical   19 of 19 items passed, 274 s
   PASS  corners      12 of 12 items passed, 279 s
   PASS  slack        39 of 39 items passed, 284 s
   PASS  frozen       7 of 7 items passed, 369 s
   PASS  coverage     3 of 3 items passed, 403 s
   PASS  clocks       28 of 28 items passed, 531 s
   PASS  exceptions   3 of 3 items passed, 532 s
   PASS  constrained  19 of 19 items passed, 533 s
   PASS  sdc          25 of 25 items passed, 538 s
   PASS  macros       19 of 19 items passed, 637 s
   PASS  routing      6 of 6 items passed, 657 s
   PASS  power        6 of 6 items passed, 940 s
   PASS  gatesim      24 of 24 items passed, 1110 s
   PASS  lvs          13 of 13 items passed, 1115 s
   PASS  ir           2 of 2 items passed, 1304 s
   PASS  rtl          6 of 6 items passed, 1346 s
   OPEN  mutants      1 of 2 items passed, 2272 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent); see /var/cache/tipton-rdd/main-build/signoff/eco/mutants/mutants.c
   PASS  drc          3 of 3 items passed, 3275 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   OPEN  goals        6 of 7 items passed, 0 s
           fail nets_rerouted: 424 (at most 313)
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=63.61 period_ns=8.5106 setup_slack_ns=0.089955 hold_slack_ns=0.047587 ...
   SIGNOFF OPEN tipton_rdd_eco (not signed off): 30 passed; open: mutants, goals; not applicable: levels, faults

The mutants item is open as in release 1.0: the patched draw is the same
thirty mutants, none of them in the register block, with the same six
survivors (the control draw also gives release 1.0's 16 of 20). The goals
item misses only nets_rerouted (:doc:`eco_01` gives the cause); cells_added
(156 of at most 236), cells_removed (46 of 93), cells_moved (0) and the die
area pass.

Against Sign-off 7 on route 9, 45 of the 104 figures that both runs have are
equal. Those that differ follow from the ECO: 237 more logic cells in the
synthesis of the patched RTL and 2 more registers, 112 more placed cells,
13,568 um more wire (0.28%), 0.012 mW more power, 12 more timed endpoints,
clk_cfg's mean clock arrival 6.7 ps later at slow, and hold slack at the slow
and typical corners 2 to 4 ps better on clk_cfg paths. Setup slack in func at
slow (+0.090 ns) and hold slack at fast (+0.048 ns) are equal to the
picosecond, and shift setup at slow moves from +2.645 to +2.644 ns. The
coverage figures are those of the patched RTL and bench: lines 99.14%,
branches 98.66% (98.49% on release 1.0).

The project's checks on ECO 1, run beside it: clock tree (every check
passed, clk_cfg insertion 2.348 ns and skew 0.135 ns, every gate as on route
9), gated share (91.2% and 97.0%), scan shift (8 chains, chain 6 of 269 flops,
1,775 cycles, PASS), four-state (PASS, 624 clk_core cycles), TopMetal2 (no
shape), the strict antenna deck (no marker over 31 rules), electromigration on
this run's currents (0.126 of the DC limit), gate enables (setup 4.209 ns and
hold 0.692 ns at worst) and the latency bench on the patched RTL (13 cycles).
