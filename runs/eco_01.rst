ECO 1: release 1.1 on route 9
=============================

Release 1.1 adds EVENTS.WIDTH_IGNORED (bit 6, with IRQ_ENABLE bit 6) and the
revision in ID bits 7:4 (doc/interface.rst). It is made as a functional ECO
on route 9's routed database (:doc:`route_9_clock_detours`), whose RTL, flow
and constraints stay at release 1.0. ``make eco-views`` at 4f02f58 ran it in
the build of route 9, on 8 threads, beside the first runs of the ECO's
sign-off configuration.

Patch and synthesis
-------------------

eco/rtl.patch changes only rtl/rdd_regs.sv. eco/model.patch and
eco/bench.patch change the reference model and the bench, which gains a
twelfth run, ``test=roll_width``. make copies the sources to build/eco/src,
applies the three patches, and synthesizes the copy with release 1.0's
settings (flow/config.mk, the same Yosys and ABC scripts). scripts/eco_cones.py
then simulates both syntheses from the same 512 random register states and
inputs, register by register, and finds five register inputs whose next
state differs, two of them on new registers:

.. code-block:: text

   eco_cones: 31014 register inputs compared over 512 random states
   eco_cones: 3 changed, 6 new, 2 new registers
   eco_cones: changed u_regs.cfg_irq D
   eco_cones: changed u_regs.cfg_rdata[4] D
   eco_cones: changed u_regs.cfg_rdata[6] D
   eco_cones: 147 cone cells to copy, 147 nets: 7 sg13g2_a21oi_1, 4 sg13g2_a221oi_1, 15 sg13g2_a22oi_1, 2 sg13g2_and2_1, 1 sg13g2_and4_1, 38 sg13g2_inv_1, 24 sg13g2_nand2_1, 3 sg13g2_nand2b_1, 4 sg13g2_nand3_1, 2 sg13g2_nand4_1, 39 sg13g2_nor2_1, 2 sg13g2_nor3_1, 3 sg13g2_nor4_1, 2 sg13g2_o21ai_1, 1 sg13g2_or2_1
   eco_cones: the cones read 72 nets of the frozen layout
   eco_cones: 76 cells of release 1.0's synthesis feed only the changed registers

Registers are matched by name without the primitive's suffix, because
synthesis of the copy maps ``u_regs.cfg_roll`` to another flop primitive than
release 1.0 did although its function is unchanged. The simulation only
selects the cones; the equivalence check of the sign-off run proves the
result.

Goals
-----

The ECO's goals in signoff/tipton_rdd_eco.toml were set from the figures
above before the ECO was laid out:

===============  =====  ======================================================
figure           bound  derivation
===============  =====  ======================================================
cells_added      236    147 cone cells and 2 registers, at most one tap buffer
                        for each of the 72 frozen nets that the cones read,
                        and a tenth of the cone (15) for repair and hold
                        buffers
cells_removed    93     76 cells of the old synthesis feed only the changed
                        registers, and the layout holds 1.22 times the cells
                        of its synthesis (77,350 placed against 63,268 at the
                        floorplan)
cells_moved      0      only new cells are placed
nets_rerouted    313    149 new nets, 72 frozen nets that gain a load, up to
                        72 tap nets, 5 clock, reset and scan nets, and 15 for
                        repair
===============  =====  ======================================================

The derivation of nets_rerouted left out two kinds of net that the figure
counts, as the ECO then showed: the nets that leave with the dead cells, and
nets that the ECO did not touch but whose wiring the detailed router moved.

ECO stage
---------

