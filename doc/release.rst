tipton-rdd release 1.0 candidate
================================

Release 1.0 is not made. The candidate below has had a whole sign-off run and
a release run, and the release run allows nothing open, while the mutants
check is open. These notes give what a release would hand over and what
stands in its way.

Candidate
---------

==========================  ===================================================================
item                        value
==========================  ===================================================================
RTL                         frozen at ba4365e
flow                        333669a (ECO stage with detour repeaters)
committed views             3ed5e51 (LEF with antenna figures, Liberty and SDC in views/)
layout                      route 9 (runs/route_9_clock_detours.rst), 8 threads
whole sign-off run          Sign-off 6: SIGNOFF OPEN, 29 checks passed, mutants open
release run                 SIGNOFF FAIL at 3ed5e51, 30 checks passed, mutants failed
                            (runs/release_02.rst; the same at cc16169, runs/release_01.rst)
==========================  ===================================================================

Figures
-------

From Sign-off 6 and the project's checks on route 9; the README gives every
target with its limit.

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

Open items
----------

- Mutants: 24 of 30 caught against a bar of 26 (signoff/pending gives each
  survivor's argument). The release bars allow no open item.

Departures and limitations are listed in the README and in the integration
notes (Known limitations).

Built views
-----------

The LEF, Liberty and SDC views are committed in views/ and compared with the
built ones by sign-off's rebuilt item. The GDS, netlists and SPEF are built,
not committed; ``make release-files`` printed these sizes and SHA-256 sums for
the build of route 9 that the release runs judged. The GDS stream and the SPEF
files carry their build time, so another build gives other sums for them;
clean build 2 gave the same netlists and SPEF files that differ only in their
``*DATE`` line.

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
----------

``make signoff`` from a clean checkout rebuilds every view and runs the
sign-off command and the project's checks. From a clean checkout of 3ed5e51,
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` took 149 minutes and rebuilt
route 9 exactly: the same netlists and views, the same verdict and the same
recorded figures (runs/clean_02.rst; 178 minutes from 08041a2 beside other
runs, runs/clean_01.rst).
