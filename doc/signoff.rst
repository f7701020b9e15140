tipton-rdd sign-off
===================

The sign-off command judges timing, power, the grid, routing, DRC and LVS.
Three targets of the specification lie outside it and are measured by the
project's own layout checks: the outline and starting utilization, the
absence of TopMetal2 together with the kit's TopMetal2 spacing rule, and DC
electromigration on the supply grid. Each check prints one line that begins
with its name and PASS or FAIL, and exits non-zero on a miss and when its
input is missing or cannot be read.

=================  =========================================  ====================================
make target        input                                      limit
=================  =========================================  ====================================
``check-outline``  database at global placement               2:1 within one row, 52% within 0.15
``check-tm2``      final GDS                                  no TopMetal2, TM2.bR
``check-em``       final database and the ir check's current  DC current density of the kit
                   files
=================  =========================================  ====================================

The inputs can be given on the make command line as ``OUTLINE_DB``,
``TM2_GDS``, ``EM_DB`` and ``EM_IR``.

One more layout check holds the block to more than its targets ask:
``check-antenna-strict`` runs a stricter form of the kit's antenna deck on the
final GDS (``ANTENNA_GDS``, with ``ANTENNA_THREADS`` threads), described
below.

Outline and starting utilization
--------------------------------

The specification fixes the outline at RTL freeze: a starting utilization of
52% and a 2:1 outline whose long side faces south. ``check-outline`` reads the
database written right after global placement, before any repair, and
measures the core and the die, each as width (along the south edge) and
height.

The outline passes when the width differs from twice the height by one row
(3.78 um) or less, for the core and for the die. The core height is a whole
number of rows, so the nearest height to half of a given width lies within
half a row of it, which is one row on the width's scale.

Utilization is the area of every standard cell and macro over the core area.
Fill and decap cells are left out. Every instance must be placed. The figure
passes within a tolerance of

    52% x (row / H + site / 2W)

which is half of the step between two neighbouring 2:1 outlines. A core one
row taller is also two rows wider, so utilization moves by about
2 x row / H of itself per step, and the nearest outline can miss the target by
half of that. Half a site in the width adds a little more. With a core of
2,668.80 x 1,334.34 um, rows of 3.78 um and sites of 0.48 um the tolerance is
0.15 points. The floorplan estimates the placed area before scan replacement
and the port buffers exist, so a larger miss means that the estimate, not the
quantization, is off.

TopMetal2
---------

TopMetal2 belongs to the chip, so the block draws nothing on it.
``check-tm2`` reads the GDS flat and counts shapes on every purpose of the
TopMetal2 layer. The layer numbers are read from the kit's KLayout layer
properties at run time.

Should the block draw TopMetal2, the check also holds the drawn shapes to the
kit's TM2.bR rule, which the requirements name for power straps and rings as
well: lines must stand at least 5 um apart where one of them is 5 um wide or
wider and they run side by side for more than 50 um. The wide parts are found
by an opening of 2.5 um. A marker is every drawn edge that faces a wide edge
closer than 5 um with a projected run of more than 50 um, across the gap
between two shapes or within the notch of one merged shape, such as two straps
joined by a ring. The check is made without shielding, because each wide edge
lies on a drawn edge, and a shielded check then finds no pair at all.

Electromigration
----------------

The sign-off command's ir check solves the static grid at the workload's power
and leaves the current of every resistor of each supply net in
``ir/NET.current.csv`` (amperes), but it does not judge current density.
``check-em`` reads those files with the database that the check analysed, and
holds every segment and via to the DCCURRENTDENSITY AVERAGE values of the
kit's technology LEF.

===================  ================
layer                DC limit
===================  ================
Metal1               1 mA per um
Metal2 to Metal5     2 mA per um
TopMetal1            15 mA per um
Via1 to Via4         0.4 mA per cut
TopVia1              1.4 mA per cut
===================  ================

Each line of the current file joins two nodes. Where both lie on one layer the
line is a wire segment, and its width is taken from the net's shapes on that
layer: special wires, via pads and macro pins, or a cell pin where the segment
touches none of those. The solver passes rail current through the nodes of
cell pins that overlap a rail, so the width at a node is the smaller side of
the widest grid shape that holds it, or of a grid shape that the segment
touches, and the segment is judged by the narrower of its two nodes. Where
the nodes lie on adjacent layers the line is a via array, found where the box
between the two nodes touches a via of that cut layer. The solver places each
node on its own layer's grid, which can lie just outside the array. The
current is shared evenly by the array's cuts. A line that cannot be read, a
node on no shape of its net, a via that cannot be found, a layer with no limit
and a supply net without a current file each fail the check.

The check prints the worst ratio of current to limit for each net and layer,
with its place, and passes when every ratio is 1 or less. Only the average DC
limit is judged, because the LEF gives no RMS or peak limit.

Antennas, by a stricter deck
----------------------------

The sign-off run's antenna item checks the routed database. The sign-off
command's help on closing (section ihp-sg13g2) notes that the kit's KLayout
antenna deck passes a gate whose driver joins the net only through a higher
metal, because it clears every ratio of a net once a diode of more than
0.16 um2 joins it at any layer, and it names a stricter form of the deck.
``check-antenna-strict`` derives that form from the kit's deck at run time, in
its output folder, with three changes: the net-wide diode flag is never set,
each layer's ratio also reads the diodes joined up to that layer, and a ratio
is cleared only where such a diode is larger than 0.16 um2. Each change must
apply exactly once, or the check fails, since the kit's deck would then not be
the one it knows. The derived deck is not kept in the repository. The check
runs it with KLayout on the GDS and passes when the report holds no marker;
it fails when KLayout stops, writes no report or names no antenna rule.

