tipton-rdd interface
====================

This is the reference for what is seen at the block's ports and registers. The
function behind them is given in the specification, which also defines the
number formats, the readout rules and the reset effects used here.

Every input is captured in a port register and every output comes from a flop.
An incoming ready (``rd_req_ready``, ``col_ready``, ``cfg_bready``,
``cfg_rready``) goes straight into the advance logic of its output register, so
every valid/ready port can move one transfer a cycle. A transfer takes place at
a rising edge of the port's clock at which valid and ready are both high. Once
the block raises a valid it holds it, with its data unchanged, until the
transfer, and it expects the same of the hub and of the AXI4-Lite manager.

Ports
-----

An input budget is the external delay after the clock edge and an output budget
is the time that the outside needs before the next edge, both counted from the
mean clock arrival at the block's port registers. Every port is driven by a
``sg13g2_buf_4`` and loaded with 20 fF in the constraints.

.. list-table::
   :header-rows: 1
   :widths: 18 7 6 10 14 45

   * - Port
     - Width
     - Dir
     - Clock
     - Budget
     - Meaning
   * - ``clk_acq``
     - 1
     - in
     -
     -
     - acquisition clock, 125 MHz, asynchronous to the others
   * - ``acq_valid``
     - 1
     - in
     - clk_acq
     - in 3.2 ns
     - a word is on ``acq_data``
   * - ``acq_channel``
     - 2
     - in
     - clk_acq
     - in 3.2 ns
     - channel of the word
   * - ``acq_data``
     - 128
     - in
     - clk_acq
     - in 3.2 ns
     - sixteen samples, lane i in bits [8i+7:8i], lane 0 earliest
   * - ``rd_req_valid``
     - 1
     - out
     - clk_core
     - out 3.4 ns
     - a raw read request is presented
   * - ``rd_req_ready``
     - 1
     - in
     - clk_core
     - in 3.4 ns
     - the hub takes the request
   * - ``rd_req_addr``
     - 28
     - out
     - clk_core
     - out 3.4 ns
     - hub word address, RAW_BASE + (channel << 20) + word
   * - ``rd_req_tag``
     - 6
     - out
     - clk_core
     - out 3.4 ns
     - tag of the request, issued in order 0 to 63 and round again
   * - ``rd_rsp_valid``
     - 1
     - in
     - clk_core
     - in 3.4 ns
     - a response is presented
   * - ``rd_rsp_ready``
     - 1
     - out
     - clk_core
     - out 3.4 ns
     - the block takes the response
   * - ``rd_rsp_tag``
     - 6
     - in
     - clk_core
     - in 3.4 ns
     - tag of an outstanding request
   * - ``rd_rsp_data``
     - 128
     - in
     - clk_core
     - in 3.4 ns
     - the word read, in the layout of ``acq_data``
   * - ``clk_core``
     - 1
     - in
     -
     -
     - main clock, 117.5 MHz, from the hub
   * - ``col_valid``
     - 1
     - out
     - clk_pix
     - out 5.4 ns
     - a column record is presented
   * - ``col_ready``
     - 1
     - in
     - clk_pix
     - in 5.4 ns
     - the renderer takes the record
   * - ``col_data``
     - 37
     - out
     - clk_pix
     - out 5.4 ns
     - column record, see `Column record`_
   * - ``clk_pix``
     - 1
     - in
     -
     -
     - renderer clock, 74.25 MHz, asynchronous to the others
   * - ``clk_cfg``
     - 1
     - in
     -
     -
     - register clock, 58.75 MHz, clk_core divided by 2 with rising edges aligned
   * - ``cfg_awvalid``, ``cfg_awready``
     - 1, 1
     - in, out
     - clk_cfg
     - 8.5 ns
     - write address handshake
   * - ``cfg_awaddr``
     - 8
     - in
     - clk_cfg
     - in 8.5 ns
     - byte address of the write, bits 1:0 ignored
   * - ``cfg_wvalid``, ``cfg_wready``
     - 1, 1
     - in, out
     - clk_cfg
     - 8.5 ns
     - write data handshake
   * - ``cfg_wdata``
     - 32
     - in
     - clk_cfg
     - in 8.5 ns
     - write data
   * - ``cfg_wstrb``
     - 4
     - in
     - clk_cfg
     - in 8.5 ns
     - byte strobes, bit j enables bits [8j+7:8j]
   * - ``cfg_bvalid``, ``cfg_bready``
     - 1, 1
     - out, in
     - clk_cfg
     - 8.5 ns
     - write response handshake
   * - ``cfg_bresp``
     - 2
     - out
     - clk_cfg
     - out 8.5 ns
     - always OKAY (0)
   * - ``cfg_arvalid``, ``cfg_arready``
     - 1, 1
     - in, out
     - clk_cfg
     - 8.5 ns
     - read address handshake
   * - ``cfg_araddr``
     - 8
     - in
     - clk_cfg
     - in 8.5 ns
     - byte address of the read, bits 1:0 ignored
   * - ``cfg_rvalid``, ``cfg_rready``
     - 1, 1
     - out, in
     - clk_cfg
     - 8.5 ns
     - read data handshake
   * - ``cfg_rdata``
     - 32
     - out
     - clk_cfg
     - out 8.5 ns
     - read data
   * - ``cfg_rresp``
     - 2
     - out
     - clk_cfg
     - out 8.5 ns
     - always OKAY (0)
   * - ``cfg_irq``
     - 1
     - out
     - clk_cfg
     - out 8.5 ns
     - interrupt, high while OR(EVENTS & IRQ_ENABLE), from a flop
   * - ``rst_core_n``, ``rst_cfg_n``, ``rst_acq_n``, ``rst_pix_n``
     - 1 each
     - in
     - none
     - max delay 8 ns
     - resets of the four domains, active low, taken on an edge of each clock
       that they clear
   * - ``scan_en``
     - 1
     - in
     - shift
     - case analysis
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - 1
     - in
     - shift
     - case analysis
     - test mode, opens every regional clock gate, 0 in functional mode
   * - ``scan_in``
     - 8
     - in
     - shift
     - in 8 ns
     - scan chain inputs (chains 0 to 3 clk_core, 4 and 5 clk_acq, 6 clk_cfg, 7 clk_pix)
   * - ``scan_out``
     - 8
     - out
     - shift
     - out 8 ns
     - scan chain outputs, low in functional mode

