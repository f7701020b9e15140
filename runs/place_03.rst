Placement 3: walker pipeline, reorder ring and column-port skid
===============================================================

RTL at 21904bb, flow at 21904bb, 8 threads, about 22 minutes. The netlist grew
to 63,524 instances at the floorplan (9,423 flops), so the outline computed
from 52% grew to a core of 2,729.28 x 1,364.58 um (52.12%).

=====  =========  ========  =========  ========  ===============
mode   clock      WNS (ns)  TNS (ns)   failing   placement 1
=====  =========  ========  =========  ========  ===============
func   clk_core   -0.925    -131.1     439       -1.470
func   clk_acq    -0.652    -83.6      279       -1.397
func   clk_cfg    +3.494    0          0         +2.444
func   clk_pix    +3.571    0          0         +1.103
shift  clk_core   +0.120    0          0         -0.106
=====  =========  ========  =========  ========  ===============

Hold after placement: -0.57 ns worst (ideal clocks, before the tree).

clk_core improved by 0.55 ns, and the remaining families are smaller: the item
walker's position_q into its window and batch registers (-0.93 ns, about 100
endpoints), the entry FIFO read select into the pyramid writer (-0.69 ns), the
reorder buffer's head match (-0.65 ns), and rdo_start fanning out to the
request walker (-0.58 ns). clk_acq moved from -0.17 ns in placement 2 to
-0.65 ns on the entry FIFO's write strobe (roll_valid_q to store_q) and the
per-channel write enables (roll_write_q and fine_write_q to channel_q), which
the first round had split into write flops that now fan out to every channel
state; placement spread, not logic depth, sets these paths. Neither clock is
yet within 5% of its period.
