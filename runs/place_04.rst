Placement 4: second round of fixes, timing within 5%
====================================================

RTL and flow at f4d3efd, 10 threads, about 20 minutes (``make place``). The
netlist has 62,786 instances at the floorplan (9,469 flops). The outline from
52% is a core of 2,729.28 x 1,364.58 um and a die of 2,774.40 x 1,387.26 um
(52.03% computed, 54% after repair); 7,551 repair buffers were added in
placement.

=====  =========  ========  ========  ========  ==========
mode   clock      WNS (ns)  TNS (ns)  failing   placement 3
=====  =========  ========  ========  ========  ==========
func   clk_core   -0.142    -4.5      95        -0.925
func   clk_acq    -0.012    -0.01     1         -0.652
func   clk_cfg    +2.368    0         0         +3.494
func   clk_pix    +2.981    0         0         +3.571
shift  clk_core   +0.707    0         0         +0.120
shift  clk_acq    +1.350    0         0         +1.288
shift  clk_cfg    +2.144    0         0         +3.088
shift  clk_pix    +1.684    0         0         +3.120
=====  =========  ========  ========  ========  ==========

Slow corner, ideal clocks, placement parasitics, 5% derates, each mode's own
SDC (``flow/timing.tcl``). Hold before the tree: -0.56 ns worst, left to the
clock-tree stage.

Both functional clocks are now within 5% of their period (clk_core -0.43 ns,
clk_acq -0.40 ns). The second round held the entry FIFO's write slot and read
position one-hot and gave each channel-state half of the acquisition reducer
an inverted copy of its write flop, so no write strobe drives a buffer tree of
hundreds of storage enables; the column walker's feed-forward end generator
and the reorder ring from the previous round now show their full gain.

Not checked on this netlist: the clock tree, routing and the hold repair. The
trunk plan's pads were fitted to an earlier placement.

The placement picture is doc/layout.png.