Acquisition tap
~~~~~~~~~~~~~~~

The tap has no ready. A word is taken at every clk_acq edge at which
``acq_valid`` is high, while acquisition runs, that is from the edge at which
clk_acq takes a start until the edge at which it takes the stop. Words outside
that window and words presented while clk_acq or clk_core is in reset are
ignored. The front end must hold ``acq_valid`` low from the write that starts
acquisition until STATUS.RUNNING reads 1. A channel's words past 2^20 are not
counted and reach no pyramid entry, but they still form roll entries.

Read request and read data
~~~~~~~~~~~~~~~~~~~~~~~~~~

The block presents one request at a time on ``rd_req_*`` and holds it until
``rd_req_ready`` is high. At most 64 requests are outstanding. A tag is issued
again only after the response with that tag has been accepted. The hub may
return responses in any order and may hold ``rd_rsp_valid`` low for any time.
Every response must carry the tag of an outstanding request. The block's
behaviour after a response with any other tag is not specified.
``rd_rsp_ready`` is low only while the clk_core logic is in reset or the block
can't store the word, and it is high while idle. Both ports are idle while no
readout is active.

Column output
~~~~~~~~~~~~~

Records leave in the order in which they were written to the output FIFO, at most
one a clk_pix cycle. A readout writes its records in column order. In roll mode
each channel's roll entries come in column order, and channels interleave in the
order in which their columns complete.

Column record
~~~~~~~~~~~~~

========  ==========  ===============================================
Bits      Field       Meaning
========  ==========  ===============================================
36:35     channel     channel of the readout or roll entry
34:24     column      column index c, or roll column modulo 2,048
23:16     mean        (S * R(n)) >> 32, or the roll mean
15:8      max         largest sample of the column
7:0       min         smallest sample of the column
========  ==========  ===============================================

AXI4-Lite port
~~~~~~~~~~~~~~

The port follows AXI4-Lite with an 8-bit byte address and 32-bit data, without
the protection signals. Address bits 1:0 are ignored. Byte strobes are honoured
on every register, so a byte whose strobe is low keeps its value and a write with
no strobe set changes nothing, except that a write to ROLL_OVERRUNS clears it.
Unmapped addresses read 0 and ignore writes, and every response is OKAY.

A write is performed once both its address and its data have been accepted, in
either order or in the same cycle, and its response follows. It is performed at
the clk_cfg edge after the later of the two acceptances, or, while an earlier
response still waits for ``cfg_bready``, at the edge at which that response is
taken. The register takes its new value at that edge, and ``cfg_bvalid`` is
high after it with this write's response. Reads and writes
are answered in the order in which they were accepted within each channel. When
the readies rise is not specified, and a manager must not depend on it.

