# tipton-rdd

tipton-rdd is the roll and zoom readout decimator of a four-channel oscilloscope
acquisition ASIC. It taps the 128-bit acquisition stream, keeps a min/max/mean
pyramid of the record in eight SRAM macros, and reads out any window of the
record as one 37-bit record per display column, combining pyramid entries with
raw words that it reads back from the memory hub over a tagged port. In roll
mode it sends one record per roll column straight from the acquisition stream.
It is one flat block in IHP SG13G2 for 117.5 MHz on clk_core, with four clocks,
four regional clock gates on planned trunks, and two modes (func and shift).

![routed layout](doc/layout.png)

**Release 1.2 (commit 1d45368, layout ECO 2 on ECO 1) is not signed off.** It
mends the reset crossings of release 1.1, where a reset handed to another clock
asserted with the raw port and could change that clock's flops at any point of
its cycle. Every reset synchronizer now asserts its output on an edge of its
clock through flops without reset, the three of clk_core with one more flop
ahead whose output also clears five flops that feed logic outside their reset
through their data input, and the storage of both FIFOs has no reset. The
change is the patches in eco/1.2, laid out as ECO 2 on release 1.1's routed
database (runs/eco_02.rst): 10 flops, 5 gates and 225 tie cells added, 189
reset buffers that fed only FIFO storage removed, no cell moved, 246 nets new
and 124 changed, no routing marker and no antenna net. The sign-off command's
whole run on release 1.2 (Sign-off 9, runs/signoff_05.rst) says **SIGNOFF OPEN**, with 30 checks passed and one
item open, the mutants check (24 of 30 against 26, the same draw and survivors
as releases 1.0 and 1.1), in a 'tool:' row of signoff/pending; the frozen
check and the goal of no moved cell pass.
Every project check passes on its layout, among them the new
`make eco2-check-reset-assert`, which times every path from a synchronizer's
last flop through the flops it clears (worst setup slack 0.147 ns, worst hold
0.084 ns), and the bench's reset-rules top fails on release 1.1's RTL on the
rule of edge assertion (`make eco2-check-reset-rules-on-release-1.1`, in CI).
No clean `make signoff` of release 1.2 has run yet. doc/release.rst gives the
release notes of all three releases.

Release 1.1 (commit 802ad5b, layout ECO 1 on route 9) stays as it was:
SIGNOFF OPEN on the mutants item and on its own goal of rerouted nets (424
against 313), runs/signoff_04.rst; clean build 4 (runs/clean_04.rst) rebuilt
it exactly. Release 1.0 (commit 628a224, route 9) stays SIGNOFF OPEN on the
mutants item alone. `make signoff` rebuilds route 9, then ECO 1 on it and ECO 2
on ECO 1, and judges the three layouts.

The RTL is frozen at ba4365e. Every file of rtl/, constraints/ and flow/ that
release 1.0 has is locked at its content, and the ECOs' stages are new files,
flow/eco_patch.tcl and flow/eco2_patch.tcl. Release 1.1's RTL, model and bench
changes are the patches in eco/, and release 1.2's those in eco/1.2, which make
applies to copies under build/eco and build/eco2. ECO 2 builds on ECO 1, so
every script of release 1.1 stays in the build; the scripts of the attempts
to hold ECO 1's wiring (runs/eco_hold/, outside the build and CI) run at
593f41b.

## Targets and results

Figures are release 1.2's and come from the runs named in the last column;
runs/ keeps their records. "ECO 2" is release 1.2's layout, ECO 1 after the
second ECO (runs/eco_02.rst), and "Sign-off 9" the whole sign-off run on it.
"ECO 1" is release 1.1's layout and "Sign-off 8" the run on it; "route 9" is
release 1.0's. Where release 1.1's figure differs, it follows in brackets.

