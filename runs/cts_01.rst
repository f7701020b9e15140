Clock tree 1: trunks, regional gates and the tree below the taps
================================================================

Flow at 5dbaa57 (``flow/cts.tcl``, ``flow/trunk.tcl``, ``flow/trunk_plan.tcl``),
4 threads, about 9.5 minutes for the stage and 1.5 minutes for the tree alone.
The input was a stitched placement whose netlist was synthesized from a
working tree between commits 80f3595 and e5e764f, during the first round of
RTL path fixes, so the figures below belong to no committed netlist. They show
that the trunk plan works; they are measured again on the frozen netlist.

Trunks
------

Each clock has a chain of ``sg13g2_buf_16`` from its port, one just inside the
core and then one every 500 um. clk_core runs west and north to a spine at
y = 690 um and taps OUTPUT, the ungated control, the reorder-buffer channel,
ZOOM (1780, 690), PYRAMID (1000, 690) and the pyramid bank through the
corridor. clk_acq taps ACQ and its ungated flops, clk_pix has one tap, and
clk_cfg has one tap behind three delay cells that match it to clk_core at the
crossing flops. ``clock_tree_synthesis -clk_nets`` builds only below the taps
(clusters of 8, 100 um diameter). Planned arrival is 0.16 ns plus 0.45 ns per
mm of trunk plus the pad cells' delay.

Results (slow corner, placement parasitics, 5% OCV)
---------------------------------------------------

========  =======  ========
gate      planned  measured
========  =======  ========
OUTPUT    1.30 ns  1.22 ns
ZOOM      0.88 ns  0.87 ns
PYRAMID   1.13 ns  1.14 ns
ACQ       0.60 ns  0.56 ns
========  =======  ========

==============================  ====================  ========
clock                           insertion (late)      skew
==============================  ====================  ========
clk_core, SRAM pins included    2.77 ns, over 2.7     0.54 ns
clk_acq                         about 2.0 ns          0.31 ns
clk_pix                         about 1.2 ns          0.15 ns
clk_cfg                         about 2.5 ns          0.06 ns
clk_core to clk_cfg, 553 flops                        0.34 ns
==============================  ====================  ========

The gated share was 90.3% of clk_core flops and 97.8% of clk_acq flops. The
SRAM clock pins led the 512x64 macros' flops by 0.22 to 0.54 ns but the coarse
and reorder macros' by as little as 0.01 ns, so hold repair covered the rest
(712 and 35 hold buffers).

The latest sinks, at 2.77 ns late arrival, are pyramid writer and bank channel
flops at the far ends of the PYRAMID tree, which spreads by about 0.5 ns below
one root. Longer or shorter trunk stages, wider clusters, a buffer after the
gate and moved taps did not bring it under 2.7 ns. Insertion delay stays open.

After repair, func setup at the slow corner was -1.56 ns on clk_core (the
netlist still had the long walker paths) and fast-corner hold -0.03 ns on ten
read-data port registers. The pad cells were fitted to this placement and must
be fitted again to the next one.
