tipton-rdd integration notes
============================

tipton-rdd sits between the memory hub, the acquisition front end, the waveform
renderer and the configuration fabric. The notes below are what the chip must
provide or respect. The ports and registers are specified in the interface
reference.

Memory hub
----------

The hub stores the acquisition stream itself, and the block reads it back as
raw words. Word k of channel c must be stored at hub word address

    {RAW_BASE[27:22], c[1:0], k[19:0]}

that is RAW_BASE + (c << 20) + k, where RAW_BASE is the register of that name
and k counts the channel's words from the first valid word after STATUS.RUNNING
reads 1. Each channel has 2^20 words (16 MiB) and the record of four channels
fills one aligned region of 2^22 words.

The block may request a word as soon as it is counted in WORD_COUNT, within the
time after the tap that the interface reference gives under Response times. The
hub must order a read after an earlier write of the same word, so that such a
read returns the word just written.

The hub may answer reads in any order, with any latency, and may hold
``rd_rsp_valid`` or ``rd_req_ready`` low at any time. It must answer every
request once, with the request's tag. The hub is reset with ``rst_core_n``, so
no response to a request made before that reset arrives after it.

Acquisition front end
---------------------

The front end must hold ``acq_valid`` low from the register write that sets
CTRL.RUN until STATUS.RUNNING reads 1. The hub and the block then number the
first valid word of each channel after that as word 0. Words after a stop are
ignored by the block, so the front end can stop the tap before or after the
stop write.

Clocks
------

``clk_cfg`` is clk_core divided by 2 at the chip clock generator, with its
rising edges aligned to clk_core's. Every path between the two is timed, so the
chip must deliver them aligned at the block's ports. The block matches its
clk_cfg insertion delay to clk_core's at the crossing flops, within 0.6 ns, and
the constraints define ``clk_cfg`` at its port as clk_core divided by 2. Any
skew between the two ports comes out of that margin. clk_acq and clk_pix are
asynchronous to the others.

All four clocks must run during any reset, because the resets are released
through synchronizers and the reset of one domain is handed to the others by
handshake.

Resets
------

``rst_core_n``, ``rst_cfg_n``, ``rst_acq_n`` and ``rst_pix_n`` are active low
and may be asserted and released at any time, since the block synchronizes
both edges in every clock that a reset clears. Each must be held low for at least 16 clk_cfg periods (272.3 ns),
alone or together. A shorter reset can leave acquisition running after a reset
of clk_core or clk_acq. The reset inputs are timed with a maximum delay of 8 ns
from the port.

Waveform renderer
-----------------

The column port register is reset by ``rst_pix_n`` alone. clk_pix takes
``rst_core_n`` at the first or second clk_pix edge after it falls. A record that
the port register offers after that edge stays offered and may be taken during
the reset, and no further record follows until clk_core leaves reset.

Configuration
-------------

The AXI4-Lite port is on the west edge and is timed for a far fabric, 8.5 ns
in and out of the 17.02 ns clk_cfg period. ``cfg_irq`` is a level from a flop,
high while an enabled event is set. The manager must be reset with or before
``rst_cfg_n``, because a reset of clk_cfg drops any transaction in progress.

Port budgets
------------

Every signal port is timed against its own clock, and the interface reference
gives each port's budget in its port table. An input budget is the external
delay after the clock edge and an output budget the time the outside needs
before the next edge, counted from the mean clock arrival at the block's port
registers:

===================================  =============  ======================================
ports                                clock          budget
===================================  =============  ======================================
``acq_*`` (acquisition tap)          clk_acq        3.2 ns in
``rd_*`` (hub read port)             clk_core       3.4 ns in and out
``col_*`` (column output)            clk_pix        5.4 ns in and out
``cfg_*`` (AXI4-Lite)                clk_cfg        8.5 ns in and out
``rst_*_n``                          none           8.0 ns maximum delay
``scan_in``, ``scan_out``            chain's clock  8 ns of the 40 ns period, shift mode
===================================  =============  ======================================

Minimum delays are 0. The committed SDC views (views/) give the same budgets
at each corner with that corner's mean clock arrival added, so that the chip
reads them at the block's ports. Sign-off 6 met every port budget in both modes
at every corner, and its port registers lie within 0.313 ns of their clock's
mean arrival (clk_core, slow; 0.5 ns allowed).

Pins
----