| target | limit | measured | run, commit |
|---|---|---|---|
| readout throughput (bench goal) | 990 items per 1,000 cycles at least | 998 | Sign-off 9, ECO 2 |
| read data to column record | 14 core cycles or less | 13 (step 1.0, B = 4); 13, 12, 12, 11 at B = 5 to 8 | `make eco2-check-latency` on release 1.2's RTL; `check-latency-sizes` on release 1.0's, c311df1 |
| starting utilization, outline | 52%, 2:1, long side south | 51.89%, core 2,736.96 x 1,368.36 um, die 2,782.08 x 1,391.04 um, kept by both ECOs | `make check-outline`, route 9; frozen outline, Sign-off 9 |
| setup WNS, slow corner, func | 0 | +0.085 ns (+0.090) | Sign-off 9, ECO 2 |
| setup WNS, slow corner, shift | 0 | +2.637 ns (+2.644) | Sign-off 9, ECO 2 |
| hold, every corner and mode | 0 | +0.047 ns (+0.048; fast corner, both modes) | Sign-off 9, ECO 2 |
| reset assertion through the cleared flops (own check, release 1.2) | one period, setup and hold | setup 0.147 ns at worst (u_reset_cfg, slow), hold 0.084 ns at worst (u_reset_acq_core, fast) | `make eco2-check-reset-assert`, ECO 2 |
| slew, capacitance, fanout, every corner and mode | Liberty limits | no miss | Sign-off 9, ECO 2 |
| clock-pin slew at the typical corner | 150 ps | 95.2 ps worst, 0 pins over | Sign-off 9, ECO 2 |
| regional gate enables (ACQ, PYRAMID, ZOOM, OUTPUT) | setup and hold met, no exception | setup 4.204 ns at worst (ZOOM, func, slow; 4.209), hold 0.693 ns at worst (PYRAMID, fast; 0.692) | `make eco2-gate-slacks` on Sign-off 9 |
| insertion delay (late arrival, 5% OCV, slow) | 2.7 ns or less | clk_core 2.668 ns (2.666), clk_acq 1.919 (1.917), clk_cfg 2.348, clk_pix 0.804 ns (0.839) | `make eco2-check-clock-tree`, ECO 2 |
| skew within each domain | 0.6 ns or less | clk_core 0.527 ns (with the 8 SRAM clocks), clk_acq 0.240 (0.238), clk_cfg 0.135, clk_pix 0.119 ns (0.140) | `make eco2-check-clock-tree`, ECO 2 |
| skew clk_core to clk_cfg at crossing flops | 0.6 ns or less | 0.233 ns at 530 flops (0.234) | `make eco2-check-clock-tree`, ECO 2 |
| gate arrival against the trunk plan | within 0.15 ns | OUTPUT 1.160 (plan 1.24), ZOOM 0.797 (0.71), PYRAMID 0.963 (0.88), ACQ 0.451 ns (0.60); worst ACQ, 0.149 ns early | `make eco2-check-clock-tree`, ECO 2; plan of 318e508 |
| clk_core and clk_acq flops behind a regional gate | 85% at least | 91.1% of 6,898 clk_core flops, 96.9% of 2,289 clk_acq flops (91.2%, 97.0%) | `make eco2-check-gated-share`, ECO 2 |
| routing layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, nothing on TopMetal2 | signals on Metal2 to Metal5, no shape on TopMetal2; Metal5 carries supply over the macros only (departure below) | Sign-off 9, `make eco2-check-tm2`, ECO 2 |
| static IR drop | 2.5% per rail | 0.057% VDD, 0.051% VSS (supply at the TopMetal2 crossings, 63.7 mW at the workload, typical corner) | Sign-off 9, ECO 2 |
| DC electromigration | the kit's DC limits | 0.126 of the DC limit at worst (VSS, Metal1) | `make eco2-check-em` on Sign-off 9 |
| DRC, LVS | clean | no DRC marker (862 KLayout rules), LVS 13 of 13 items | Sign-off 9, ECO 2 |
| mutants caught | 26 of 30 at least | 24 of 30, **missed** (the same draw and survivors as releases 1.0 and 1.1) | Sign-off 9 on release 1.2's RTL; release 1.1: Sign-off 8; release 1.0: Sign-off 6 (draw of ba4365e), the same at 068be39 and 628a224 (runs/mutants_01.rst, runs/release_03.rst) |
| instances | about 63,000 at the floorplan and about 75,000 routed (plan); about 31,000 as placed (requirements' estimate) | 63,268 at the floorplan; 77,522 placed on ECO 2 (77,462), fill left out | place_07, c311df1; Sign-off 9 |
| ECO 2 size (release 1.2) | cells moved 0 | 246 added, 189 removed, 0 moved, 576 nets rerouted | Sign-off 9, ECO 2 |
| ECO 1 size (release 1.1's goals, from the patch's synthesis) | cells added 236, removed 93, moved 0, nets rerouted 313 at most | 156 added, 46 removed, 0 moved, 424 nets rerouted, **missed** | Sign-off 8, ECO 1 |

The planned size is that of the full-size netlist at BOUNDARIES_PER_WORD = 4,
with the function unchanged. It is about twice the requirements' estimate of
about 31,000, because the block keeps 128-bit, 16-lane pipelines in flops
and needs the 32 x 33 mean multiplier and two column walkers with 44-bit position
adders. BOUNDARIES_PER_WORD is not lowered, because 4 is the smallest setting
that keeps the 14-cycle latency at a step of 1.0 sample. The specification
(section Size) gives the figures.

## Status

RTL freeze is declared at ba4365e: rtl/ has not changed since. The outline,
computed from 52% on the frozen netlist, is a core of 2,736.96 x 1,368.36 um
and a die of 2,782.08 x 1,391.04 um (die_area_um2 3,869,985).

### Closure, by class

Each class was fixed at the cause read from its paths and layout, and runs/
gives each run's record. Sign-off 1 judged placement 6's netlist (before the
freeze); Sign-offs 2 to 7 judged the frozen netlist (runs/README.rst lists
them; Sign-off 5 did not finish).

| class | sign-off 1 (placement 6) | sign-off 2 (route 5) | sign-off 6 (route 9) | what fixed it |
|---|---|---|---|---|
| setup, slow, func | -1.652 ns, 254 endpoints | +0.063 ns | +0.090 ns | layer RC correlated with sign-off's extraction (runs/rc_01.rst); no `sg13g2_buf_1` in repair; slew, capacitance and wire-length margins; repair at global route on both corners; an ECO stage that buffers, in two rounds, each on the extraction of the database before it |
| hold, worst | +0.029 ns | +0.038 ns | +0.048 ns (fast corner, both modes) | hold repair at global route and in the ECO with a 0.05 ns margin |
| slew / capacitance, slow | 317 / 17 pins | 0 / 0 | 0 / 0 | the repair settings above |
| clock-pin slew, typical | 218.2 ps, 5 pins | 187.8 ps, 11 pins | 95.2 ps worst, 0 of 9,562 pins over | synchronizers in their domain's region; clk_pix tree buffers at the centre of their loads; a buffer beside each flop whose clock edge is over 0.16 ns at slow (ECO) |
| port buffers | pass | 8 scan_out ports | pass | a buffer after each scan output's test-mode gate |
| clk_core skew (own check) | 0.621 ns | 0.711 ns | 0.527 ns | delay cells at registers clocked over 0.58 ns before their clock's latest sink, and repeaters on detoured clock nets (ECO) |
| clk_core insertion (own check) | 2.678 ns | 2.658 ns | 2.666 ns | a repeater at the middle of each clock net routed round a macro row (ECO); route 8 read 2.724 ns without it |
| four-state on the routed netlist (own check) | fail | pass | pass | scan outputs held low outside test (c311df1) |
| static IR drop | 0.04% | 0.051% | 0.057% | supply sources moved to the TopMetal2 crossings |
| mutants | 25 of 30 | 24 of 30 | 24 of 30 | open, below |

### Closed

- Specification, interface reference, design review table (R1 to R16) and
  integration notes in doc/; Murphi models of the tag protocol and the pyramid
  publish path (`make model`).
- Full-size RTL at BOUNDARIES_PER_WORD = 4, frozen. The bench passes its
  runs, coverage passes and is in CI, and a channel filled to its 2^20-word
  end is simulated against the reference model (`make check-record-end`).
- Constraints for func and shift, with the scan ports budgeted in shift only;
  eight scan chains stitched by location, each in one clock domain, flushed by
  simulation on the final netlist.
- The flow's layer and wire RC correlated with sign-off's extraction on a
  routed database (runs/rc_01.rst); repair that survives routing; an ECO stage
  that inserts and resizes buffers on the routed database and ends with no
  routing marker.
- The frozen netlist through every stage in the frozen outline: floorplan,
  scan, grid, placement, stitching, trunks and tree, global route with no
  overflow, detailed route with no marker, antenna repair, two ECO rounds,
  fill, GDS and views, all from `make signoff`, which rebuilt route 9 exactly
  from a clean checkout of 3ed5e51 in 149 minutes on 8 threads
  (runs/clean_02.rst).
- Hand-off views built by `make views`, each corner and mode in its own
  session: LEF abstract, Liberty at slow, typical and fast, func and shift SDC
  at each corner, committed in views/ and compared with the built ones by
  sign-off's rebuilt item; pin table and integration notes
  (doc/integration.rst). The abstract gives each signal pin's antenna figures
  layer by layer, so that the chip's router and antenna check count the
  block's metal and gates behind the pin (runs/antenna_01.rst); in a test top,
  OpenROAD's antenna check then fails a 900 um line into an input and passes a
  50 um one (`make check-abstract-antenna`, in CI).
- The final GDS passes a stricter form of the kit's antenna deck, in which a
  diode clears only the layers at and above the one it joins on
  (`make check-antenna-strict`, in `make signoff` from 2da15f7; no marker over
  31 rules on route 9).
- CI: `.ci/run` on a clean clone with an empty HOME passed 29 steps and failed
  none on 1d45368, in 25 minutes beside Sign-off 9, and again on 20bb34d in
  23 minutes, with release 1.2's bench,
  coverage and mutants, its reset-rules top on its RTL, on release 1.1's RTL
  and on three broken copies, and its four-state and latency checks. It
  passed 23 of 23 on d6e1cb6, in 30 minutes beside the clean build of release
  1.1: both
  releases' bench, coverage and mutants side by side (`make mutants-both`,
  9 minutes), the patched bench failing on release 1.0's register block and
  its fault target, the survivor probe and the rest as before. On 628a224 it
  passed 21 of 21 in 28 minutes (17 of 17 on b0da007 in 22 minutes; on
  138ff10 it failed `check-reset-rules`, runs/release_03.rst). CI stops at
  placement, so the post-route flow and the ECO's layout do not reach it.