Reset assertion paths
---------------------

From release 1.2 every reset synchronizer asserts its output on an edge of its
clock, so a flop that the reset clears changes a clock-to-output delay plus the
reset net's delay after that edge, and whatever reads the flop must settle
before the next edge. The sign-off command's timing, like OpenSTA by default,
ends such paths at the reset pins and judges only recovery and removal there.
``eco2-check-reset-assert`` times them through the clear arcs: for each of the
eight instances it reads the final database and the corner's SPEF
(``DATABASE``, ``SPEF``, ``CORNER``), enables OpenSTA's preset and clear arcs,
collects the flops that the instance's output clears through buffers, inverters
and the FIFO ANDs, and takes the worst setup and hold path from its last flop
to every pin that those flops feed. A path that ends at a flop which the same
instance clears is left out, because that flop is held in reset at the next
edge, and so is one that ends in storage whose contents the reset's port
discards: a FIFO's words when the port clears both its sides, and under
rst_core_n the reorder and pyramid macros. Every other endpoint must meet the
period, or the check fails and names the cleared flop through which the missed
endpoints are reached. A flop whose data input the flop ahead of every
instance that clears it gates (specification, Resets) already holds its reset
value when the reset net reaches it, so its clear arc is left out. The check
runs at the slow and fast corners. On ECO 2 every instance passes, the worst
setup slack being 0.147 ns (u_reset_cfg, slow) and the worst hold slack
0.084 ns (u_reset_acq_core, fast), runs/eco_02.rst.

Fault demonstrations
--------------------

Each check has a ``-fault`` target that runs it on a spoiled copy of its input
and passes only if the check fails for the planted reason.

==================================  =======================================================  ============================================
target                              spoiled input                                            expected result
==================================  =======================================================  ============================================
``check-outline-fault``             core and die one row lower; outline two 2:1 steps        2:1 fails; utilization fails
                                    smaller
``check-tm2-fault``                 six TopMetal2 pairs, three of them against TM2.bR        exactly 3 markers
                                    (wide pair, wide beside narrow, ring notch) and three
                                    within it (5 um apart, 4.9 um wide, 40 um run)
``check-em-fault``                  one TopVia1 array of VDD at 20 mA; one line cut short    TopVia1 over its limit; the line is not read
``check-antenna-strict-fault``      a GDS of one inverter whose input carries a 400 x 0.27   markers (12: Ant.b on Metal2 to TopMetal2)
                                    um Metal2 line through a Via1, with no diode
``eco2-check-reset-assert-fault``   release 1.1's layout, whose synchronizers assert with    fails on the seven instances without an
                                    the port                                                 edge-asserting flop
==================================  =======================================================  ============================================

Results
-------

``make signoff`` runs the sign-off command and then the project's own checks
on the final netlist and layout. The figures below come from route 9
(runs/route_9_clock_detours.rst), the routed layout of the frozen netlist that
Sign-off 6 judged. The clock-tree checks read the flow's slow-corner SPEF.

==================  ================================  ====================================================
check               input                             result
==================  ================================  ====================================================
four-state reset    final netlist (Icarus)            pass: every control output and gate enable known
                                                      624 clk_core cycles after release
scan shift          final netlist, 8 chains           pass: chains of 1,723 (four), 1,144, 1,143, 267
                                                      and 116 flops, 1,775 cycles
outline             global placement                  pass: core 2,736.96 x 1,368.36 um, die 2,782.08 x
                                                      1,391.04 um, 51.89%
clock tree          final database, slow SPEF         pass: insertion clk_core 2.666 ns (clk_acq 1.917,
                                                      clk_cfg 2.339, clk_pix 0.839 ns); skew clk_core
                                                      0.527 ns (clk_acq 0.238, clk_cfg 0.134, clk_pix
                                                      0.140); clk_core to clk_cfg 0.234 ns; gates OUTPUT
                                                      1.160, ZOOM 0.796, PYRAMID 0.963, ACQ 0.451 ns
gated share         final database                    pass: 91.2% of clk_core, 97.0% of clk_acq flops
latency             RTL                               pass: 13 cycles worst at a step of 1.0, against 14
TopMetal2           final GDS                         pass: no shape, no TM2.bR marker
electromigration    final database, the ir check's    pass: 0.126 of the DC limit at worst (VSS, Metal1)
                    current files
strict antennas     final GDS                         pass: no marker over 31 rules (runs/antenna_01.rst)
gate enables        sign-off's timing tables          setup 4.208 ns at worst (ZOOM, func, slow), hold
                                                      0.692 ns at worst (PYRAMID, fast)
==================  ================================  ====================================================

The SDC sets no ``set_max_transition -clock_path``, so no clock-path slew check
of the project's own is run. Sign-off's clock-pin slew at the typical corner
is in its clocks check. ``make gate-slacks`` prints the setup and hold slack
at each regional gate's enable in both modes at every corner, read from the
sign-off run's timing tables; it judges nothing and stops when a table or a
gate is missing.
