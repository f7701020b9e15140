Placement 5: the landing commit, in a clean checkout
====================================================

RTL and flow at 0a2f4e6, run by ``.ci/run`` in a fresh clone with an empty
build folder (8 threads, placement step 19 minutes, whole CI run about 30
minutes, 11 passed and 0 failed). Since placement 4 the RTL gained the
reciprocal divider's split final step (a41e909) and nothing else that reaches
the netlist. The netlist has 62,653 instances at the floorplan, and the
outline is unchanged (core 2,729.28 x 1,364.58 um, 52.00%).

=====  =========  ========  ========  ========  ==========
mode   clock      WNS (ns)  TNS (ns)  failing   placement 4
=====  =========  ========  ========  ========  ==========
func   clk_core   -0.658    -2.55     40        -0.142
func   clk_acq    -0.010    -0.02     2         -0.012
func   clk_cfg    +2.980    0         0         +2.368
func   clk_pix    +2.715    0         0         +2.981
shift  clk_core   +1.176    0         0         +0.707
=====  =========  ========  ========  ========  ==========

clk_core misses the 5% bound (-0.43 ns) on three endpoints only: the request
walker's batch register from the snapshot word count (two endpoints, -0.66 ns)
and the reorder buffer's head match from the mapper's queue head (one, -0.59
ns, which was -0.65 ns in placement 3 as well). Every other failing endpoint
is within 0.13 ns. Both paths cross from readout control or the mapper to a
register placed far away, so they depend on where the placer puts the two
ends; each needs a register stage or a copy of its source near the load.
Not done yet.