- Routed layout picture and global-route congestion map of route 9
  (doc/layout.png, doc/congestion.png, `make pictures`).
- Release 1.1 as a functional ECO on route 9 (runs/eco_01.rst): the patches
  in eco/ applied to a copy, the copy synthesized with release 1.0's
  settings, the changed registers' cones found by simulating both syntheses
  and copied into route 9's final database, the dead cells swept, only new
  cells placed and only changed nets routed again, with no routing marker and
  no antenna net. The two new registers join the clk_cfg tree at a leaf with
  room and scan chain 6. Its own configuration, signoff/tipton_rdd_eco.toml,
  freezes ports, pins, pin order, outline, placement and clock tree against
  route 9; Sign-off 8 passes 30 checks on it (runs/signoff_04.rst), and every
  project check passes on its layout. Its views are committed in views/eco/.
- Release 1.2 as ECO 2 on ECO 1 (runs/eco_02.rst): eco/1.2's patches applied
  after release 1.1's to a copy, its synthesis with release 1.0's settings,
  and flow/eco2_patch.tcl on ECO 1's final database, which adds the
  synchronizers' new flops behind their second flops in the scan chains and
  on clock leaves of the same level, puts an AND before the data input of the
  five early-cleared flops, ties the 1,240 storage flops' resets off, removes
  the reset buffers left driving nothing, and routes only new and changed
  nets. Its configuration, signoff/tipton_rdd_eco2.toml, freezes ports, pins,
  pin order, outline, placement and clock tree against ECO 1 and bounds
  cells_moved at 0. Its views are committed in views/eco2/.