The signal pins are placed at the floorplan and do not move afterwards. The
south edge carries the wide buses on Metal2, west to east in the hub's and then
the renderer's port order. The west edge carries ``clk_cfg``, the AXI4-Lite
port, the resets and the test pins on Metal3, from below the pyramid bank
southwards. Every bus is placed LSB first, that is LSB west on the south edge
and LSB north on the west edge. Signal pins are on the routing layers up to
Metal5, and positions are pin centres in die coordinates.

The first table gives each run of evenly spaced pins. The second gives every
signal pin in the order of the port table of the interface reference. Both are
generated from the placed database by ``make pin-table``.

.. include:: pin_table.inc

Outline
-------

The outline is derived from the netlist and is fixed at RTL freeze (ba4365e).
The die is 2,782.08 x 1,391.04 um (3,869,985 um2) with a core of 2,736.96 x
1,368.36 um, offset by 22.56 um in x and 11.34 um in y, long side south, at
51.87% starting utilization. The specification gives the derivation and the
macro positions.

Power
-----

The block's supply pins are its VDD and VSS straps on TopMetal1, 3.2 um wide,
which run north to south across the block with one pair every 50.4 um. The
block draws nothing on TopMetal2, which belongs to the chip. The chip connects
the block by TopMetal2 straps that run east to west across the TopMetal1 pins.
The block's static IR drop is judged with the supply applied where such straps
cross the pins: one VDD and one VSS strap in every 75.6 um of height, VDD at y
= 25.2 um + k x 75.6 um and VSS at y = 63.0 um + k x 75.6 um in die
coordinates. A chip whose straps lie further apart sees more drop inside the
block than the figure in the README. Inside the block the cell rails reach the
TopMetal1 straps through via stacks, and Metal5 carries supply only over the
macros. The block keeps its own static IR drop within 2.5% of the supply on
each rail, measured from those crossings, and the chip's drop to them adds to
it, so the chip must budget its own share on top. On route 9 (Sign-off 6) the
block draws 63.6 mW at the workload at the typical corner and drops 0.057% of
the supply on VDD and 0.051% on VSS (0.69 mV and 0.61 mV) from those crossings,
so all but about 0.06% of any supply budget is left to the chip's grid.

Test
----

In shift mode every clock port runs at 40 ns, ``scan_en`` and ``test_mode`` are
held at 1, and every reset port is held high. There are eight chains, each in one clock domain, stitched by
location (lengths from the stitching stage's chain list of route 9's build):

=====  =========  =======
chain  clock      flops
=====  =========  =======
0-3    clk_core   1,723 each
4      clk_acq    1,144
5      clk_acq    1,143
6      clk_cfg    267
7      clk_pix    116
=====  =========  =======

A full load of the longest chain takes 1,723 shift cycles; ``make
check-scan-shift`` flushes every chain on the final netlist. ``scan_in`` and
``scan_out`` are timed at 8 ns of the shift period. In functional mode
``scan_en`` and ``test_mode`` must be 0.

Clock trunks
------------

Each clock runs from its port on placed ``sg13g2_buf_16`` trunk buffers to its
taps, and the specification (Clock trunks and regional gates) gives the routes.
clk_core's trunk starts at its port on the south edge, x = 1,700 um, and runs
north to six taps: the OUTPUT, ZOOM and PYRAMID gates, the pyramid bank's and
the reorder buffer's SRAM clocks, and the ungated control flops. clk_acq's
trunk starts at x = 226 um on the south edge, with one tap at the ACQ gate and
one for its ungated flops. clk_pix (south edge, x = 2,600 um) and clk_cfg
(west edge, y = 701 um) each feed one tree. The chip sees only the ports.

The tables below come from route 9's routed, extracted layout
(runs/route_9_clock_detours.rst): ``make clock-report`` loads one corner a
session, with that corner's extraction alone. An arrival is the mean of the
early and late arrival with the constraints' 5% OCV, as the sign-off tool
counts clock latency, and insertion is the latest late arrival. The targets
(insertion 2.7 ns, skew 0.6 ns, each gate within 0.15 ns of its plan) are
judged at the slow corner by ``make check-clock-tree``.

Regional gates, arrival at the gate's clock pin:

=========  ==========  ================  ========  =========  ========
clock      gate        planned (slow)    slow      typical    fast
=========  ==========  ================  ========  =========  ========
clk_core   OUTPUT      1.24 ns           1.160 ns  0.755 ns   0.526 ns
clk_core   ZOOM        0.71 ns           0.796 ns  0.527 ns   0.376 ns
clk_core   PYRAMID     0.88 ns           0.963 ns  0.627 ns   0.440 ns
clk_acq    ACQ         0.60 ns           0.451 ns  0.292 ns   0.204 ns
=========  ==========  ================  ========  =========  ========

Insertion delay and skew per domain:

=========  ================  ==================  ==================  ==================
clock      sinks             slow                typical             fast
                             insertion / skew    insertion / skew    insertion / skew
=========  ================  ==================  ==================  ==================
clk_core   6,892 flops and   2.666 / 0.527 ns    1.793 / 0.417 ns    1.284 / 0.341 ns
           8 SRAM clocks
clk_acq    2,287 flops       1.917 / 0.238 ns    1.241 / 0.165 ns    0.853 / 0.124 ns
clk_cfg    267 flops         2.339 / 0.134 ns    1.502 / 0.087 ns    1.038 / 0.060 ns
clk_pix    116 flops         0.839 / 0.140 ns    0.555 / 0.103 ns    0.391 / 0.080 ns
=========  ================  ==================  ==================  ==================

SRAM clock pins (``A_CLK``), offset from the median arrival of clk_core's
flops:

====================================  ==========  ==========  ==========
macro                                 slow        typical     fast
====================================  ==========  ==========  ==========
u_pyramid_bank.u_pyr_coarse_mean      +0.294 ns   +0.213 ns   +0.172 ns
u_pyramid_bank.u_pyr_coarse_minmax    +0.093 ns   +0.078 ns   +0.076 ns
u_pyramid_bank.u_pyr_mean_hi          +0.034 ns   +0.026 ns   +0.032 ns
u_pyramid_bank.u_pyr_mean_lo          +0.042 ns   +0.034 ns   +0.039 ns
u_pyramid_bank.u_pyr_minmax_hi        +0.031 ns   +0.024 ns   +0.030 ns
u_pyramid_bank.u_pyr_minmax_lo        +0.042 ns   +0.035 ns   +0.040 ns
u_reorder_buffer.u_rob_hi             -0.133 ns   -0.115 ns   -0.091 ns
u_reorder_buffer.u_rob_lo             -0.133 ns   -0.115 ns   -0.091 ns
====================================  ==========  ==========  ==========

The median arrival of clk_core's flops is 2.165 ns at slow, 1.407 ns at
typical and 0.972 ns at fast. clk_core and clk_cfg meet within 0.234 ns at
their 530 crossing flops at slow (``make check-clock-tree``).

Known limitations
-----------------

- The ACQ gate's clock arrives 0.149 ns before its plan at slow, inside the
  0.15 ns tolerance by 1 ps (runs/route_9_clock_detours.rst).
- clk_core insertion is 2.666 ns against 2.7 ns at slow, 34 ps of margin. A
  change to the routing of clk_core or clk_acq can move it or the ACQ gate's
  arrival past its limit.
- Mutants: the bench catches 24 of 30 against a bar of 26. The six
  survivors change no output port in any cycle of any bench run
  (runs/mutants_01.rst).
- The core grid has no Metal5 straps (specification, Power grid). The block's
  IR drop was judged with the supply at the TopMetal2 crossings described
  under Power.
- The block is not signed off. Release 1.0 is made from route 9 with the
  mutants check open, and release 1.1 from an ECO on route 9 with the same
  item open; the README and the release notes give the verdicts and every
  open item.
- Release 1.1's ECO moved the wiring of 111 nets that it did not change,
  seven clock nets among them. Every clock figure above is unchanged by it but
  clk_cfg's latest arrival, 9 ps later (runs/eco_01.rst).

Views
-----

``make views`` builds every view from the final layout, each corner and mode
in an OpenROAD session of its own, so that no view takes another corner's
delays. The LEF, Liberty and SDC views are committed in views/, and sign-off
compares them with the ones just built in build/flow/views. The GDS, netlists
and SPEF are built in build/flow/results, not committed; the release notes
give their sizes and checksums.

Release 1.1's views come from the same scripts on the ECO's layout
(``make eco-views``). They are committed in views/eco/ and compared with
build/eco/flow/views, and its GDS, netlists and SPEF are built in
build/eco/flow/results. The LEF is the same as release 1.0's. The Liberty and
SDC views differ only by the ECO's timing and clk_cfg's mean arrival, which
moved the clk_cfg budgets by under 0.01 ns.

