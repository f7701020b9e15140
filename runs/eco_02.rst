ECO 2: release 1.2 on ECO 1
===========================

Release 1.1's reset synchronizers that hand a reset to another clock
(``u_reset_acq_core`` and ``u_reset_pix_core`` in clk_core,
``u_reset_core_pix`` in clk_pix, ``u_reset_core_acq`` in clk_acq) asserted
their output with the raw port. A reset of one domain alone could then change
flops at any point of another clock's cycle while flops, gate enables and
macro inputs that it does not clear read them, and each FIFO's storage was
cleared by the writing side's reset while the reading side could still read it.
Release 1.2 mends this as an ECO on ECO 1's routed database
(:doc:`eco_01`), with the RTL, constraints and flow of release 1.0 unchanged
and the change in eco/1.2.

Change
------

The first form of the patch made every ``rdd_reset_sync`` assert through a
third flop without reset, as ``u_reset_cfg`` already did, and took the reset
off both FIFOs' storage. A project check written for the change,
``eco2-check-reset-assert`` (doc/signoff.rst, Reset assertion paths), times
every path from a synchronizer's last flop through the clear arcs of the flops
that it clears to the pins that those flops feed. On that form, placed by the
ECO stage on the clock-tree database of route 9's flow and timed with
placement parasitics, it failed in clk_core:

.. code-block:: text

   reset assertion: FAIL slow u_reset_pix_core setup: 190 flops cleared, 1148 endpoints past them (178 held in reset), 910 missed, worst slack -2.842 ns at u_readout_control.rdo_run$_DFF_PN0_/D
   reset assertion: FAIL slow u_reset_acq_core setup: 1019 flops cleared, 398 endpoints past them (1834 held in reset), 11 missed, worst slack -0.635 ns at u_zoom_mapper.queue_count_q[2]$_DFF_PN0_/D
   reset assertion: slow u_reset_pix_core setup: 426 missed endpoints reached first through u_output.out_room$_DFF_PN0_

The clk_core reset nets reach their flops about 2 to 3 ns after the edge, and
some of those flops start paths that need most of the 8.51 ns period, so
with the reset taken on an edge the readout logic, which rst_pix_n and
rst_acq_n do not clear, still saw the cleared values arrive inside the next
edge's window. The paths of clk_acq, clk_pix and clk_cfg met their period
with 0.36 ns or more. With the missed paths' first cleared flops taken out
of the timing one at a time, the endpoints that remained were all reached
through five flops, which the final patch clears through their data input as
well:

======================================  ============================================
flop                                    read by, outside its reset
======================================  ============================================
``u_output.rec_ready``                  readout control, mapper, reorder buffer
``u_entry_fifo.empty_q``                mapper's read queue, pyramid bank
``u_pyramid_writer.pyr_busy``           mapper's read queue, pyramid bank
``u_pyramid_writer.acq_running_core``   mapper's read queue, pyramid bank
``u_pyramid_writer.wr_fine_hi``         mapper's read queue
======================================  ============================================

Taking the clearing value from a flop that samples the same asynchronous
release flop as the output stage would let the two resolve differently when
the port falls close to an edge. The three clk_core instances therefore get
one more flop without reset ahead of the output stage, and the five flops
load the value of that flop, which is the output's value at the next edge.
clk_core enters reset one edge later than the other domains, at the second
edge after the port falls (the third at worst), and leaves it at the fourth
or fifth. Under rst_core_n alone, the remaining missed endpoints lie on the
reorder buffer's macros, whose contents that reset discards together with
every tag, and the check leaves them out with the storage of FIFOs whose both
sides the port clears.

The same search, run on route 9's routed database and its slow SPEF from the
release flops (route 9 has no third flop), with the clear arcs of the five
flops left out, found no missed endpoint for rst_pix_n and rst_acq_n in
clk_core, and for rst_core_n only the reorder macros' pins.