flow/eco_patch.tcl runs in build/eco/run, where build/flow is the ECO's own
flow folder, so that release 1.0's finish and view scripts (flow/finish.tcl,
flow/views.tcl) serve the ECO unchanged. It reads route 9's final database,
removes the fill, creates the cone cells and nets, moves the five register
inputs to the new cones, removes every cell that then drives nothing, and
places each new cell at the mean of the placed pins that it joins. The two
new registers are scan flops like the rest. Each takes its sibling's reset net
and the nearest clk_cfg leaf buffer with room under the fanout limit of 8,
and both join scan chain 6 behind the nearest chained register of the
register block, so the scan shift check covers them (chain 6 grows from 267
to 269). A frozen net that feeds new cells from over 150 um away, or past the
fanout limit, drives them through one new ``sg13g2_buf_4`` (a tap). Every
other cell and net of route 9 is then held (dont_touch) while repair_design
works on the new nets, only new cells are legalized, and the nets whose pins
changed lose their wiring and are routed again by an incremental global
route, one detailed route and one antenna round.

.. code-block:: text

   eco: u_regs.events_q[6]$_DFF_PN0_ joins clock leaf clknet_leaf_15_clk_cfg_tap_registers_net (7 sinks) and reset net net34566 (6 sinks)
   eco: u_regs.irq_enable_q[6]$_DFFE_PN0P_ joins clock leaf clknet_leaf_15_clk_cfg_tap_registers_net (8 sinks) and reset net net34567 (6 sinks)
   eco: 2 registers and 147 cone cells added, 5 register inputs moved to new cones
   eco: 46 dead cells removed
   eco: the new registers join chain 6 after u_regs.refused_seen_q[3]$_DFF_PN0_
   eco: 7 taps on frozen nets that reach far
   eco: before repair: 0 slew, 0 capacitance, 2 fanout violators
   eco: slow: ECO paths setup 3.490 ns, hold 0.887 ns
   eco: fast: ECO paths setup 6.488 ns, hold 0.313 ns
   eco: after repair: 0 slew, 0 capacitance, 2 fanout violators
   eco: 156 new cells placed, 0 cells of the frozen layout moved
   eco: 267 nets new or changed
   [INFO DRT-0199]   Number of violations = 814.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   [INFO ANT-0002] Found 1 net violations.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   eco: 0 detailed routing markers, 0 antenna nets, 1 antenna rounds

Of the seven taps, two serve far nets and five the nets past the fanout limit,
although the stage's line calls them all far. The two fanout violators that
remain are frozen buffers (``fanout42976``,
``fanout42977``) whose loads include antenna diodes. The flow's view counts
the diodes. They are not new, and the ECO does not load them. The slack
figures of the stage rest on placement estimates for every net and only
order the ECO's paths. The timing that counts is the sign-off run's, on the
extracted layout.

The ECO took 20 minutes, extraction at three corners and the final database
19, and GDS and views 6.

Result
------

