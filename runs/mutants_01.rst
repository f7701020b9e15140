Mutant survivors: a run with patience, the idle values, and a port probe
========================================================================

The mutants check of the sign-off command caught 24 of 30 mutants of its draw
(draw of commit ba4365e) against a bar of 26, and 16 of 20 control mutants
against 14, in Sign-off 6 and in release runs 1 and 2. This record gives one
more attempt on the six survivors, in three parts, and the count before and
after. rtl/, constraints/ and flow/ did not change.

1. A mutants run with patience
------------------------------

The command replaces a mutant that its proof shows to change no output, and
keeps one whose proof is undecided as a survivor; ``patience = N`` at the top
level of the configuration is said to multiply every tool's time-out (the
command's help, sections function and overview). On a copy of ac24544 with
``patience = 6`` added at the top of ``signoff/tipton_rdd.toml`` (not
committed), ``signoff run signoff/tipton_rdd.toml --only mutants --out
<own folder>`` gave:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 219 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
           note: survivor 11 (all): rtl/rdd_reset_sync.sv:14: u_reset_core_acq.meta_q stuck at 1
           ... (22, 24, 27, 29, 30, and control survivors 93, 95, 102, 106)

Every proof command that the run wrote, the survivors' among them, reads
``prlimit --cpu=20 --core=0 yosys-abc -c '...'``, and every set-aside
analysis ``prlimit --cpu=29``: the same limits as in release run 2, which had
no patience. Each survivor's proof log is empty, and the log files' times show
each proof ending about 20 s after it started (proof30 started at 16:26:22 and
the proofs folder was last written at 16:26:42). Patience did not raise this
time-out, and the count did not change, so the setting was not kept.

+--------+-------------------------------------------------------------+------------------------------+-----------------------------+
| mutant | place and change                                            | proof command, verdict       | argued in                   |
+========+=============================================================+==============================+=============================+
| 11     | rtl/rdd_reset_sync.sv:14, u_reset_core_acq.meta_q stuck at  | dprove under --cpu=20,       | tests/cases/reset_rules.txt |
|        | 1                                                           | empty log: undecided         | (make check-reset-rules)    |
+--------+-------------------------------------------------------------+------------------------------+-----------------------------+
| 22     | rtl/rdd_column_walker.sv:376, u_request_walker.fill_q never | the same                     | tests/cases/reset_rules.txt |
|        | reset                                                       |                              | (make check-reset-rules)    |
+--------+-------------------------------------------------------------+------------------------------+-----------------------------+
| 24     | rtl/rdd_column_reducer.sv:69, bit 17 of                     | the same                     | tests/cases/short_sums.txt  |
|        | ``row[group] & row[group+2]`` stuck at 0 in small_rows      |                              |                             |
+--------+-------------------------------------------------------------+------------------------------+-----------------------------+
| 27     | rtl/rdd_acq_reducer.sv:145, roll_before_last_q[10] stuck at | the same                     | tests/cases/roll_overrun.txt|
|        | 0 in its SETUP load                                         |                              |                             |
+--------+-------------------------------------------------------------+------------------------------+-----------------------------+
| 29     | rtl/rdd_column_reducer.sv:229, r1_tail_valid never reset    | the same                     | tests/cases/reset_rules.txt |
|        |                                                             |                              | (make check-reset-rules)    |
+--------+-------------------------------------------------------------+------------------------------+-----------------------------+
| 30     | rtl/rdd_acq_reducer.sv:212, tree_sum_q never reset          | the same                     | tests/cases/resets.txt      |
+--------+-------------------------------------------------------------+------------------------------+-----------------------------+

2. Outputs while their valid is low
-----------------------------------

The command counts an output in every cycle, valid or not. The interface
reference states two values that outputs hold while idle, and the bench
checked neither in every cycle. From 068be39 it does:

- ``rd_rsp_ready`` is high while no readout is active (section Read request
  and read data). The hub checks it at every clk_core edge once the bench
  has read READOUT_STATUS.ACTIVE low with no GO or ABORT write queued after
  that read, no read outstanding and no reset since. The bench runs check it
  in 1,120 (registers) to 542,488 (level2) idle cycles each. At 068be39 the
  check added a register read after each reset and recovery, which moved the
  runs' timing; from 628a224 it uses the reads that the bench already made,
  and every bench run prints what it printed at ac24544 (runs/release_03.rst
  gives what the moved timing did).