``cfg_irq`` is registered. It rises or falls one clk_cfg cycle after the EVENTS
or IRQ_ENABLE bit that changes it.

Registers
---------

=======  ==================  ======  ==========  ====================================
Offset   Name                Access  Reset       Reset by
=======  ==================  ======  ==========  ====================================
0x00     CTRL                RW      0           rst_cfg_n; RUN also by rst_core_n,
                                                 rst_acq_n
0x04     STATUS              RO      0           follows the state it reports
0x08     EVENTS              RW1C    0           rst_cfg_n
0x0C     IRQ_ENABLE          RW      0           rst_cfg_n
0x10     ROLL_WIDTH          RW      2           rst_cfg_n
0x14     RAW_BASE            RW      0           rst_cfg_n
0x18     CMD_CHANNEL         RW      0           rst_cfg_n
0x1C     CMD_COLUMNS         RW      0           rst_cfg_n
0x20     CMD_START_FRAC      RW      0           rst_cfg_n
0x24     CMD_START_INT       RW      0           rst_cfg_n
0x28     CMD_STEP_FRAC       RW      0           rst_cfg_n
0x2C     CMD_STEP_INT        RW      1           rst_cfg_n
0x30     CMD_GO              WO      reads 0
0x34     READOUT_STATUS      RO      0           rst_core_n
0x38     ROLL_OVERRUNS       RO      0           rst_cfg_n, rst_core_n, a write to
                                                 ROLL_OVERRUNS
0x40+4c  WORD_COUNT_c        RO      0           rst_core_n, rst_acq_n, a start
0x50+4c  BLOCK_COUNT_c       RO      0           rst_core_n, rst_acq_n, a start
0x60     ID                  RO      0x52440014  (constant)
=======  ==================  ======  ==========  ====================================

Reserved bits read 0 and ignore writes. The ID value is given for release 1.1 and
the default ``BOUNDARIES_PER_WORD`` of 4, which its bits 3:0 report. Release 1.0
reads 0x52440004.

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Register
     - Bits
     - Field
   * - CTRL
     - 0
     - RUN. A write that sets it from 0 to 1 starts acquisition, and one that
       clears it stops acquisition. Either aborts an active readout. A reset of
       clk_core or clk_acq clears it, and while such a reset is in effect as
       seen in clk_cfg, a write that sets it has no effect. This lasts at most
       until the fifth clk_cfg edge after the reset port rises, and a write
       performed from the sixth edge on starts acquisition.
   * - CTRL
     - 1
     - ROLL. Roll mode. Setting it from 0 to 1 aborts an active readout.
   * - STATUS
     - 0
     - RUNNING. CTRL.RUN is 1 and clk_acq has taken the start. It falls with
       the write that clears RUN.
   * - STATUS
     - 1
     - STARTING. From the start write until RUNNING.
   * - STATUS
     - 2
     - READOUT_ACTIVE. A readout is active or ending.
   * - STATUS
     - 3
     - ROLL_ACTIVE. ROLL and RUNNING.
   * - STATUS
     - 7:4
     - RECORD_FULL, one bit a channel (bit 4 for channel 0). The channel's word
       count is 2^20.
   * - EVENTS
     - 0
     - READOUT_DONE. A readout has ended, normally or by abort. It is set
       within four clk_cfg cycles after READOUT_STATUS.ACTIVE falls.
   * - EVENTS
     - 1
     - CMD_REFUSED. A GO was refused.
   * - EVENTS
     - 2
     - ROLL_OVERRUN. A roll entry was dropped for want of room.
   * - EVENTS
     - 3
     - RESET_ENDED. A reset of clk_core or clk_acq cleared CTRL.RUN.
   * - EVENTS
     - 4
     - INDEX_ERROR. An entry's index did not match the writer's count, and the
       entry was not written.
   * - EVENTS
     - 5
     - RECORD_FULL. A channel's word count reached 2^20.
   * - EVENTS
     - 6
     - WIDTH_IGNORED, from release 1.1. A ROLL_WIDTH write was ignored because
       CTRL.RUN was 1. Release 1.0 reads 0 here.
   * - IRQ_ENABLE
     - 6:0
     - Enable of each EVENTS bit onto ``cfg_irq``. Bit 6 is implemented from
       release 1.1, and release 1.0 reads it as 0.
   * - ROLL_WIDTH
     - 15:0
     - Roll column width W in words. A write that would store 0 or 1 stores 2.
       A write performed while CTRL.RUN is 1 is ignored and sets
       EVENTS.WIDTH_IGNORED, because clk_acq takes the value at a start without
       a synchronizer.
   * - RAW_BASE
     - 27:22
     - Base of the raw record in the hub. Bits 21:0 read 0.
   * - CMD_CHANNEL
     - 1:0
     - Channel of the next command.
   * - CMD_COLUMNS
     - 11:0
     - Columns of the next command, 1 to 2,048.
   * - CMD_START_FRAC, CMD_START_INT
     - 15:0, 31:0
     - Window start, 32.16. The integer part must be below 2^24.
   * - CMD_STEP_FRAC, CMD_STEP_INT
     - 15:0, 31:0
     - Step, 32.16. The integer part must be 1 to 2^24 - 1.
   * - CMD_GO
     - 0
     - GO. Issues the command held in the command registers.
   * - CMD_GO
     - 1
     - ABORT. Aborts an active readout. It has no effect on an idle block.
   * - READOUT_STATUS
     - 11:0
     - COLUMNS. Records written to the output FIFO by the active readout so
       far, or by the last one.
   * - READOUT_STATUS
     - 16
     - ACTIVE. A readout is active or ending.
   * - READOUT_STATUS
     - 17
     - ABORTED. The last readout ended by an abort. Set when it ends, and
       cleared when a GO is accepted.
   * - READOUT_STATUS
     - 18
     - REFUSED. The last GO was refused. An accepted GO clears it.
   * - ROLL_OVERRUNS
     - 15:0
     - Roll entries dropped for want of room, saturating at 65,535. A drop is
       counted one clk_core cycle after it. A write to ROLL_OVERRUNS clears it,
       whatever its data and strobes.
   * - WORD_COUNT_c
     - 20:0
     - Published words of channel c, 0 to 2^20.
   * - BLOCK_COUNT_c
     - 10:0
     - Published fine blocks of channel c, 0 to 1,024.
   * - BLOCK_COUNT_c
     - 22:16
     - Published level-1 blocks, 0 to 64.
   * - BLOCK_COUNT_c
     - 26:24
     - Published level-2 blocks, 0 to 4.
   * - ID
     - 31:16
     - 0x5244.
   * - ID
     - 7:4
     - Revision. 1 from release 1.1, 0 in release 1.0.
   * - ID
     - 3:0
     - ``BOUNDARIES_PER_WORD``.

