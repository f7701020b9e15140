Placement 2: first round of RTL path fixes, acquisition side
============================================================

RTL at e5e764f, flow at a609760, 6 threads, about 24 minutes. This commit held
the acquisition reducer, pyramid writer, bank, output FIFO, reciprocal and
readout control changes that followed placement 1, but not yet the new column
walker.

=====  =========  ========  =========  ========
mode   clock      WNS (ns)  TNS (ns)   failing
=====  =========  ========  =========  ========
func   clk_core   -2.078    -813.4     1,268
func   clk_acq    -0.169    -0.5       12
func   clk_cfg    +3.351    0          0
func   clk_pix    -0.908    -0.9       1
=====  =========  ========  =========  ========

clk_acq came within 5% of its period. clk_core got worse: its worst path now
ran inside the reorder buffer (read_pending_q to itself, -2.08 ns), and 160
endpoints still failed in the two column walkers from position_q through the
end compares (-1.2 to -1.7 ns). clk_pix failed once, on col_ready reaching the
output FIFO's read pointer logic (-0.91 ns).

The walker was then rebuilt to generate column ends in a feed-forward pipeline
(38239f0), the reorder buffer's response registers became a ring with a
registered head-tag match (a418a7b), and a skid register at the column port
took col_ready off the FIFO read side (21904bb).
