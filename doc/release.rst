tipton-rdd releases
===================

Release 1.2
-----------

Release 1.2 is commit 1d45368, with the layout of ECO 2 on ECO 1
(runs/eco_02.rst). It is **not signed off**: the sign-off command's whole run on
it says SIGNOFF OPEN, with 30 checks passed and the mutants item open, as in
releases 1.0 and 1.1 (signoff/pending). Every other check of the command
passes, and so does every project check on its layout.

Change
~~~~~~

- Every reset synchronizer asserts its output on an edge of its clock, through
  a flop without reset behind its two release flops, at the first edge after
  the port falls (the second at worst) and releases it at the third or fourth.
  The three of clk_core take one more flop ahead and assert and release one
  edge later. A reset of one domain alone no longer changes a flop of another
  clock's logic at an arbitrary point of that clock's cycle.
- Five flops of clk_core that feed logic outside their reset (rec_ready, the
  entry FIFO's empty flag, pyr_busy, acq_running_core and wr_fine_hi) also
  load their reset value through their data input at the edge where the reset
  asserts, from the flop ahead.
- The storage of both FIFOs has no reset, so a reset of the writing side never
  changes a word that the reading side may read.
- The specification (Resets, Minimum length), the interface reference (Where
  requests meet) and the integration notes (Resets, Waveform renderer) give
  the new edge counts. The register map and ID are unchanged (revision 1).

The RTL and bench changes are eco/1.2/rtl.patch and eco/1.2/bench.patch,
applied after release 1.1's patches to a copy in build/eco2/src. The bench
checks each synchronizer's assertion and release edges and that its output
changes only at an edge of its clock, and resets each of rst_pix_n, rst_acq_n
and rst_core_n alone at random points of the clock cycles in mid-traffic.
That check fails on release 1.1's RTL (``make
eco2-check-reset-rules-on-release-1.1``, in CI). ``make eco2-check-reset-assert``
times every path from a synchronizer's last flop through the flops that it
clears (doc/signoff.rst, Reset assertion paths).

Commits and verdicts
~~~~~~~~~~~~~~~~~~~~

==========================  ===================================================================
item                        value
==========================  ===================================================================
release commit              1d45368 (later commits add only runs/signoff.csv's record rows,
                            documents and run records)
frozen design               release 1.0 as before; release 1.1's patches and ECO 1, rebuilt
                            by ``make signoff`` before ECO 2
patch                       eco/1.2 at 1d45368
layout                      ECO 2 (runs/eco_02.rst): ECO 1's final database with 10 flops,
                            5 gates and 225 tie cells added (and 6 repair buffers and 3
                            diodes) and 189 reset buffers removed, 8 threads
sign-off configuration      signoff/tipton_rdd_eco2.toml: the same locked limits, a [frozen]
                            table against ECO 1 and cells_moved = 0
whole sign-off run          Sign-off 9: SIGNOFF OPEN, 30 checks passed, mutants open
                            (runs/signoff_05.rst)
CI                          29 of 29 steps passed on 1d45368 in 25 minutes, and on 20bb34d
clean rebuild               not run for release 1.2
==========================  ===================================================================

Figures
~~~~~~~

From Sign-off 9 and the project's checks on ECO 2. Where a figure differs from
release 1.1's, release 1.1's follows in brackets.

==============================================  ==================================================
figure                                          value
==============================================  ==================================================
setup, slow corner, func / shift                +0.085 ns (+0.090) / +2.637 ns (+2.644)
hold, every corner and mode                     +0.047 ns, fast (+0.048)
reset assertion paths (own check)               worst setup +0.147 ns (u_reset_cfg, slow), worst
                                                hold +0.084 ns (u_reset_acq_core, fast)