Nothing that the ECO did not add or remove moved: the sign-off run's frozen
check finds the ports, pins, pin order, outline and every placement of route
9 unchanged, and the clock tree unchanged but for the two new sinks, which its
[frozen] table lists with the 46 removed cells (generated by
scripts/eco_frozen.py from the ECO's cell list). Its figures:

.. code-block:: text

   figures: cells_added=156 cells_removed=46 cells_resized=0 cells_moved=0 nets_rerouted=424

The cells added are the 147 cone cells, the 2 registers and the 7 taps; the
46 removed are 44 logic cells of the three old cones and 2 of their repair
buffers (``sg13g2_buf_8``). make eco-wires compares the wiring in the two DEF
files:

.. code-block:: text

   eco_wires: clock nets 1740 kept, 8 changed, 0 new
   eco_wires: signal nets 75821 kept, 214 changed, 156 new
   eco_wires: 46 nets of the first layout are gone
   eco_wires: clock net clknet_0_clk_acq_tap_control_net changed, wire 752.4 um to 751.9 um
   eco_wires: clock net clknet_3_3__leaf_clk_cfg_tap_registers_net changed, wire 204.8 um to 206.2 um
   eco_wires: clock net clknet_leaf_0_clk_cfg_tap_registers_net changed, wire 107.8 um to 107.6 um
   eco_wires: clock net clknet_leaf_10_clk_cfg_tap_registers_net changed, wire 136.0 um to 135.0 um
   eco_wires: clock net clknet_leaf_15_clk_cfg_tap_registers_net changed, wire 46.3 um to 126.7 um
   eco_wires: clock net clknet_leaf_20_clk_cfg_tap_registers_net changed, wire 84.5 um to 84.5 um
   eco_wires: clock net clknet_leaf_21_clk_cfg_tap_registers_net changed, wire 95.2 um to 100.1 um
   eco_wires: clock net clknet_leaf_24_clk_cfg_tap_registers_net changed, wire 173.0 um to 174.5 um

Of the 424 nets that the frozen check counts as rerouted, 156 are new, 46 are
gone and 111 changed nets were routed again by the ECO itself (the five
register inputs' new drivers aside, the frozen nets that gained a load, tap
or pin); the other 111 are neighbours that the detailed router moved while it
routed the changed nets. Seven clock nets are among the neighbours. Only
``clknet_leaf_15`` was changed on purpose, and its 80 um of new wire to the
two new registers moves clk_cfg's latest sink by 9 ps. No clock figure of
the trunk plan moves: the regional gate arrivals, clk_acq, clk_core and
clk_pix read as on route 9 to the picosecond, so the 34 ps margin of
clk_core's insertion and the 1 ps of the ACQ gate are unchanged.

=================================  ===============  ===============
figure (slow unless stated)        route 9          ECO 1
=================================  ===============  ===============
setup, func                        +0.090 ns        +0.090 ns
setup, shift                       +2.645 ns        +2.644 ns
hold, fast                         +0.048 ns        +0.048 ns
insertion clk_core                 2.666 ns         2.666 ns
insertion clk_acq                  1.917 ns         1.917 ns
insertion clk_cfg                  2.339 ns         2.348 ns
insertion clk_pix                  0.839 ns         0.839 ns
skew clk_core / acq / cfg / pix    0.527 / 0.238 /  0.527 / 0.238 /
                                   0.134 / 0.140    0.135 / 0.140 ns
skew clk_core to clk_cfg           0.234 ns         0.234 ns
gate OUTPUT / ZOOM / PYRAMID       1.160 / 0.796 /  1.160 / 0.796 /
                                   0.963 ns         0.963 ns
gate ACQ (plan 0.60)               0.451 ns         0.451 ns
power                              63.598 mW        63.610 mW
wire length                        4,900,960 um     4,914,530 um
static IR drop VDD / VSS           0.057 / 0.051%   0.057 / 0.051%
DRC markers (862 rules), LVS       0, 13 of 13      0, 13 of 13
=================================  ===============  ===============

Route 9's figures are Sign-off 6's and its own checks'; ECO 1's are Sign-off
8's (:doc:`signoff_04`) and the project's checks on its layout.

The picture (doc/eco_area.png, make doc/eco_area.png) shows the ECO's area:
standard cells in grey, the removed cells as magenta outlines, the cone cells
in red, the two registers in orange, the taps in blue and the new nets'
wiring in green. Most cone cells gather among the register block's cells. A few
stand far to the west, where the mean of their pins puts them, and two of the
taps stand beside far drivers.

Earlier attempts
----------------

A first version of the stage (not committed) looked registers up by their
plain names, which the database keeps with escaped brackets, and stopped. A
second tapped only far nets. It routed clean in the same time, but five frozen
nets (``u_regs.read_reg[0..3]`` and ``roll_width[6]``) were left past the
fanout limit by the cone's loads, and nets_rerouted read 420. The fanout taps
came from that.

Holding the frozen wiring
-------------------------

nets_rerouted misses its bound by the 111 neighbours whose wiring changed
although the ECO did not change them. Two further attempts routed the changed
nets with every other wire of route 9 held where it is. The first stalled; the
second routed clean but still changed 24 frozen nets, so it would give 337
against 313, and it has not been taken into make or judged by the sign-off
command. ECO 1 therefore stays the layout of release 1.1, and nets_rerouted
stays in signoff/pending. The scripts of both attempts are kept, as they ran,
in runs/eco_hold/; make does not use them. All ran with 8 threads on the same
inputs as ECO 1 (route 9's final.odb and the same cones), in a scratch folder.

Attempt 2 held the wiring as fixed wiring. The detailed router reads a net
whose wire is encoded as FIXED as a fixed net, which it does not rip up (the
same as special wiring for this purpose). runs/eco_hold/eco_rewire.tcl
re-encodes a net's wire with another wire type and the same geometry; on
3,000 nets of route 9's database the re-encoded wire equalled the original
word for word but for the type bits. Before detailed routing, the 77,668
nets that the ECO does not change were re-encoded as FIXED (to go back to
ROUTED after routing). The placement was ECO 1's. The router's violations
per iteration were 814, 345, 349, 285, 268, 255, 254, 249, 247 and 247, and
the run was stopped after ten iterations. Its report then held 247 markers
on Metal2 (216 shorts, 31 spacing): 235 between a changed net and a held
net, 243 of them within 5 um of a new cell. The cause is pin access: the new
cells stand on sites over which route 9's Metal2 wires run, and a pin under
such a wire can only be reached by moving the wire.

Attempt 3 held the wiring in the same way and first moved each new cell
whose pins were not reachable. runs/eco_hold/eco_access.tcl reads route 9's
Metal2 wires and vias around the new cells and takes a pin as reachable when a
Via1 can stand in one of its shapes (on a Metal2 track, a half track or the
shape's centre) with a run of free Metal2 around it as long as the layer's
minimum area asks, at 0.21 um from every held shape. 68 of the 156 new cells
failed that test where ECO 1 had put them and were moved to the nearest free
sites within 4 rows and 40 um where it passed; no cell of route 9 moved. After
eight iterations the router had 19 violations (511, 68, 63, 26, 21, 21, 19,
19, 19): Metal2 shorts at 10 new pins that the test had taken as reachable.
Rounds followed, each moving the new cells at the markers on to their next
reachable sites (never back within 2 um of a site tried before) and routing
again:

- In the same session (runs/eco_hold/eco_patch_rounds_in_session.diff) the
  rounds ended at 29 and then 35 violations, with markers still at the moved
  cells' old sites on the same nets, which suggests that the router kept the
  cells where it had first read them. That run was stopped.
- In sessions of their own (runs/eco_hold/eco_patch.diff for the first
  session, then eco_round_move.tcl and eco_round_route.tcl in turn, each
  route ending after 10 iterations; eco_round_before.tcl wrote route 9's
  nets and cells for them, and the sites already tried went from round to
  round in a file, seeded with the first session's sites): 10 cells moved,
  5 pins left; 5 moved, 3
  left; 3 moved with the test's pad widened to 0.29 um, 1 left (the
  ``sg13g2_o21ai_1`` whose output pin sat under the same vertical Metal2
  scan-enable wire in two rows); that cell moved to another column, and the
  router ended with 0 violations. eco_round_final.tcl then put the held
  wiring back as routed wiring and found 0 antenna nets.

make eco-wires' comparison of that layout with route 9:

.. code-block:: text

   eco_wires: clock nets 1747 kept, 1 changed, 0 new
   eco_wires: signal nets 75901 kept, 134 changed, 156 new
   eco_wires: 46 nets of the first layout are gone
   eco_wires: clock net clknet_leaf_15_clk_cfg_tap_registers_net changed, wire 46.3 um to 127.4 um

No clock net moved but the leaf that takes the two new registers. Of the 135
changed nets, 111 are the ECO's own and 24 are frozen nets. The first
round's database already held 38 of the frozen nets with no wiring (77,630
nets FIXED instead of 77,668): they lost it in the first session after the
hold, which ran one detailed routing pass and one incremental global routing,
and the next routing session routed them again, 24 of them differently. The
count would be 156 + 46 + 135 = 337. Saving each held wire before those steps
and restoring any that is lost should leave only the ECO's own 313; that, and
taking the rounds into make as a stage with the sign-off run on its layout,
is not done yet.