- ``scan_out`` is low in functional mode (section Ports). The bench checks it
  at every clk_core edge from the first reset on.

``make check-bench-idle-fault`` builds two copies of the RTL, one with
``rd_rsp_ready`` held low while no readout runs and one with ``scan_out``
driven to 1, and the bench fails each in test=registers with its own message
(``rd_rsp_ready low while no readout is active``; ``scan_out reads 00000001
in functional mode``).

No other output's value while its valid is low is stated, and none was added.
``col_data``, ``rd_req_addr``, ``rd_req_tag``, ``cfg_rdata``, ``cfg_rresp``
and ``cfg_bresp`` hold what the design's registers last held; the interface
reference has a user read them only with their valid high, so stating them
would specify an incidental value. The AXI readies are stated to rise at no
given time. ``cfg_irq`` has no valid and its value is stated in every cycle (it follows
EVENTS and IRQ_ENABLE one clk_cfg cycle later); the bench checks it at six
places in test=registers (one of them over 20 cycles of a split write) and
three in the record-end run, not in every cycle, because the bench sees
EVENTS only through register reads. This is listed as a weakness; the probe
below shows that no survivor changes ``cfg_irq`` at all.

3. A port probe of the survivors
--------------------------------

``make probe-survivors`` (tests/survivors/probe.sh) takes the mutated design
that the last ``make mutants`` run left in its folder, builds the sign-off
bench with that run's own compile line and a trace of every output port bound
into the design, and runs all 11 bench runs from three starts
(``+verilator+rand+reset+0``, ``1`` and ``2``) with no mutant and with each
survivor. It is not a sign-off check. On the run of ``make mutants`` at
068be39 it printed, in 3 minutes with 6 jobs:

.. code-block:: text

   mutant 11: no output port differs at any of 7385946 port-clock edges over 33 runs
   mutant 22: no output port differs at any of 7385946 port-clock edges over 33 runs
   mutant 24: no output port differs at any of 7385946 port-clock edges over 33 runs
   mutant 27: no output port differs at any of 7385946 port-clock edges over 33 runs
   mutant 29: no output port differs at any of 7385946 port-clock edges over 33 runs
   mutant 30: no output port differs at any of 7385946 port-clock edges over 33 runs
   (the control survivors 93, 95, 102 and 106 the same)

So no survivor changes any output port in a cycle where that port's valid is
low, nor in any other cycle, in any bench run, and no idle-value check could
catch one. ``make probe-survivors-fault`` runs the probe on mutant 3, which
the bench catches, and the probe reports ``col_data`` differing in 10,419
cycles with ``col_valid`` high (and in 60,609 with it low, where the port holds
its last record).

Count before and after
----------------------

================================================  =============  ===========
run                                               mutants        control
================================================  =============  ===========
release run 2, 3ed5e51 (bench of ac24544)         24 of 30       16 of 20
``--only mutants`` with patience = 6, ac24544      24 of 30       16 of 20
``make mutants`` at 068be39 (idle-value checks)    24 of 30       16 of 20
release run 3, 628a224 (release 1.0)              24 of 30       16 of 20
================================================  =============  ===========

The ``make mutants`` run at 068be39 passed lock, design, bench (17 of 17,
29 s) and coverage (3 of 3), and its mutants item took 402 s. The pending row
keeps 24 of 30 as the best figure. Its reason starts with 'tool:', because the
survivors stay undecided under a 20 s proof limit that patience does not
raise; the probe, the reset-rule bench and the cases above stand in for the
proofs.

Tried again
-----------

At d6e1cb6 the attempt was repeated with the same signoff 1.6d: a copy of
signoff/tipton_rdd.toml with ``patience = 6`` at its top, run with
``--only mutants -j 6`` in its own output folder. It took 396 s and gave 24 of
30 again, with the same survivors. The 51 proof commands again ran under
``prlimit --cpu=20`` and the 12 set-aside analyses under ``prlimit --cpu=29``,
so the pending row stays a 'tool:' row.

At 39d06c2 it was tried once more with the same signoff 1.6d and
``patience = 20`` at the top of a copy of the configuration (not committed),
run with ``--only mutants -j 6`` in its own output folder. It took 414 s and
gave 24 of 30 again (1 other proved equivalent), with the same survivors.
The proof commands again ran under ``prlimit --cpu=20`` (51 of them) and the
set-aside analyses under ``prlimit --cpu=29`` (12), the same limits as with
no patience and with 6, and the survivors' proof logs were empty.

