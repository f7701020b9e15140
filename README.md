# tipton-rdd

tipton-rdd is the roll and zoom readout decimator of a four-channel oscilloscope
acquisition ASIC. It taps the 128-bit acquisition stream, keeps a min/max/mean
pyramid of the record in eight SRAM macros, and reads out any window of the
record as one 37-bit record per display column, combining pyramid entries with
raw words that it reads back from the memory hub over a tagged port. In roll
mode it sends one record per roll column straight from the acquisition stream.
It is one flat block in IHP SG13G2 for 117.5 MHz on clk_core, with four clocks,
four regional clock gates on planned trunks, and two modes (func and shift).

![placed layout](doc/layout.png)

The block is not signed off. The RTL, its testbench, the constraints and the
flow through clock tree synthesis exist; timing closure, routing and the whole
sign-off run are open (see Status).

## Targets and results

Figures come from the runs named in the last column; runs/ keeps their records.

| target | limit | measured | run, commit |
|---|---|---|---|
| readout throughput (bench goal) | 990 items per 1,000 cycles at least | 998 | bench, 21904bb |
| read data to column record | 14 core cycles or less | 13 (step 1.0, B = 4) | `make check-latency`, 21904bb |
| starting utilization, outline | 52%, 2:1, long side south | 52.03%, core 2,729.28 x 1,364.58 um | place_04, f4d3efd |
| placed setup WNS, clk_core (slow corner, func) | within 5% of the period (-0.43 ns) | -0.142 ns; -0.658 ns on 3 endpoints in the landing commit's CI run | place_04, f4d3efd; place_05, 0a2f4e6 |
| placed setup WNS, clk_acq (slow corner, func) | within 5% (-0.40 ns) | -0.012 ns; -0.010 ns | place_04, f4d3efd; place_05, 0a2f4e6 |
| insertion delay | 2.7 ns or less | 2.77 ns (late arrival), missed | cts_01, intermediate netlist |
| skew within each domain | 0.6 ns or less | 0.54 ns (clk_core, SRAM pins included) | cts_01, intermediate netlist |
| skew clk_core to clk_cfg at crossing flops | 0.6 ns or less | 0.34 ns | cts_01, intermediate netlist |
| gate arrival against the trunk plan | within 0.15 ns | 0.08 ns worst (OUTPUT) | cts_01, intermediate netlist |
| clk_core and clk_acq flops behind a regional gate | 85% at least | 90.3% and 97.8% | cts_01, intermediate netlist |
| routing layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, nothing on TopMetal2 | no TopMetal2 shapes; routing not yet run | `make check-tm2` on a placed GDS |
| static IR drop | 2.5% per rail | not yet run | |
| instances as placed | about 31,000 | 62,786 at the floorplan and 7,551 repair buffers, missed | place_04, f4d3efd |

The size is twice the plan's. BOUNDARIES_PER_WORD is 4, the smallest setting
that keeps the 14-cycle latency at a step of 1.0 sample. The specification
(section Size) gives the cause: 128-bit, 16-lane pipelines held in flops, the
32 x 33 mean multiplier and two column walkers with 44-bit position adders.

## Status

Placement figures come from commit f4d3efd (place_04) and from the CI run of
0a2f4e6 (place_05), whose only netlist change is the reciprocal divider's
split final step. In place_05 three clk_core endpoints miss the 5% bound.

Closed:

- Specification, interface reference, design review table (R1 to R16) and
  integration notes in doc/.
- Murphi models of the tag protocol and the pyramid publish path pass, and
  each fails on its deliberately broken rule (`make model`, doc/models.rst).
- Full-size RTL at BOUNDARIES_PER_WORD = 4. The bench passes its eleven runs
  on RTL (lock, design and bench checks) and on the synthesized netlist from
  all four starts (gatesim, at c32500d). Coverage passes.
- Four-state reset check and read-to-record latency check pass, and each
  fails once on its bad input.
- Constraints for func and shift; the flow through placement with placed
  setup within 5% of each period (place_04); scan chains stitched and flushed
  by simulation on an earlier netlist; a first clock tree on the planned
  trunks (cts_01).

Open:

- Mutants: the draw moved with the timing fixes. At af2091e the bench
  catches 25 of 30 over all modules against a bar of 26, and the control draw
  passes. Survivor 24, a carry bit of the reducer's small-mean rows, still
  lacks a test; the row stands in signoff/pending.
- Insertion delay, 2.77 ns against 2.7 ns, and the instance count, twice the
  plan's (signoff/pending).
- Routing: global route of the first tree database overflowed at the reorder
  buffer pair (runs/route_1_reorder_crossings.rst); detailed routing, the GDS,
  the hand-off views and the whole sign-off run have not been made.
- RTL freeze, and with it the fixed outline.
- The core power grid uses Metal1 rails joined to TopMetal1 by via stacks;
  Metal5 serves only the macro grids, because pdngen did not finish with
  Metal5 straps parallel to the rails. IR drop has not been run.
- Not tested: a channel filled to its 2^20-word end (too long for the bench).
- Weaknesses found and not yet answered: the bench reads no step-1.0 columns
  of samples of 128 or more, so a dropped bit of the small means at those
  values would pass it; `make check-latency` run at BOUNDARIES_PER_WORD 3 and 5
  (outside CI) reports 22 and 25 cycles, where the specification expects 15
  and 13, so either those settings or the latency bench is wrong there.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; top `tipton_rdd` |
| tb/, model/ | self-checking testbench, bit-exact reference model, Murphi models |
| constraints/ | SDC for the func and shift modes, the shared interface budgets and the flow's own SDC |
| flow/ | ORFS synthesis settings and one Tcl script per stage (floorplan, scan, power grid, placement, stitching, clock trunks and tree, routing, finishing) |
| scripts/ | the project's own checks (floorplan, outline, four-state reset, latency, scan shift, clock tree, gated share, TopMetal2, electromigration) |
| signoff/ | sign-off configuration, the locked limits and the open items |
| doc/ | specification, interface, design review, integration notes, models, own checks |
| runs/ | run table and records |
| tests/ | directed cases of the bench (tests/cases) and the benches of the own checks |

## Tools

The project needs, as installed on the build machine: `signoff` (the project's
sign-off command), OpenROAD-flow-scripts and OpenROAD, Yosys with read_slang,
Verilator, Icarus Verilog, KLayout with its Python module, and the IHP SG13G2
kit. `make model` also needs Debian's rumur, which CI does not use.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command that CI runs (`.ci/run` calls it): bench with coverage and mutants, four-state and latency checks, synthesis and placement, the early sign-off run, floorplan and outline checks, each with its failing demonstration |
| `make place`, `make stitch`, `make cts`, `make route` | the flow up to each stage, each writing a database under build/flow/results |
| `make bench` | lock, design and bench checks of the sign-off command |
| `make model` | the Murphi models (outside CI) |
| `make signoff` | the whole sign-off run on the finished layout |