- Reset crossings: the bench's reset-rules top checks each synchronizer's
  assertion and release edges and that its output changes only at an edge of
  its clock, driven by 28 resets of rst_pix_n, rst_acq_n and rst_core_n alone
  at random points of the clock cycles in mid-traffic (test=resets), and fails
  on release 1.1's RTL. The count of column records taken during rst_core_n
  counts clk_pix edges from the reset's own fall. `make eco2-check-reset-assert`
  times the paths through the flops' clear arcs, which sign-off's timing leaves
  out.

### Open

- Mutants, the one row of signoff/pending: 24 of 30 caught against a bar of
  26 (control 16 of 20, passing). The six survivors (11, 22, 24, 27, 29, 30)
  change no output port in any cycle, valid or not, at any of 7.4 million
  port-clock edges of the 11 bench runs from three starts
  (`make probe-survivors`, in CI with a fault target). Three of them (11, 22,
  29) break reset rules that the specification states, and
  `make check-reset-rules` catches each from a bench top that reaches inside
  the design, which the mutants run cannot count. 24 and 30 are argued
  unobservable and 27 reloads a flop before any use (tests/cases). The command
  leaves each survivor undecided: its proof runs under `prlimit --cpu=20`, and
  runs with `patience = 6` and `patience = 20` gave the same limits, empty proof logs and the
  same count (runs/mutants_01.rst), so the row's reason starts with 'tool:'.
  The probe, the reset-rule bench and the cases stand in for the proofs.