==========================================  ========================================================
view                                        contents
==========================================  ========================================================
``final.gds``                               layout with the SRAM macros merged (KLayout stream)
``tipton_rdd.lef``                          outline, signal pins on their edges and layers with
                                            their antenna figures (see Antennas), obstructions on
                                            Metal1 to Metal5, VDD and VSS pins on TopMetal1,
                                            nothing on TopMetal2
``tipton_rdd_slow|typ|fast.lib``            timing models of the func mode at each corner, written
                                            without driving cells on the ports
``tipton_rdd_func|shift_<corner>.sdc``      the constraints of each mode at the block's ports, with
                                            that corner's mean clock arrival in the port budgets
``final_logical.v``, ``final_physical.v``   netlist without and with the physical-only cells
``final.v``                                 netlist as the sign-off run reads it
``final_slow|typ|fast.spef``                extracted parasitics at each corner
==========================================  ========================================================

Antennas
--------

The LEF abstract gives each signal pin the antenna figures of the net behind
it, so that the chip's router and antenna check can count the block's metal
and gates with their own. ``scripts/abstract.tcl`` computes them from the
routed database and writes them as it writes the abstract. For each metal
layer from the pin's own up to Metal5, it takes the part of the net that is
joined to the pin once that layer is made (through that layer and the layers
and vias below it) and gives:

- ``ANTENNAPARTIALMETALAREA`` on that layer: the area of that part's shapes
  on the layer, wires, via pads and the pin itself, with overlaps counted
  twice, so the figure is never below the drawn area;
- ``ANTENNAPARTIALCUTAREA`` on the via layer below it;
- ``ANTENNADIFFAREA`` and ``ANTENNAGATEAREA`` with that layer: the diffusion
  and gate area of the cell pins that part reaches, from the cells' LEF
  figures.

So a gate that the block's wiring reaches only through Metal5 is given with
``LAYER Metal5`` alone, and the metal on lower layers stands without it, as
it does while the chip's wafer is made. The script fails when a cell pin on a
port net has no antenna figures, when an input reaches no gate, an output has
no driver's diffusion, or the whole net does not reach every cell pin by
Metal5 (``make abstract-fault`` shows each failing). No ``ANTENNAMAXAREACAR``
is given: the block's own ratios are judged by the sign-off run's antenna
check on the block.

From ``make views`` on route 9 at 3ed5e51 (``abstract:`` lines of the log):
343 input and 124 output pins carry figures. At an input pin, on the pin's
own layer, the block adds at most 13.8 um2 of Metal2 (``acq_valid``, south
edge) and 83.1 um2 of Metal3 (``rst_pix_n``, west edge). The west edge's
configuration and reset pins reach their logic over long Metal3 and Metal5
wires: the largest figures are 109.1 um2 of Metal3 (``cfg_rdata[7]``) and
114.2 um2 of Metal5 (``cfg_rdata[2]``), both outputs behind their driver's
diffusion. Of the 339 inputs that read a gate, 65 reach it
by Metal2, 231 by Metal3, 9 by Metal4 and 34 only by Metal5; 10 inputs also
have an antenna diode inside the block. ``cfg_araddr[1:0]`` and
``cfg_awaddr[1:0]`` are not read by the block (word addresses), and their pins
give only their own metal.

The figures were read back by OpenROAD's ``read_lef`` and by KLayout without
a warning. In a test top that holds only the abstract (``make
check-abstract-antenna``, in CI), OpenROAD's ``check_antennas`` sees the gate
behind an input pin: a 900 um Metal2 line of the top's into
``acq_channel[0]`` breaks the cumulative ratio (1,648.5 against 200 in its
verbose report) and a 50 um line into ``acq_channel[1]`` does not, while the
same top with the abstract's antenna lines removed passes the 900 um line.
That report shows OpenROAD counting the pin's whole gate area at Metal2,
whatever layer the figure names, and adding none of the block's partial metal
area, so it judges such a line more strictly than the figures ask. No other
chip-level tool has read the figures. Inside the
block, route 9's GDS passes the sign-off run's antenna item and a stricter
form of the kit's KLayout antenna deck, in which a diode clears only the
layers at and above the one it joins on (``make check-antenna-strict``, no
marker over 31 rules; runs/antenna_01.rst).
