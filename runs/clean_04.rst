Clean build 4: make signoff of release 1.1's commit
===================================================

``make signoff THREADS=8`` in a fresh clone of 802ad5b, the release 1.1
commit, with an empty build folder. ``make signoff`` builds route 9 (release
1.0) first, then release 1.1's ECO from route 9's final database, and runs
both configurations' whole sign-off runs side by side (6 jobs each), each
followed by the project's checks on its layout. It shared the machine with
the holding attempts of runs/eco_01.rst (8 threads, for most of its first four
hours) and a mutants run (6 jobs, 7 minutes).

=========================================  ===========
step                                       minutes
=========================================  ===========
synthesis to detailed route                97
two ECO rounds with their extractions      54
finish, GDS and views                      8
release 1.1: copy, synthesis and ECO       26
release 1.1: finish, GDS and views         10
both sign-off runs, side by side           75
project checks, release 1.0 then 1.1       66
whole ``make signoff``                     337
=========================================  ===========

Release 1.0
-----------

It rebuilt route 9 (:doc:`route_9_clock_detours`) again: the synthesis and the
final netlists (``1_synth.v``, ``final.v``, ``final_logical.v``,
``final_physical.v``) and the final DEF equal those of the build that Sign-off
6, 7 and 8 judged, the SPEF files at the three corners equal that build's but
for their ``*DATE`` line, the GDS has the same size, and every built LEF,
Liberty and SDC view equals the committed one in views/ (the clone's working
tree stayed clean).

Its whole sign-off run gave release 1.0's verdict again: SIGNOFF OPEN, 30
checks passed, mutants open (24 of 30), not applicable: frozen, levels,
faults; record 17 of 17 against runs/signoff.csv. Its 104 figures equal those
of clean build 3 (:doc:`clean_03`) but the bench's simulation time (11.1 s
against 12.2 s).

Release 1.1
-----------

The patched copy's synthesis, the cone file, the scan chain file, the final
DEF and the three final netlists equal those of the build of ECO 1
(:doc:`eco_01`) that Sign-off 8 judged; the SPEF files equal that build's but
for their ``*DATE`` line, the GDS has the same size, and every built view
equals the committed one in views/eco/.

Its whole sign-off run, the first from a clean checkout, said:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 721 s
           note: placement: frozen.except allows 46 changes
           note: clock_tree: frozen.except allows 2 changes
   OPEN  mutants      1 of 2 items passed, 3361 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   PASS  drc          3 of 3 items passed, 4472 s
   OPEN  goals        6 of 7 items passed, 0 s
           fail nets_rerouted: 424 (at most 313)
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN tipton_rdd_eco (not signed off): 30 passed; open: mutants, goals; not applicable: levels, faults

Both open items are the rows of signoff/pending. Its 109 figures equal
Sign-off 8's (:doc:`signoff_04`) but the bench's simulation time (12.6 s
against 10.8 s): setup +0.090 ns, hold +0.048 ns, cells added 156, removed
46, moved 0, nets rerouted 424. The pending rows' texts in this run are those
of 802ad5b; later commits add the further attempts on nets_rerouted and on
the mutants item to them.

Project checks
--------------

Release 1.0's project checks, run by ``make signoff`` after its sign-off
run, all passed: four-state, scan shift, outline, clock tree, gated share,
latency, TopMetal2, electromigration, the strict antenna deck (no marker over
31 rules, in 30 minutes) and the gate-enable slacks. ``make signoff``
runs release 1.1's checks after those, one by one: four-state, scan shift,
clock tree, gated share, TopMetal2, electromigration, the strict antenna deck,
the gate-enable slacks and latency all passed, and make eco-wires printed
ECO 1's counts. ``make signoff`` ended with status 0 after 337 minutes.

Release 1.1's project checks were also run by hand in the same clone, beside
``make signoff``, on the files it had built, with their reports
in folders of their own (``make eco-check-xprop-final ... eco-wires
CHECKS_OUT=build/checks-byhand LAYOUT_OUT=build/layout-byhand``). Each passed
with ECO 1's figures: four-state (624 clk_core cycles, every control output
and gate enable known), scan shift (8 chains, chain 6 of 269 flops), clock
tree (insertion clk_core 2.666, clk_acq 1.917, clk_cfg 2.348, clk_pix 0.839
ns; skews 0.527, 0.238, 0.135, 0.140 and 0.234 ns from clk_core to clk_cfg;
gates OUTPUT 1.160, ZOOM 0.796, PYRAMID 0.963, ACQ 0.451 ns), gated share
(91.2% and 97.0%), TopMetal2 (no shape), electromigration (0.126 of the DC
limit), gate-enable slacks (setup 4.209 ns and hold 0.692 ns at worst),
latency (13 cycles) and make eco-wires (the same 424 nets as ECO 1's build).
The strict antenna deck on release 1.1's GDS, run by hand the same way with
6 threads, passed in about 29 minutes:

.. code-block:: text

   check_antenna_strict: PASS, no marker in tipton_rdd over 31 rules (Ant.a, Ant.c, Ant.b_Metal1, ..., Ant.g, Ant.h, Ant.i)