- Release 1.0 is made (below) but not signed off, because of that item.
- Release 1.1 carries the same mutants item (the patched draw is release
  1.0's, and no survivor lies in the changed register block) and one of its
  own: the ECO's goal of at most 313 rerouted nets, derived from the patch's
  synthesis, is missed with 424. The goal counted the ECO's own nets; the
  figure also counts 46 nets that left with the dead cells and 111 nets that
  the detailed router moved while it routed the changed ones, seven clock
  nets among them (`make eco-wires`). No clock figure of the trunk plan moved,
  and clk_cfg's latest arrival moved by 9 ps. Two more attempts held every
  other net's wiring as fixed wiring while the changed nets were routed. The
  first stalled at 247 Metal2 markers where route 9's wires cover the new
  cells' pins. The second moved new cells to sites with reachable pins, in
  rounds routed in sessions of their own, and routed clean; but 38 held nets
  lost their wiring in its first session, so it would give 337, and it is
  neither taken into make nor signed off (runs/eco_01.rst, Holding the frozen
  wiring). Keeping the held wires through that session is the next step. Both
  items stand in signoff/pending.
- Release 1.2 carries the same mutants item, in its own 'tool:' row: the same
  draw and the same six survivors, one of which (11) lies in rdd_reset_sync,
  which release 1.2 changes, and is caught by its reset-rules top, as are 22
  and 29 (`make eco2-check-reset-rules-fault`, in CI).
- No clean `make signoff` of release 1.2 has run: Sign-off 9 judged ECO 2 in
  the development build, which rebuilt route 9 and ECO 1 on a fresh machine
  (ECO 1's final netlist and its ten views equal to release 1.1's).

### Departures from the plan

- The core grid has no Metal5 straps. The Metal1 rails reach the TopMetal1
  straps by via stacks, and Metal5 carries supply only over the macros. Three
  ways of adding core straps were tried and pdngen refused each (the
  specification, section Power grid, gives them); static IR drop and DC
  electromigration pass without them (table above).
- The ACQ gate arrives 0.149 ns before its planned 0.60 ns, inside the
  0.15 ns tolerance by 1 ps.
- The static IR drop assumes the chip feeds each rail where its TopMetal2
  straps cross the block's TopMetal1 straps (doc/integration.rst, Power). The
  chip's grid is not known to the block.

### Weaknesses found and answered

- Release 1.1's synchronizers that hand a reset to another clock asserted
  with the raw port, and each FIFO's storage was cleared by its writing side's
  reset while the other side could read it, so a reset of one domain alone
  could change flops inside the setup and hold window of another clock's
  logic. Release 1.2 mends both (runs/eco_02.rst). Its first form, edge
  assertion alone, still missed the period by up to 2.8 ns in clk_core,
  because the reset nets reach some flops 2 to 3 ns after the edge and those
  flops start paths of most of a period into the readout logic; the final
  form clears those five flops through their data input as well.
- The bench's count of column records taken during rst_core_n treated a fall
  in the same time step as a clk_pix edge as after it, which hid that
  coincidence. From release 1.2 the count uses the reset itself and counts
  clk_pix edges from its fall.

- The interface reference states two values that outputs hold while idle,
  and the bench checked neither in every cycle: `rd_rsp_ready` high while no
  readout is active, and `scan_out` low in functional mode. From 068be39 the
  bench checks both at every clk_core edge, and `make check-bench-idle-fault`
  (in CI) shows a copy of the RTL breaking each failing it. The mutants count
  did not change (runs/mutants_01.rst). From 628a224 the check adds no
  register access, so every bench run prints what it printed before.
- The bench's count of column records taken while rst_core_n is low counted
  the transfer at a clk_pix edge in the same time step as the reset's fall as
  taken during the reset. The extra register reads of 068be39 brought such a
  coincidence about in gatesim's seed-3 start of test=reset_min, and the whole
  and release runs at 1151ba4 failed gatesim on it (runs/release_03.rst). From
  138ff10 a fall in the same time step counts as after the edge, and
  `make check-bench-core-reset-fault` (in CI) shows the count failing a copy
  of the RTL whose output FIFO ignores rst_core_n.
- The bench was listed as reading no step-1.0 column of a sample of 128 or
  more, so that a short mean without its top bit could pass it. The first
  readout of test=narrow, of step 1.0 over 2,048 columns, has such samples
  (157 and 193 among the columns it fails on), and
  `make check-bench-small-mean-fault` (in CI) shows a copy of the RTL whose
  short mean loses its top bit failing that readout (1,364 of 2,048 records
  differ).
- check-latency once read 22 and 25 cycles at BOUNDARIES_PER_WORD 3 and 5,
  against the specification's 15 and 13. The output stage was changed before
  the RTL freeze (53a13c0), and the latency bench now reads 15 at 3 and 13 at
  5, as the specification gives, and 13 at the default of 4.

### Weaknesses found and not yet answered

- Release 1.2's reset assertion paths are met with small margins in two
  places: 0.147 ns of setup from u_reset_cfg (slow) and 0.084 ns of hold from
  u_reset_acq_core (fast). The five early-cleared flops were chosen by timing
  the layout; a later change to the layout can make another cleared flop's
  paths miss, and the check then fails, as it must.
- The reset assertion check leaves out storage whose contents the reset's port
  discards (a FIFO's words when the port clears both its sides, and the
  reorder and pyramid macros under rst_core_n) on an argument, not a proof:
  no readout and no FIFO read uses such a word before it is written again.
- In test mode the five early-cleared flops capture through their AND with
  the flops ahead, which hold shifted values then, so ATPG must treat them as
  logic. Scan shift is not affected (`make eco2-check-scan-shift`).
- clk_core's insertion delay on ECO 2 is 2.668 ns against 2.7 ns (32 ps).

- Two clock figures are met by small margins on route 9: clk_core insertion
  is 2.666 ns against 2.7 ns (34 ps) and the ACQ gate arrives 0.149 ns before
  its plan against a tolerance of 0.15 ns (1 ps). A change to the routing of
  clk_core or clk_acq can move either past its limit.
- `make check-reset-rules` needs r1_tail_valid loaded at some clk_core reset
  of test=resets, and it is loaded at 1 of the 5. The extra register reads of
  068be39 moved that reset so that none met it, and the check failed in CI at
  138ff10 (runs/release_03.rst); 628a224 restored the bench's timing. Any
  change of the bench's timing can lose that reset again, and the check then
  fails, as it must, rather than passing.
- The bench checks `cfg_irq` at nine places, not in every cycle, because it
  sees EVENTS only through register reads. The survivor probe shows that no
  survivor changes `cfg_irq`.
- The ECO stage's own timing view differed from sign-off's by up to 0.05 ns
  either way once its changed nets were routed, which is why it repairs to a
  0.1 ns setup margin and runs twice.
- The clock balance pads early registers with delay cells at their clock pins
  and repeats detoured clock nets after routing, rather than building the
  tree around the macro rows' channels at the tree stage.
- The detour repeater's thresholds (twice the half perimeter, 800 um, a
  0.25 ns edge) were chosen from route 6's layout alone. One bank clock net
  (`clknet_1_0__leaf_clk_core_tap_bank_net`, routed along the west edge with
  a 0.326 ns edge at its loads) has no point on its path clear of the macros
  and is left unrepeated.
