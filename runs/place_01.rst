Placement 1: trial netlist, first placed timing
===============================================

RTL at a701e88, flow at 4acd0ee, 8 threads. Synthesis, floorplan, scan
replacement, power grid, global placement, repair and detailed placement
(``make place``), about 21.5 minutes in all.

Result
------

The design placed legally at 51.93% utilization at global placement and 54%
after repair, on a core of 2,668.80 x 1,334.34 um. Setup missed by about 17% of
the period on clk_core and clk_acq in func mode (slow corner, ideal clocks,
placement parasitics, 5% derates):

=====  =========  ========  =========  ========
mode   clock      WNS (ns)  TNS (ns)   failing
=====  =========  ========  =========  ========
func   clk_core   -1.470    -781.4     1,482
func   clk_acq    -1.397    -344.3     577
func   clk_cfg    +2.444    0          0
func   clk_pix    +1.103    0          0
shift  clk_core   -0.106    -0.8       8
shift  clk_acq    +1.211    0          0
=====  =========  ========  =========  ========

Diagnosis
---------

Grouping the 800 failing endpoints by start and end register showed RTL logic
depth and fan-out, not placement. The worst path ran 40 gate levels from the
item walker's position register through its 44-bit adder and column-end
compares::

   Startpoint: _227431_ (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: u_zoom_mapper.u_item_walker.candidate_q[216]$_DFFE_PN0P_
   ...
                                  9.35   data arrival time
                                  7.88   data required time
                                 -1.47   slack (VIOLATED)

The other families were the pyramid bank's response-lane select into the
mapper's landing queue (131 endpoints, -1.39 ns, one select register driving
up to 368 loads), the reducer's first multiply stage (-1.34 ns), rdo_start
fanning out to the column reducer and the reciprocal dividers (-1.14 ns), and
on clk_acq the acquisition reducer's channel-state select from acq_on and the
setup step register (about 300 endpoints, -1.40 ns, through a 13-stage buffer
tree), and the pyramid writer's level accumulators (-0.99 ns).

The module-level estimates made while writing the RTL (ideal wires, sizing
without placement) had shown +0.5 to +1.0 ns on the same paths, so placement
cost 1.5 to 2.5 ns. Shift mode misses only on the 8 ns bound of the reset
inputs through the test-mode reset bypass.

Fix
---

Each family was restructured in the RTL with about 2 ns of module-level margin
(one-hot select registers, carry-save multiply rows, duplicated start copies,
split walker adders). The next placement measures the result.