Response times
~~~~~~~~~~~~~~

A GO is accepted or refused within 8 clk_cfg cycles of the clk_cfg edge at which
its write is performed, and READOUT_STATUS and EVENTS show the outcome by then.
The snapshot of the published counts is taken one clk_core cycle after
acceptance, so a bench that checks a readout of a record still being acquired
must allow any snapshot taken in that window. A word is in WORD_COUNT, and in
any snapshot taken later, within four clk_acq cycles and five clk_core cycles
after the clk_acq edge that takes it. STATUS.RUNNING is set within 100 clk_cfg
cycles of the start write.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - pyramid write and pyramid read of one macro in one cycle
     - The write wins and the read waits. Only the time of the item changes.
   * - a block's last write and a command's snapshot
     - A block is counted only after its last write has been performed, so a
       snapshot never claims a block whose write is pending. A block published
       within a cycle of acceptance may or may not be in the snapshot (order
       free). If it is not, its samples are read through finer blocks or raw.
   * - a readout and later pyramid writes
     - Blocks published after the snapshot are not used, and the blocks that
       the snapshot covers are never rewritten while acquisition runs.
   * - two commands
     - A GO while a readout is active or ending is refused with CMD_REFUSED and
       READOUT_STATUS.REFUSED. The active readout continues.
   * - GO and ABORT in one write
     - ABORT acts first. If a readout was active it is aborted, and the GO is
       refused because that readout is still ending. If the block was idle, the
       GO is handled as on its own.
   * - command and rst_cfg_n
     - No write is accepted while rst_cfg_n is in effect. An active readout is
       aborted. Whether its end sets READOUT_DONE depends on whether it ends
       after the reset is released (order free). READOUT_STATUS shows ACTIVE 0
       and ABORTED 1 in either case.
   * - command and rst_core_n
     - A GO written before or while clk_core is in reset is dropped, whatever
       the number of earlier GO writes. An active readout ends as clk_core
       enters reset, with READOUT_STATUS at 0. READOUT_DONE and CMD_REFUSED
       may be set around the reset (order free), and RESET_ENDED is set if
       CTRL.RUN was 1.
   * - column port and rst_core_n
     - clk_pix takes the reset at the first or second clk_pix edge after
       rst_core_n falls. The record that the column port register offers after
       that edge stays offered and may be taken intact. No further record
       follows until clk_core leaves reset.
   * - command and rst_acq_n or rst_pix_n
     - A GO is refused while either reset is in effect as seen in clk_core. An
       active readout is aborted.
   * - command and a start
     - The start aborts an active readout. A GO while STARTING is refused.
   * - command registers written after a GO
     - A readout uses the command registers and RAW_BASE as they stand after
       its GO write. Later writes apply to the next GO.
   * - roll and zoom
     - A GO while CTRL.ROLL is 1 is refused. Setting ROLL aborts an active
       readout. Records written before the abort leave ahead of any roll entry.
       While the aborted readout ends, its remaining records are discarded and
       roll entries may enter the output FIFO.
   * - roll entry and a change of CTRL.ROLL or CTRL.RUN
     - An entry whose column's last word is taken between 30 clk_core cycles
       before and 8 clk_acq cycles after a write that changes CTRL.ROLL or
       CTRL.RUN may be delivered or dropped (order free). Earlier and later
       entries follow the mode.
   * - RUN and ROLL written together
     - One change. A readout is aborted once. A start with ROLL set enters roll
       mode at RUNNING. Clearing RUN and setting ROLL stops acquisition, and no
       roll entry follows.
   * - stop while STARTING
     - Acquisition stops. RUNNING may rise briefly before it falls (order free),
       and STARTING falls.
   * - ROLL_WIDTH written while STARTING or RUNNING
     - The write is ignored and the register keeps its value, because CTRL.RUN
       is 1. From release 1.1 the write sets EVENTS.WIDTH_IGNORED at the edge at
       which it is performed, and ``cfg_irq`` follows one edge later if
       IRQ_ENABLE bit 6 is set. Write the width while stopped.
   * - ROLL_WIDTH written while stopped
     - The width is taken and WIDTH_IGNORED is unchanged.
   * - ROLL_WIDTH written with no byte strobe set
     - The register keeps its value. From release 1.1 the write still sets
       WIDTH_IGNORED if CTRL.RUN is 1, because the rule looks only at RUN.
   * - ROLL_WIDTH written while rst_core_n or rst_acq_n clears RUN
     - CTRL.RUN falls one clk_cfg cycle after the reset is seen through the
       clk_cfg synchronizer. A write performed at or before the edge at which
       RUN falls is ignored and, from release 1.1, sets WIDTH_IGNORED. A write
       performed after it is taken without the bit, and so is every write while
       the reset lasts. Which side of that edge a write near the assertion
       falls on is order free.
   * - ROLL_WIDTH written in the first clk_cfg cycle after rst_cfg_n
     - The reset leaves CTRL.RUN at 0, so the write is taken once the port
       accepts it, and WIDTH_IGNORED stays 0.
   * - start while entries of the previous record are in the entry FIFO
     - They are not written. The pyramid and counts hold the new record only.
   * - response and rst_core_n
     - No response is accepted while clk_core is in reset. The hub is reset
       with rst_core_n, so no response to an earlier request arrives after it.
   * - response and rst_cfg_n, rst_acq_n or rst_pix_n
     - Responses are still accepted. The readout is aborted and ends once every
       outstanding tag has returned.
   * - response and an aborted readout
     - Every outstanding response is accepted. Its word is not used.
   * - AXI write address and write data
     - Either order, or the same cycle. The write is performed when both are
       held.
   * - write and read of the same register performed in one cycle
     - The read returns the old value.
   * - event set and cleared in one cycle
     - Set wins. The bit reads 1 after the write.
   * - overrun and a write to ROLL_OVERRUNS in one cycle
     - The overrun may or may not be counted after the clear (order free).
       ROLL_OVERRUN follows the set-wins rule.
   * - roll entry and output FIFO in reset (rst_pix_n)
     - The entry is dropped and counted as an overrun.
   * - acquisition word and rst_acq_n or rst_core_n
     - The word is ignored. The record ends, and CTRL.RUN is cleared with
       RESET_ENDED if it was 1.
   * - any port and its domain's reset
     - No transfer is accepted. ``rd_rsp_ready``, ``cfg_awready``,
       ``cfg_wready`` and ``cfg_arready`` are low, and ``rd_req_valid``,
       ``col_valid``, ``cfg_bvalid`` and ``cfg_rvalid`` are low. A domain
       enters reset at the first edge of its clock after its reset port falls
       (the second for clk_core), or one edge later when the fall comes within
       a flop's setup time of that edge, and a transfer at that edge or an
       earlier one is still performed. A domain leaves reset within five edges
       of its clock after its reset port rises, and its ports accept transfers
       from then.