- ABC's flat mapping buffers nearly every gate and turns carry-select adders
  back into ripple chains. Not investigated.

## Rebuilding and release

`make signoff` from a clean checkout builds every result from committed files
(flow, views, pictures' inputs) and then runs the sign-off command and the
project's own checks; THREADS (8 by default) is the thread count, and runs
repeat exactly only at the same count. Add `SIGNOFF_FLAGS=--record` to write
runs/signoff.csv. `make signoff THREADS=8 SIGNOFF_FLAGS=--record` from a clean
checkout of 3ed5e51, whose flow and views are those of every later commit,
took 149 minutes: 98 for the flow and views, 48 for the sign-off run and 3
for the project's checks, beside a release run and a CI run for its first 40
minutes (runs/clean_02.rst). It rebuilt route 9 exactly: the same netlists,
the committed views with the abstract's antenna figures (rebuilt, 10 of 10),
SPEF files equal to route 9's but for their date line, the same verdict
(SIGNOFF OPEN, 29 passed, mutants open), 103 of its 104 figures equal to
Sign-off 6's (the bench's simulation time differs), the same runs/signoff.csv
and the same project-check lines. The strict antenna deck, which later commits
add to `make signoff`, passed in the same clone at 40cba6a. An earlier clean
build, of 08041a2, took 178 minutes beside other runs and rebuilt route 9 the
same way (runs/clean_01.rst).

