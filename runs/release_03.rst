Release run 3: release 1.0 on route 9
=====================================

``signoff run signoff/tipton_rdd.toml --release -j 6 --out
build/signoff/release5`` on route 9 (:doc:`route_9_clock_detours`) at
628a224, the release 1.0 commit, with the build of Sign-off 6 and the views
of 3ed5e51. Since release run 2 the bench (idle values of ``rd_rsp_ready``
and ``scan_out`` checked in every cycle, and the reset-count fix below) and
the pending row (now a 'tool:' row, :doc:`mutants_01`) have changed; rtl/,
constraints/, flow/ and views/ have not. Verdict: SIGNOFF FAIL, 30 checks
passed, mutants failed, as in release runs 1 and 2. It took 27 minutes, beside
the whole sign-off run of the same commit (:doc:`signoff_03`).

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      10 of 10 items passed, 1 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 59 s
   PASS  bench        17 of 17 items passed, 66 s
   PASS  structure    7 of 7 items passed, 67 s
   PASS  placement    3 of 3 items passed, 120 s
   PASS  antenna      1 of 1 items passed, 128 s
   PASS  crossings    12 of 12 items passed, 168 s
   PASS  equiv        6 of 6 items passed, 228 s
   PASS  grid         7 of 7 items passed, 242 s
   PASS  coverage     3 of 3 items passed, 305 s
   PASS  parasitics   3 of 3 items passed, 369 s
   PASS  electrical   19 of 19 items passed, 370 s
   PASS  slack        39 of 39 items passed, 374 s
   PASS  corners      12 of 12 items passed, 374 s
   PASS  routing      6 of 6 items passed, 703 s
   PASS  clocks       28 of 28 items passed, 708 s
   PASS  exceptions   3 of 3 items passed, 709 s
   PASS  constrained  19 of 19 items passed, 709 s
   PASS  sdc          25 of 25 items passed, 709 s
   PASS  power        6 of 6 items passed, 765 s
   PASS  drc          3 of 3 items passed, 1180 s
   PASS  macros       19 of 19 items passed, 1183 s
   PASS  lvs          13 of 13 items passed, 1191 s
   PASS  gatesim      22 of 22 items passed, 1248 s
   PASS  rtl          6 of 6 items passed, 1395 s
   PASS  ir           2 of 2 items passed, 1481 s
   FAIL  mutants      1 of 2 items passed, 1609 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=63.598 period_ns=8.5106 setup_slack_ns=0.089955 hold_slack_ns=0.047587 ...
   SIGNOFF FAIL tipton_rdd (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults

The release bars allow nothing open, so the pending row does not hold and the
mutants item fails: 24 of 30 caught against 26, control 16 of 20, the same
six survivors. The record check compared the committed runs/signoff.csv with
this run's figures (17 of 17), and power, setup and hold slack equal Sign-off
6's.

Two earlier attempts
--------------------

A release run and a whole run at 1151ba4 failed gatesim as well:

.. code-block:: text

   FAIL  gatesim      20 of 22 items passed, 1224 s
           fail synth/test=reset_min: fails from seed3: BENCH FAIL at 78608.5 ns: more than one column record delivered during rst_core_n, ...
           fail final/test=reset_min: fails from seed3: BENCH FAIL at 78608.5 ns: more than one column record delivered during rst_core_n, ...
   SIGNOFF FAIL tipton_rdd (not signed off): 29 passed; failed: mutants, gatesim; not applicable: frozen, levels, faults

The RTL failed the same way from the same start. A trace of the output stage
showed rst_core_n falling in the same time step as a clk_pix edge (78,595.0
ns): the port took a record at that edge and loaded the next, which it
delivered at the following edge, and the bench counted both as taken during
the reset. The bench of ac24544 passes from that start; the register reads
that 068be39 added after each reset and recovery had moved the reset onto the
edge. From 138ff10 the bench counts a fall in the same time step as after the
edge, 110 RTL runs (every bench test from ten starts) passed, and
``make check-bench-core-reset-fault`` shows the count failing a copy of the
RTL whose output FIFO ignores rst_core_n. The whole run at 1151ba4 was stopped
after its gatesim failure.

At 138ff10 the release run said SIGNOFF FAIL with 30 checks passed and
mutants failed, and the whole run SIGNOFF OPEN with 30 passed. CI on 138ff10
passed 21 steps and failed one, ``make check-reset-rules``:

.. code-block:: text

   reset rules: 5 clk_core resets, request walker fill loaded before 5, item walker fill before 5, r1_tail_valid before 0
   reset rules: FAIL, a flop was never loaded when rst_core_n fell

The same moved timing had left no core reset of test=resets at a cycle with
r1_tail_valid loaded, so the check could no longer show that flop's reset.
628a224 takes the idle marking from the READOUT_STATUS reads that the bench
already made, adds no access, and every bench run prints again what it printed
at ac24544 (compared line by line for all ten tests); the check reads
``r1_tail_valid before 1`` again, and ``make check-reset-rules-fault`` still
fails each of its three copies.