clk_core insertion / skew (slow)                2.668 ns (2.666) / 0.527 ns
clk_acq, clk_cfg, clk_pix insertion (slow)      1.919 (1.917), 2.348, 0.804 ns (0.839)
clk_acq, clk_pix skew (slow)                    0.240 ns (0.238), 0.119 ns (0.140)
clk_core to clk_cfg at the crossing flops       0.233 ns (0.234)
regional gates against the trunk plan           equal to release 1.1's, ACQ 0.149 ns early
gated share, clk_core / clk_acq                 91.1% / 96.9% (91.2% / 97.0%)
static IR drop, VDD / VSS                       0.057% / 0.051%
power at the workload (typical)                 63.67 mW (63.61)
DC electromigration                             0.126 of the limit
cells added / removed / moved                   246 / 189 / 0 (sign-off's count)
nets rerouted                                   576 (no goal)
scan chains                                     8; chain 2 of 1,729 flops, 4 of 1,146, 7 of 118
placed cells (fill left out)                    77,522 (77,462)
==============================================  ==================================================

Open items
~~~~~~~~~~

- Mutants: the same draw and survivors as releases 1.0 and 1.1, 24 of 30
  against 26, in a 'tool:' row of its own. Survivor 11 lies in rdd_reset_sync,
  which release 1.2 changes, and its reset-rules top catches it.
- No clean ``make signoff`` of release 1.2 has run.

Views
~~~~~

Committed in views/eco2/ and compared with build/eco2/flow/views by the
configuration's rebuilt item. The LEF equals release 1.1's.

==============================  ============  ================================================================
file                            bytes         SHA-256
==============================  ============  ================================================================
tipton_rdd.lef                  213,224       f76047ca9cb0e3a2529f9b9a789fd81f5018da8e1e1f20a9ffaedfc76f101a26
tipton_rdd_slow.lib             308,803       3a8903cd3f6bd267357298cde34b0b6da94b09c5cad8e7917030d4eac139bcf9
tipton_rdd_typ.lib              308,802       3cc55d41664cd79a4f485c49dda3c3af588067a95b6af505f11179b464a7b374
tipton_rdd_fast.lib             308,807       9f3d18bc47c0662e07f7f779bdb68a886fb76de339c0429fb234770bcc49fa49
tipton_rdd_func_slow.sdc        89,901        4f1b3e74c1cbe44a881f0be8266b17235e534fd4bab1f503cd14bbbe00662a61
tipton_rdd_func_typ.sdc         89,843        ec9dc5b553e56eef1f61ccd1d17245d5621b8cc1a272dfa299c3cf39a3831277
tipton_rdd_func_fast.sdc        89,844        b7dd32d67f9f6ee61df8174aeefc252812d98e0070771a847b3a11e0af110654
tipton_rdd_shift_slow.sdc       92,575        f8e57144a13947b76093f563a70f7a81f17c3f1231e786e43c20f6b83a91425e
tipton_rdd_shift_typ.sdc        92,512        2e62df90152c2a817b4b894319c965a70982d004c84ac35ff6799662633169e6
tipton_rdd_shift_fast.sdc       92,513        594a35a72e3296df8d79580a46117dcdd42aa78fdf3f96c77ff8ab5b8aacfae1
==============================  ============  ================================================================

Built, not committed, from the build that Sign-off 9 judged
(``make eco2-release-files``). The GDS and SPEF files carry their build time.

====================  ============  ================================================================
file                  bytes         SHA-256
====================  ============  ================================================================
final.gds             97,933,650    96f04d363819dba4878eb61904d1a0dd16793f7056b1219425c52421050d1a80
final.v               9,979,715     663baa38cbaa538a779b489b62ec7a1acadad15d2f6c9f088c9acfd3d3ba5882
final_logical.v       9,974,331     b8576ce18c12b815f8c3498b0732f03ea34dd430668fb664495de0fa9a1385f3
final_physical.v      20,705,639    9671d1af4b57e557e584d7507ec361c3d2441d14e3b64a0ba29d8c5bc65e3c2c
final_slow.spef       86,994,208    640c49f9c93dfa476d522e0908ecd15ca11a0d7cc57a24a7203547a6f67669fd
final_typ.spef        87,012,507    bf3314efd335e4dac5e83f8c774ba21e117ce7da5d42829afa914772e10ef03b
final_fast.spef       87,046,532    bee388bb2b9fb7539f653f88602d062105fbfc8f2447f4f1fd438ed83b13e90b
====================  ============  ================================================================


Release 1.1
-----------

Release 1.1 is commit 802ad5b, with the layout of ECO 1 on route 9
(runs/eco_01.rst). It is **not signed off**: the sign-off command's whole run
on it says SIGNOFF OPEN, with 30 checks passed and the two items that signoff/pending lists,
the mutants check (as in release 1.0) and the ECO's goal on rerouted nets.
Every other check of the command passes, and so does every project check on
its layout. Later commits change only these notes, the README, the
integration notes, runs/ and make targets that report (eco-release-files,
eco-check-latency, the ECO picture and a fault target of CI).

Change
~~~~~~

- EVENTS bit 6, WIDTH_IGNORED: set when a ROLL_WIDTH write is ignored because
  CTRL.RUN is 1, RW1C like the other events, reset by rst_cfg_n. IRQ_ENABLE
  bit 6 enables it onto ``cfg_irq``.
- ID bits 7:4 hold the revision, 1 from release 1.1, so ID reads 0x52440014.
- doc/interface.rst gives both, marked as standing from release 1.1, with the
  outcome of a ROLL_WIDTH write where it meets something else.

The RTL, reference model and bench changes are eco/rtl.patch, eco/model.patch
and eco/bench.patch. make applies them to a copy of the sources in
build/eco/src and builds release 1.1 only from that copy, so rtl/, model/,
tb/, constraints/ and flow/ stay at release 1.0. The bench gains the run
``test=roll_width`` (twelve runs), and ``make eco-bench-on-release-1.0`` (in
CI) shows it failing on release 1.0's register block.

Commits and verdicts
~~~~~~~~~~~~~~~~~~~~

==========================  ===================================================================
item                        value
==========================  ===================================================================
release commit              802ad5b (4f02f58 with make signoff asking for the patched copy's
                            design file; every built file is the same)
frozen design               release 1.0: RTL ba4365e, flow and constraints 333669a, layout
                            route 9, rebuilt by ``make signoff`` before the ECO
patch                       eco/ at 4f02f58
layout                      ECO 1 (runs/eco_01.rst): route 9's final database with 147 cone
                            cells, 2 registers and 7 taps added and 46 cells removed, 8 threads
sign-off configuration      signoff/tipton_rdd_eco.toml: the same locked limits, a [frozen]
                            table against route 9 and goals on the ECO's size
whole sign-off run          Sign-off 8: SIGNOFF OPEN, 30 checks passed, mutants and goals open
                            (runs/signoff_04.rst)
CI                          23 of 23 steps passed on d6e1cb6 in 30 minutes
clean rebuild               clean build 4 of 802ad5b (runs/clean_04.rst): both layouts
                            rebuilt exactly; release 1.0 SIGNOFF OPEN (mutants), release 1.1
                            SIGNOFF OPEN (mutants, goals), figures equal to Sign-off 8's;
                            clean build 3 of 4f02f58 stopped release 1.1's run on the
                            missing design file (runs/clean_03.rst)
==========================  ===================================================================

Figures
~~~~~~~

From Sign-off 8 and the project's checks on ECO 1. A figure equal to release
1.0's is marked so, and where one differs, release 1.0's follows in brackets.

==============================================  ==================================================
figure                                          value
==============================================  ==================================================
setup, slow corner, func / shift                +0.090 ns (equal) / +2.644 ns (+2.645)
hold, every corner and mode                     +0.048 ns, fast (equal)
clk_core, clk_acq, clk_pix insertion (slow)     2.666, 1.917, 0.839 ns (equal)
clk_cfg insertion / skew (slow)                 2.348 ns / 0.135 ns (2.339 / 0.134)
regional gates against the trunk plan           equal to route 9's, ACQ 0.149 ns early
gated share, clk_core / clk_acq                 91.2% / 97.0% (equal)
static IR drop, VDD / VSS                       0.057% / 0.051% (equal)
power at the workload (typical)                 63.61 mW (63.60)
cells added / removed / moved                   156 / 46 / 0, goals 236 / 93 / 0
nets rerouted                                   424, goal 313 (missed, pending)
scan chains                                     8, chain 6 of 269 flops with the two new
                                                registers (267 before)
placed cells (fill left out)                    77,462 (77,350)
==============================================  ==================================================

Open items
~~~~~~~~~~

- Mutants: the patched draw is release 1.0's, with the same six survivors in
  modules that the patch leaves unchanged, 24 of 30 against 26. The pending
  row's reason starts with 'tool:', as release 1.0's does.
- nets_rerouted: 424 against the goal of 313 derived from the patch's
  synthesis. The derivation counted the ECO's own nets. The figure also counts
  the 46 nets that left with the dead cells and 111 nets that the detailed
  router moved while it routed the changed ones, seven clock nets among them,
  none of which moved a clock figure of the trunk plan. Two attempts held
  every other net's wiring as fixed wiring: the first stalled, since the new
  cells' pins lie under route 9's Metal2; the second moved those cells in
  rounds and routed clean, but would give 337, and is not yet taken into make
  or signed off (runs/eco_01.rst, Holding the frozen wiring).

Views
~~~~~

Committed in views/eco/ and compared with build/eco/flow/views by the
configuration's rebuilt item. The LEF equals release 1.0's.

==============================  ============  ================================================================
file                            bytes         SHA-256
==============================  ============  ================================================================
tipton_rdd.lef                  213,224       f76047ca9cb0e3a2529f9b9a789fd81f5018da8e1e1f20a9ffaedfc76f101a26
tipton_rdd_slow.lib             308,803       84f7c0ce1a65b5d7346086fce637dc35d1c9c5706f4037394e59de55ba01f6cd
tipton_rdd_typ.lib              308,802       1b142a1e148d7051eb9c2604365777e73322e5755765c4150a93b4cb378ce465
tipton_rdd_fast.lib             308,807       8f35f353e8579bf3ad8113cfc9838e56907685725aecc8643bc6d7e111c4b122
tipton_rdd_func_slow.sdc        89,901        8b7768b5aa17c16042fa8cca8e36f72904864eede889a224507663abb8dd48be
tipton_rdd_func_typ.sdc         89,843        686d600dd15866cbb5b8236e56cfd67bea5e8374920d9f240b8825e24458d81e
tipton_rdd_func_fast.sdc        89,844        66f2b68e62381516db505fe746a6d743dd358e068cd7f19d61e80346fa9e912a
tipton_rdd_shift_slow.sdc       92,575        62e1befda8caf75ce6d1ea1f037167e3f719c0ae3fe25fd38c605feb86b4ae11
tipton_rdd_shift_typ.sdc        92,512        f92281e657a24fc13ae3a7130fb57fdee2b8df31af1db0900a699e8921dc222a
tipton_rdd_shift_fast.sdc       92,513        80109ce045072aceb4156d76c8c153ff98099c825bdc2186b7a63c7afa6d8366
==============================  ============  ================================================================

Built, not committed, from the build that Sign-off 8 judged
(``make eco-release-files``). The GDS and SPEF files carry their build time.

====================  ============  ================================================================
file                  bytes         SHA-256
====================  ============  ================================================================
final.gds             97,888,582    457e26e596d4349b3f6f2ee62ff7ac771390b3dbb9cb86674c9da0dedd562127
final.v               9,962,673     99ecabd50c0378bd1dd7063b44ccd6f38c3ae862d67b89fe6822006d62acb7f5
final_logical.v       9,957,491     7d7fd00e383a336c9042b4bdb4528195e1bf53402b1de3ac0731c7cef906e06c
final_physical.v      20,681,585    333ac85a49899a893e7e000b86d835f3c91589de7bb89f33aa54ff44ad4d3123
final_slow.spef       87,003,886    b96b52996c86c5a683803ff88778d7c2a48f14939a2d690430fe00169d8b8d70
final_typ.spef        87,022,197    76353d0208af7aba37ad30e378b49052f43e8218277162b4b0da4422e80ad71b
final_fast.spef       87,056,072    f3b66d7169fed9ab26db2c927933cfca9ba70899fb721ef442dcf518177aa41a
====================  ============  ================================================================

Rebuilding each release
~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` from a clean checkout of release 1.2's commit rebuilds route 9
(release 1.0), then ECO 1 (release 1.1) from route 9's database and ECO 2
(release 1.2) from ECO 1's, and runs the three configurations side by side,
each followed by the project's checks on its layout. ``make views`` and
``signoff run signoff/tipton_rdd.toml`` give release 1.0 alone;
``make eco-views`` and ``signoff run signoff/tipton_rdd_eco.toml`` give
release 1.1, and ``make eco2-views`` and
``signoff run signoff/tipton_rdd_eco2.toml`` release 1.2. Release 1.1's commit,
802ad5b, rebuilds the first two without ECO 2, and release 1.0's, 628a224,
route 9 alone.

Release 1.0
-----------

Release 1.0 is commit 628a224, with the layout of route 9. It is **not signed
off**: the sign-off command's whole run says SIGNOFF OPEN and its release run
SIGNOFF FAIL, both on one open item, the mutants check (24 of 30 mutants caught
against a bar of 26). Every other check of the command passes. The project's
checks passed: those that ``make signoff`` runs on the final layout in clean
build 2 (runs/clean_02.rst; none of them reads the bench), and those of CI on
628a224 (21 of 21). Later commits change only these notes, the README, the
integration notes and runs/.

Release 1.0 commits and verdicts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==========================  ===================================================================
item                        value
==========================  ===================================================================
release commit              628a224
RTL                         frozen at ba4365e, unchanged since
flow and constraints        333669a (ECO stage with detour repeaters), unchanged since
committed views             3ed5e51 (LEF with antenna figures, Liberty and SDC in views/),
                            unchanged since
bench                       628a224 (idle values of rd_rsp_ready and scan_out checked in
                            every cycle, from 068be39)
layout                      route 9 (runs/route_9_clock_detours.rst), 8 threads
whole sign-off run          Sign-off 7: SIGNOFF OPEN, 30 checks passed, mutants open
                            (runs/signoff_03.rst)
release run                 SIGNOFF FAIL, 30 checks passed, mutants failed (runs/release_03.rst;
                            the same at 3ed5e51 and cc16169, runs/release_02.rst, release_01.rst)
==========================  ===================================================================

Figures
~~~~~~~

From Sign-off 6 and the project's checks on route 9; the sign-off figures
among them are equal in Sign-off 7 at 628a224 (runs/signoff_03.rst). The
README gives every target with its limit and run.

==============================================  ==================================================
figure                                          value
==============================================  ==================================================
setup, slow corner, func / shift                +0.090 ns / +2.645 ns
hold, every corner and mode                     +0.048 ns (fast)
slew, capacitance, fanout                       no pin over its limit at any corner or mode
clock-pin slew, typical                         95.2 ps, 0 of 9,562 pins over 150 ps
clk_core insertion / skew (slow)                2.666 ns / 0.527 ns
clk_acq, clk_cfg, clk_pix insertion (slow)      1.917, 2.339, 0.839 ns
clk_core to clk_cfg at the crossing flops       0.234 ns
regional gates against the trunk plan           within 0.149 ns (ACQ, 0.15 allowed)
gated share, clk_core / clk_acq                 91.2% / 97.0%
static IR drop, VDD / VSS                       0.057% / 0.051%
power at the workload (typical)                 63.6 mW
DC electromigration                             0.126 of the limit
antennas                                        sign-off's item passes; stricter kit deck: no marker
DRC, LVS                                        no marker; 13 of 13 LVS items
placed cells (fill left out)                    77,350
die                                             2,782.08 x 1,391.04 um
==============================================  ==================================================

Open item
~~~~~~~~~

- Mutants: 24 of 30 caught against a bar of 26 (control 16 of 20, passing),
  the figure of every run on the frozen RTL. The six survivors (11, 22,
  24, 27, 29, 30) change no output port in any cycle, valid or not, in any
  bench run from three starts (``make probe-survivors``); three break stated
  reset rules that ``make check-reset-rules`` holds, and the other three are
  argued unobservable in tests/cases. The command leaves each survivor
  undecided: its proof runs under a 20 s CPU limit, which ``patience`` did not
  raise (runs/mutants_01.rst), so the pending row's reason starts with
  'tool:'. The design and the layout may not change to remove a mutant, and
  the release bars allow nothing open, so the release run fails.

Weaknesses
~~~~~~~~~~

- clk_core insertion is 2.666 ns against 2.7 ns, 34 ps of margin, and the ACQ
  gate arrives 0.149 ns before its plan against a tolerance of 0.15 ns, 1 ps
  of margin. Both are met on route 9, and a change to the routing of clk_core
  or clk_acq can move either past its limit.
- ``cfg_irq`` is checked by the bench at nine places, not in every cycle.
- The README lists the other weaknesses, and the integration notes (Known
  limitations) the limits that a chip must respect.

Views
~~~~~

Committed in views/ (from 3ed5e51) and compared with the built ones by the
sign-off command's rebuilt item (10 of 10 in the release run):

==============================  ==========  ================================================================
file                            bytes       SHA-256
==============================  ==========  ================================================================
tipton_rdd.lef                  213,224     f76047ca9cb0e3a2529f9b9a789fd81f5018da8e1e1f20a9ffaedfc76f101a26
tipton_rdd_slow.lib             308,803     7d21e0bd32fdef9dc4aa8fd67bee61fb0afd5c3a8282216f904a8751e2ee7c1d
tipton_rdd_typ.lib              308,803     7e2cf77b3f1c374898c06faad3e88053238054b6baac348a025c42ec26af80db
tipton_rdd_fast.lib             308,807     4786a217fd73f68411180a37657a060a1bc34b8bb914c7d35a582de0bb3be71a
tipton_rdd_func_slow.sdc        89,901      8c9339daa09ec4bd424ec9284ae5e68713999dc65bbd60ae88970dd03bfee6cb
tipton_rdd_func_typ.sdc         89,843      2051b179e133fd5cbb7517a3ac3aa6846f754d44ab03ae4efd2e527c9bdfd1c0
tipton_rdd_func_fast.sdc        89,844      f071c074d41144118ef82181b8bbf89e52d2ab16754c6f8451e01660f815d9d7
tipton_rdd_shift_slow.sdc       92,575      99e1f6fcf81300a8483688121118e27affae976425d5f24feb14c8490fad675e
tipton_rdd_shift_typ.sdc        92,512      dcee4d1183cd1d65de45e33e1d9ff69594e7c53a4268e3fec4dd7a7391585684
tipton_rdd_shift_fast.sdc       92,513      419baa0a25aeb47855602a40bcdac38c8a251932ffc0b4ab3d9bab243ad77684
==============================  ==========  ================================================================

The GDS, netlists and SPEF are built, not committed. These are the sizes and
SHA-256 sums of the build of route 9 that the release run judged, as
``make release-files`` prints them. The GDS stream and the SPEF files carry
their build time, so another build gives other sums for them; clean build 2
gave the same netlists, and SPEF files that differ only in their ``*DATE``
line.

====================  ============  ================================================================
file                  bytes         SHA-256
====================  ============  ================================================================
final.gds             97,711,262    093231bddd937d05bda9eee821d1154aceeda88fdc75a8cfc64bc0d9047284b7
final.v               9,949,967     bf22f744bdaff14db6e37bc19e065a0820dde2fcb701d13ea4afd20376792aa2
final_logical.v       9,944,879     aa088e2e60c9e67580b5865d7679dbed53eafc5dfff3390eb7615b1aedaa0701
final_physical.v      20,666,971    224a98b5ea45efb37cee59e17064dbaeed7c10ad690c7e4b2716ff5d69f028f3
final_slow.spef       86,822,927    460a8cb9345b1b4112c1734b6c4807c7ded7fd944f1d758b193773997a98054d
final_typ.spef        86,841,360    949da283c5e040b9108573cb15e06661f760f0d6b22d5adf2f090ea7b8d451d4
final_fast.spef       86,875,122    607b83f677aba8d97fb3c34c1e1b8812a3433ab8bae08b43a89a82cb9c13c32a
====================  ============  ================================================================

Rebuilding
~~~~~~~~~~

``make signoff`` from a clean checkout rebuilds every view and runs the
sign-off command and the project's checks. From a clean checkout of 3ed5e51,
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` took 149 minutes and rebuilt
route 9 exactly: the same netlists and views, the same verdict and the same
recorded figures (runs/clean_02.rst; 178 minutes from 08041a2 beside other
runs, runs/clean_01.rst). No file that the flow reads has changed since
3ed5e51. On that build, ``signoff run signoff/tipton_rdd.toml --release``
repeats the release run, and ``make probe-survivors`` after ``make mutants``
repeats the survivor probe.