Release 1.1 is commit 802ad5b, and `make signoff` from a clean checkout of
it builds both releases: route 9 first, then the ECO from route 9's final
database, and then both configurations' whole sign-off runs side by side,
each followed by the project's checks on its layout. Clean build 3, of 4f02f58, rebuilt route 9 and the ECO's layout
exactly (the same netlists, DEF and views) and gave release 1.0's verdict
again, but release 1.1's sign-off run in it stopped with an error, because
`make signoff` did not make build/eco/design.json, which the configuration
names (runs/clean_03.rst). 802ad5b, the release commit, adds that
prerequisite and changes nothing else that is built. Clean build 4, `make
signoff THREADS=8` from a clean checkout of 802ad5b (runs/clean_04.rst),
rebuilt route 9 and the ECO's layout exactly again (netlists, DEF, views,
SPEF but the date line) in 195 minutes, and its two sign-off runs, side by
side in another 75, gave both verdicts: release 1.0 SIGNOFF OPEN with 30
passed and mutants open, as before; release 1.1 SIGNOFF OPEN with 30 passed
and mutants and goals (nets_rerouted) open, every figure equal to Sign-off
8's but the bench's simulation time; record 17 of 17 in both. Every project
check passed on both layouts, the strict antenna deck included, and the
whole run took 337 minutes on 8 threads beside other runs.

Release 1.2 is commit 1d45368. `make signoff` from a clean checkout of it
builds the three releases in turn, route 9, ECO 1 on route 9 and ECO 2 on ECO
1, and runs the three configurations side by side, each followed by the
project's checks on its layout. No clean build of release 1.2 has run yet.
Sign-off 9 judged ECO 2 in the development build, where route 9 and ECO 1 had
been rebuilt on a fresh machine with `make eco-finish THREADS=8` and ECO 1's
final netlist and ten views came out equal to release 1.1's; ECO 2 ran there
with `make eco2-views THREADS=8`.

Release 1.0 is commit 628a224: RTL of ba4365e, flow and constraints of
333669a, views of 3ed5e51, bench of 628a224, layout route 9. It is **not
signed off**. The whole sign-off run on it (runs/signoff_03.rst) says
**SIGNOFF OPEN**, with 30 checks passed and mutants open, and the release run
(`signoff run signoff/tipton_rdd.toml --release`, runs/release_03.rst) says
**SIGNOFF FAIL**, with 30 checks passed and mutants failed, since the release bars allow nothing open.
The one miss is the mutants item above. Release runs 1 and 2 (cc16169,
3ed5e51) gave the same. doc/release.rst gives the release notes: commits,
figures, the open item, the views with their sizes and checksums, and how to
rebuild.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; top `tipton_rdd` |
| tb/, model/ | self-checking testbench, bit-exact reference model, Murphi models |
| constraints/ | SDC for the func and shift modes, the shared interface budgets and the flow's own SDC |
| flow/ | ORFS synthesis settings and one Tcl script per stage (floorplan, scan, power grid, placement, stitching, clock trunks and tree, global and detailed routing, extraction, post-route repair, finishing, views) |
| scripts/ | the project's own checks (floorplan, outline, four-state reset, latency, scan shift, clock tree, gated share, TopMetal2, electromigration, strict antenna deck, gate slacks), the pin table, abstract and picture scripts |
| signoff/ | sign-off configuration, the locked limits and the open items |
| doc/ | specification, interface, design review, integration notes, models, own checks |
| runs/ | run table and records |
| views/ | the hand-off LEF abstract, Liberty models and port constraints of the final layout, copied in by `make views-commit` |
| tests/ | directed cases of the bench (tests/cases) and the benches of the own checks |
| eco/ | release 1.1's patches to the RTL, the reference model and the bench, which make applies to a copy in build/eco/src |
| eco/1.2/ | release 1.2's patches to the RTL and the bench, which make applies after release 1.1's to a copy in build/eco2/src |
| views/eco/, views/eco2/ | release 1.1's and release 1.2's LEF, Liberty and SDC views, copied in by `make eco-views-commit` and `make eco2-views-commit` |

## Tools