eco/1.2/rtl.patch changes rdd_reset_sync (the third flop and the flop ahead),
tipton_rdd (the instances' parameters and the values ahead), rdd_output,
rdd_pyramid_writer and rdd_async_fifo (the five data-input clears and the
storage without reset). eco/1.2/bench.patch checks every synchronizer's
assertion and release edge and that its output changes only at an edge of its
clock, in the reset-rules top, and adds to test=resets 28 resets alone at
random points of the clock cycles in mid-traffic: 8 of rst_pix_n and 8 of
rst_acq_n with a response held in the reorder ring, 12 of rst_core_n while
records leave (tests/cases/resets.txt). The count of column records taken
during rst_core_n counts clk_pix edges from the reset's own fall. The
reset-rules top fails on release 1.1's RTL on the rule of edge assertion, for
example ``u_reset_acq_core output changed to 0 6.741 ns after the last edge of
its clock, not at an edge`` (``make eco2-check-reset-rules-on-release-1.1``, in
CI), and it catches the three reset-rule faults of release 1.0's check again
(``make eco2-check-reset-rules-fault``, in CI).

ECO stage
---------

flow/eco2_patch.tcl runs in build/eco2/run on ECO 1's final database, in the
same way as release 1.1's stage. It removes the fill, adds the synchronizers'
new flops (scan flops like the rest, each behind its second flop in the scan
chain and on its clock leaf, or on the nearest leaf of the same branch and
level when that one holds 8 sinks), moves every load of the second flop to the
last new flop, puts a gate between each of the five flops and its data net,
takes the 1,240 storage flops off their reset nets onto tie cells shared by
the flops of one reset net (8 at most), removes the reset buffers that then
drive nothing, places only new cells, repairs only new nets, and routes only
new and changed nets. On ECO 1, with 8 threads:

.. code-block:: text

   eco: 10 synchronizer flops, 5 clear gates and 225 tie cells added, 1240 storage flops taken off 215 reset nets
   eco: 189 dead cells removed
   eco: slow: paths through the new flops, setup 0.528 ns, hold 0.442 ns
   eco: fast: paths through the new flops, setup 5.198 ns, hold 0.097 ns
   eco: 246 new cells placed, 0 cells of release 1.1 moved
   eco: 317 nets new or changed
   eco: 0 detailed routing markers, 0 antenna nets, 1 antenna rounds

Two runs before this one were discarded. The first placed the assert flop of
u_reset_core on an upper level's net of the tap_control tree, which reached
u_reset_acq_core's flop ahead at 1.938 ns and widened clk_core's skew to
0.604 ns against 0.6 (clock tree check), so the stage now takes only a leaf of
the same level. The second cleared the entry FIFO's empty flag through a NAND
with inverted data, for its reset value of 1, and the sign-off run's
equivalence check failed that register: the kit's flops all reset to 0, and
synthesis holds a flag of reset value 1 inverted, so every clear gate is now
an AND of the data net with the two values ahead. The third run, at 1d45368,
gave the figures here. A trial of the stage on route 9's final database had
routed clean in the same way.

=============================  ====================================================
figure                         ECO 2
=============================  ====================================================
cells added                    249: 10 flops, 5 sg13g2_and3_1, 225 tie cells,
                               6 repair buffers, 3 antenna diodes
cells removed                  189 reset buffers that fed only FIFO storage
cells moved                    0
wiring (``make eco2-wires``)   246 new nets, 189 gone, 124 signal nets changed,
                               19 clock nets changed
scan chains                    chain 2 of 1,729 flops (1,723), chain 4 of 1,146
                               (1,144), chain 7 of 118 (116)
=============================  ====================================================

Checks on ECO 2
---------------

The project's checks on ECO 2's final layout, in the development build:

==========================  ========================================================
check                       result
==========================  ========================================================
reset assertion paths       pass at both corners, all eight instances: worst setup
                            0.147 ns (u_reset_cfg, slow), worst hold 0.084 ns
                            (u_reset_acq_core, fast); clk_core's worst setup
                            0.163 ns (u_reset_core), 0.584 ns (u_reset_acq_core),
                            2.657 ns (u_reset_pix_core)
clock tree (slow)           pass: insertion clk_core 2.668 ns (2.666), clk_acq 1.919
                            (1.917), clk_cfg 2.348, clk_pix 0.804 ns (0.839); skew
                            clk_core 0.527 ns, clk_acq 0.240 (0.238), clk_cfg 0.135,
                            clk_pix 0.119 (0.140); clk_core to clk_cfg 0.233 ns
                            (0.234); gates OUTPUT 1.160, ZOOM 0.797, PYRAMID 0.963,
                            ACQ 0.451 ns
gated share                 pass: 91.1% of 6,898 clk_core flops, 96.9% of 2,289
                            clk_acq flops
scan shift                  pass: 8 chains, 1,781 cycles
four-state reset            pass on the final netlist
TopMetal2                   pass: no shape, no TM2.bR marker
strict antenna deck         pass: no marker over 31 rules
electromigration            pass: 0.126 of the DC limit (VSS, Metal1)
==========================  ========================================================

The picture (doc/eco2_area.png, ``make doc/eco2_area.png``) spans the whole
core, because the tie cells stand beside the storage flops of both FIFOs and
the removed buffers were spread over the reset trees: standard cells in grey,
removed cells as magenta outlines, new flops in orange, and the clear gates,
tie cells and repair buffers in blue. The drawing script greens only wiring
of nets named as ECO 1's, so the green near the west edge is ECO 1's register
cones, and ECO 2's wiring is not drawn.

Figures in brackets are ECO 1's where they differ. The ECO rewired 19 clock
nets (``make eco2-wires``), those of the leaves that the new flops joined and
of gated leaves whose routes crossed changed nets.

Sign-off 9 (:doc:`signoff_05`), the whole run on this layout, says SIGNOFF
OPEN with 30 checks passed and the mutants item open, equivalence, the frozen
table and cells_moved = 0 among the passes. Setup slack is +0.085 ns at the
slow corner (ECO 1: +0.090 ns), on a path of the item walker that the ECO did
not change, and hold +0.047 ns (+0.048).

Two bounds that the documents state were measured in simulation of release
1.2's RTL with a measurement bench outside the repository, over four seeds.
After rst_core_n or rst_acq_n rises, a write that sets CTRL.RUN was ignored up
to the fourth clk_cfg edge at most and taken from the fifth on, in 200
releases of each against the documented fifth and sixth. After rst_acq_n or
rst_pix_n falls in mid-readout, the latest new request was loaded at the third
clk_core edge (rst_acq_n) and the second (rst_pix_n), in 200 falls of each.
Simulation has no setup window, and a fall within a flop's setup time of the
first edge delays the clk_core synchronizer's assertion by one edge, so the
specification gives the fourth edge for that case.

Not run
-------

No clean ``make signoff`` of release 1.2 has run. The layout was built in the
development build on a fresh machine, where route 9 and ECO 1 were rebuilt
first (ECO 1's final netlist and its ten views equal to release 1.1's).
