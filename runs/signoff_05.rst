Sign-off 9: release 1.2, the whole run
======================================

The whole sign-off run, both modes, every corner, of release 1.2's
configuration on ECO 2 (:doc:`eco_02`) at 1d45368:
``signoff run signoff/tipton_rdd_eco2.toml -j 8 --record --out build/signoff/eco2``,
in the development build of route 9, ECO 1 and ECO 2, beside a CI run for its
first 30 minutes. The configuration is new, so ``--record`` wrote its 15 rows
of tipton_rdd_eco2 into runs/signoff.csv and the record check compared
nothing. Verdict: SIGNOFF OPEN, 30 checks passed, mutants open, as in
signoff/pending. It took 43 minutes.

.. code-block:: text

   PASS  rebuilt      10 of 10 items passed, 0 s
   PASS  lock         1 of 1 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        18 of 18 items passed, 38 s
   PASS  structure    7 of 7 items passed, 46 s
   PASS  size         2 of 2 items passed, 47 s
   PASS  placement    3 of 3 items passed, 52 s
   PASS  antenna      1 of 1 items passed, 88 s
   PASS  grid         7 of 7 items passed, 125 s
   PASS  crossings    12 of 12 items passed, 128 s
   PASS  parasitics   3 of 3 items passed, 188 s
   PASS  electrical   19 of 19 items passed, 189 s
   PASS  slack        39 of 39 items passed, 198 s
   PASS  equiv        6 of 6 items passed, 199 s
   PASS  corners      12 of 12 items passed, 199 s
   PASS  coverage     3 of 3 items passed, 295 s
   PASS  frozen       7 of 7 items passed, 390 s
   PASS  clocks       28 of 28 items passed, 395 s
   PASS  constrained  19 of 19 items passed, 396 s
   PASS  exceptions   3 of 3 items passed, 396 s
   PASS  sdc          25 of 25 items passed, 397 s
   PASS  macros       19 of 19 items passed, 549 s
   PASS  gatesim      24 of 24 items passed, 550 s
   PASS  routing      6 of 6 items passed, 571 s
   PASS  power        6 of 6 items passed, 595 s
   PASS  rtl          6 of 6 items passed, 713 s
   PASS  lvs          13 of 13 items passed, 853 s
   OPEN  mutants      1 of 2 items passed, 903 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent); see /var/cache/tipton-rdd/main-build/signoff/eco2/mutants/mutants.csv [op
   PASS  ir           2 of 2 items passed, 910 s
   PASS  drc          3 of 3 items passed, 2559 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_items_per_kcycle=998 bench_records_per_kpix=1000 synth_cells=1.3207e+05 die_area_um2=3.87e+06 core_area_um2=3.7451e+06 cell_area_um2=1.3062e+0
   SIGNOFF OPEN tipton_rdd_eco2 (not signed off): 30 passed; open: mutants; not applicable: levels, faults, record


The mutants item is open as in releases 1.0 and 1.1: the same draw of thirty
mutants, the same six survivors, each undecided under the proof limit that
patience does not raise (runs/mutants_01.rst). Of the modules that release 1.2
changes, rdd_reset_sync holds survivor 11, which the release's reset-rules top
catches (``make eco2-check-reset-rules-fault``). The frozen check finds no
change of ports, pins, pin order, outline, placement or clock tree against
ECO 1 but the listed cells, and the goal cells_moved is 0.

Two earlier starts of this run were stopped: one on the ECO layout whose
clk_core skew the clock tree check failed (0.604 ns), and one whose
equivalence check failed u_entry_fifo.empty_q (:doc:`eco_02` gives both).

==============================================  ===============  ===============
figure                                          Sign-off 9       Sign-off 8
==============================================  ===============  ===============
setup, slow corner, func                        +0.085 ns        +0.090 ns
setup, slow corner, shift                       +2.637 ns        +2.644 ns
hold, every corner and mode                     +0.047 ns        +0.048 ns
clock-pin slew, typical                         95.2 ps          95.2 ps
static IR drop, VDD / VSS                       0.057% / 0.051%  0.057% / 0.051%
power at the workload (typical)                 63.67 mW         63.61 mW
placed cells (fill left out)                    77,522           77,462
cells added / removed / moved                   246 / 189 / 0    156 / 46 / 0
nets rerouted                                   576              424
DRC markers (862 rules), LVS items              0, 13 of 13      0, 13 of 13
==============================================  ===============  ===============

The command counts 246 cells added, leaving out the 3 antenna diodes of the
ECO's 249, and 576 nets rerouted, which take in the 246 new nets, the 189 that
left with the removed buffers and the nets whose wiring changed (``make
eco2-wires``: 124 signal and 19 clock nets). Release 1.2 has no goal on
rerouted nets.