The project needs, as installed on the build machine: `signoff` (the project's
sign-off command), OpenROAD-flow-scripts and OpenROAD, Yosys with read_slang,
Verilator, Icarus Verilog, KLayout with its Python module, and the IHP SG13G2
kit. `make model` also needs Debian's rumur, which CI does not use.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command that CI runs (`.ci/run` calls it): bench with coverage and mutants of both releases side by side, the patched bench on release 1.0's register block, the survivor probe, four-state and latency checks, synthesis and placement, the early sign-off run, floorplan and outline checks, each with its failing demonstration |
| `make place`, `make stitch`, `make cts`, `make global_route`, `make route`, `make eco` | the flow up to each stage, each writing a database under build/flow/results |
| `make gds`, `make views` | the GDS, and the LEF, Liberty and SDC views at each corner, each corner and mode in its own session |
| `make views-commit` | copies the built LEF, Liberty and SDC views into views/, which sign-off's rebuilt item compares with the built ones |
| `make pictures` | doc/layout.png from the routed database and doc/congestion.png from the global-route database |
| `make pin-table` | doc/pin_table.inc, the pin table of the integration notes, from the placed database (`pin-table-fault`, `abstract-fault` show their checks failing; `abstract-fault` also fails the abstract's antenna figures without the cells' LEF and on a pin cut off from its gate) |
| `make check-abstract-antenna` | the committed abstract in a test top: OpenROAD's antenna check must fail a 900 um Metal2 line into an input pin and pass a 50 um one (`-fault`: the abstract without its antenna figures must fail) |
| `make check-antenna-strict` | the kit's KLayout antenna deck, made stricter at run time so that a diode clears only the layers at and above the one it joins on, on the final GDS (`check-antenna-strict-fault` shows it failing on an inverter input on a long Metal2 line) |
| `make bench` | lock, design and bench checks of the sign-off command |
| `make check-record-end`, `make check-reset-rules` | a channel filled to its 2^20-word end, and the stated reset rules from a bench top that reaches inside the design, each with a `-fault` target |
| `make check-bench-idle-fault` | copies of the RTL with `rd_rsp_ready` low while idle and with `scan_out` high in functional mode; the bench must fail each |
| `make check-bench-core-reset-fault` | a copy of the RTL whose output FIFO ignores rst_core_n; the bench must fail its count of records taken during that reset |
| `make probe-survivors` | after `make mutants`: every output port of each survivor traced cycle by cycle against the design with no mutant, in every bench run from three starts; not a sign-off check (`-fault`: caught mutant 3 must differ) |
| `make gate-slacks` | each regional gate enable's setup and hold slack in both modes at every corner, from the whole sign-off run |
| `make model` | the Murphi models (outside CI) |
| `make signoff` | the whole flow from a clean checkout, release 1.0, then release 1.1's ECO and release 1.2's ECO on it, the sign-off command on the three layouts side by side (`SIGNOFF_FLAGS=--record` to record them), then the project's own checks on each final netlist and layout |
| `make eco-views`, `make eco-views-commit` | release 1.1: the patched copy, its synthesis, the ECO on route 9 (`make eco-layout`), finish, GDS and views, and the copy of its views into views/eco/ |
| `make eco-mutants`, `make mutants-both` | lock, design, bench, coverage and mutants of the ECO's configuration on the patched copy; both releases' runs side by side (CI) |
| `make eco-bench-on-release-1.0` | the patched bench on release 1.0's register block, which must fail on the ID and on WIDTH_IGNORED (`-fault`: release 1.1's block must pass it, so the target fails) |
| `make eco-check-clock-tree`, `eco-check-scan-shift`, `eco-check-xprop-final`, `eco-check-gated-share`, `eco-check-tm2`, `eco-check-em`, `eco-check-antenna-strict`, `eco-gate-slacks`, `eco-check-latency` | the project's checks on release 1.1's layout |
| `make eco-wires`, `make doc/eco_area.png`, `make eco-release-files` | the wiring that the ECO changed, per net, from both DEF files; the picture of the ECO's area; sizes and SHA-256 of release 1.1's built files |
| `make eco2-views`, `make eco2-views-commit` | release 1.2: the copy with both releases' patches, its synthesis, ECO 2 on release 1.1's database (`make eco2-layout`, flow/eco2_patch.tcl), finish, GDS and views, and the copy of its views into views/eco2/ |
| `make eco2-mutants` | lock, design, bench, coverage and mutants of release 1.2's configuration on its copy (CI) |
| `make eco2-check-reset-rules` | release 1.2's reset-rules top on its RTL: every synchronizer's assertion and release edges, its output changing only at an edge of its clock, the flops that rst_core_n must clear (CI; `-on-release-1.1` must fail on release 1.1's RTL, `-fault` on three broken copies) |
| `make eco2-check-reset-assert` | every path from a synchronizer's last flop through the flops it clears, through the clear arcs, at the slow and fast corners of release 1.2's layout (`-fault`: release 1.1's layout must fail on its seven synchronizers that assert with the port) |
| `make eco2-check-clock-tree`, `eco2-check-scan-shift`, `eco2-check-xprop-final`, `eco2-check-gated-share`, `eco2-check-tm2`, `eco2-check-em`, `eco2-check-antenna-strict`, `eco2-gate-slacks`, `eco2-check-latency`, `eco2-check-xprop` | the project's checks on release 1.2's layout, and on its RTL for the last two |
| `make eco2-wires`, `make doc/eco2_area.png`, `make eco2-release-files` | the wiring that ECO 2 changed against release 1.1's layout; the picture of its area; sizes and SHA-256 of release 1.2's built files |
