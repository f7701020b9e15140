tipton-rdd specification
========================

tipton-rdd is the roll and zoom readout decimator of a four-channel
oscilloscope acquisition ASIC. It taps the acquisition stream, keeps a
min/max/mean pyramid of the record in eight SRAM macros, and reads out a window
of the record as one 37-bit record per display column. A readout combines
pyramid entries with raw words that it reads back from the chip's memory hub,
so a column of any width costs a few reads at its edges and one entry for its
middle. In roll mode the block sends one record per roll column straight from
the acquisition stream to the renderer instead.

The block is built in IHP SG13G2 as one flat level, ``tipton_rdd``, for
117.5 MHz on clk_core. Its planned size is about 63,000 instances at the
floorplan and about 75,000 routed. The requirements estimated about 31,000
instances as placed, and `Size`_ gives the cause of the difference. The ports
and registers are specified in the interface reference. Notes for the chip
team are kept in the integration notes.

Parameters
----------

=======================  =======  ======  ==================================================
Parameter                Default  Legal   Meaning
=======================  =======  ======  ==================================================
``BOUNDARIES_PER_WORD``  4        2 to 8  column ends resolved in one pass over a raw word (B)
``SCAN_CHAINS``          8        8       scan chains, fixed by the chain plan below
=======================  =======  ======  ==================================================

Settings of 2 and 3 are legal but miss the latency budget at a step of 1.0
(see `Pipeline and latency`_). The default of 4 is the smallest setting that
meets it, and it is kept although a larger setting would not cost latency.

Units and data flow
-------------------

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Unit
     - Module
     - Clock and region
   * - acquisition reducer
     - ``rdd_acq_reducer``
     - clk_acq. Control and the RUN and ROLL synchronizer ungated, datapath,
       roll divider and channel state behind ACQ
   * - entry crossing
     - ``rdd_async_fifo``, 8 x 81
     - write pointers ungated clk_acq, storage ACQ, read side ungated clk_core
   * - pyramid writer
     - ``rdd_pyramid_writer``
     - clk_core. Record state and flag synchronizers ungated, input register,
       accumulators, write requests and published counts behind PYRAMID
   * - pyramid bank
     - ``rdd_pyramid_bank`` with six ``rdd_sram_*`` wrappers
     - macro clocks, shared address and enable flops and read timing ungated,
       write data, lane masks and read capture flops behind PYRAMID
   * - readout control
     - ``rdd_readout_control``, two ``rdd_reciprocal``
     - command state ungated, snapshot, reciprocals and record count behind ZOOM
   * - zoom mapper
     - ``rdd_zoom_mapper`` with two ``rdd_column_walker``
     - walkers, tag counters, item queue and entry queue behind ZOOM, request
       port register and pyramid landing queue ungated
   * - reorder buffer
     - ``rdd_reorder_buffer`` with two ``rdd_sram_64x64``
     - response registers ungated, order state and read
       capture behind ZOOM, macros on the ungated trunk
   * - column reducer
     - ``rdd_column_reducer``
     - ZOOM
   * - output
     - ``rdd_output``, ``rdd_async_fifo`` 16 x 37
     - record stage valid bits, room flags and write pointers ungated, record
       data and storage OUTPUT, read side and column port clk_pix
   * - registers
     - ``rdd_regs``
     - clk_cfg
   * - clocking and resets
     - ``rdd_clock_control``, ``rdd_clock_gate``, ``rdd_sync``, ``rdd_reset_sync``
     - ungated

Acquisition words enter on clk_acq. The reducer forms each word's min, max and
sum, accumulates them per channel, and emits a fine pyramid entry every 1,024
words of a channel and, in roll mode, a roll entry every roll column. Both kinds
cross to clk_core in one word of the entry FIFO. The pyramid writer pops the FIFO
in every cycle, writes fine entries, merges them into levels 1 and 2, and
publishes per-channel block counts. Roll entries go from the writer side to the
output FIFO.

A readout command is taken from the registers. The zoom mapper walks its
columns twice over, once to issue raw reads and once to build the item stream
for the column reducer, splitting each column into pyramid blocks and raw words.
Raw words are read from the hub over the tagged port and put back in order by
the reorder buffer. Pyramid entries are read from the bank. The column reducer
closes columns, computes each mean by reciprocal multiply, and writes records to
the output FIFO, whose read side drives the column port on clk_pix.

Samples and words
-----------------

A word is 128 bits and holds 16 unsigned 8-bit samples of the channel on
``acq_channel``. Lane i is bits [8i+7:8i] and holds sample 16k+i of word k, so
lane 0 is the earliest sample. A word is transferred at a clk_acq edge where
``acq_valid`` is high. The tap has no ready.

Each channel numbers its own words from 0 at the start of acquisition. Word k of
channel c lies at hub word address ``{RAW_BASE[27:22], c[1:0], k[19:0]}``, that
is RAW_BASE + (c << 20) + k. A channel's record holds at most 2^20 words (2^24
samples). Its word count then saturates at 2^20, its pyramid stops, the
RECORD_FULL event is set, and roll entries continue.

Number formats
--------------

=================  ========  ==================================================================
Quantity           Format    Definition
=================  ========  ==================================================================
sample             u8        one lane of a word
fine sum S_f       u22       sum of the 16,384 samples of a fine block
fine mean          8.8, u16  mean16 = S_f >> 6
level-1 mean       8.4, u12  mean12 = (sum of its 16 fine mean16) >> 8
level-2 mean       8.4, u12  mean12 = (sum of its 256 fine mean16) >> 12
start, step        32.16     {integer 32 bits, fraction 16 bits}
position           36.16     pos_c = start + c * step, exact
column start       u36       s_c = floor(pos_c)
column width       u25       n = w_c = s_{c+1} - s_c, floor(step) or floor(step) + 1
column sum S       u32       raw samples, plus mean16 << 6 per fine entry, mean12 << 14 per
                             level-1 entry and mean12 << 18 per level-2 entry
reciprocal R(n)    u33       ceil(2^32 / n)
column mean        u8        (S * R(n)) >> 32
roll reciprocal    u28       Rr = ceil(2^32 / (16W)) = ceil(2^28 / W), W the roll width in words
roll mean          u8        (S * Rr) >> 32, S the sum of the roll column's 16W samples
=================  ========  ==================================================================

Every right shift truncates. A level-2 mean is formed from the fine means and
not from the level-1 means, so it carries one truncation only.

**Bound on the mean.** Each pyramid contribution is at most the true sum of its
samples, because mean16 << 6 = 64 floor(S_f / 64) <= S_f. A level-1
contribution is 2^14 floor(M / 2^8) <= 2^6 M, where M is the sum of its fine
means, and a level-2 contribution is bounded in the same way. So S is at most the true
sum of the column's n samples, and S <= 255n. The step is below 2^24, so
n <= 2^24 and S < 2^32. Write R(n) = 2^32/n + d with 0 <= d < 1. Then

    S R(n) / 2^32 = S/n + S d / 2^32.

The first term is at most 255 and the second is below S / 2^32 < 1, so the sum is
below 256 and the mean is at most 255. The second term is not negative, so the
mean is never below floor(S/n). It exceeds floor(S/n) by one at most, and only
where S d / 2^32 >= 1/n, which needs 255n / 2^32 > 1/n, that is n >= 4,105. For
columns of 4,104 samples or fewer the mean equals floor(S/n). The roll mean has
the same bound, with 16W in place of n.

Acquisition
-----------

The reducer registers every tap word in its port register and passes it
through a lane tree (16 lanes to 4, then 4 to 1) that forms the word's min, max
and 12-bit sum. The second tree stage also registers the sum's six base-4
digits as one-hot selects of Rr, 2Rr and 3Rr, with 3Rr prepared at the start.
One multiply stage then forms the word's roll product as a sum and a carry
vector, so that each roll column accumulates its product word by word. The
channel's state (word count, fine min, max and sum, roll count, column, min,
max and product) is updated in the next cycle, and two entry stages follow. The
closing stage holds a completed fine entry, a completed roll column or both,
and the entry register adds in the carries still held and forms the means.

The state of the next word's channel is selected a cycle ahead by one-hot
flops, so no channel multiplexer sits in the accumulation loop. The fine and
roll halves of each channel state have their own write flops, which also carry
the setup clears. Sums are kept in pieces, and the carry out of each piece is
held and added one word later, so the loop holds no long carry chain. The fine
sum is kept in pieces of 6, 6 and 10 bits. The roll product is kept in pieces
of 14, 13 and 13 bits with a held carry of two bits between pieces. The middle
carry of the roll product is resolved when the column closes, so the closing
stage holds one overflow bit for it.

The roll product is 40 bits wide and the roll mean is its bits 39:32. The sum
of the per-word products equals S Rr, so the result is exactly (S * Rr) >> 32.

An entry word of the entry FIFO has 81 bits.

=======  ==============  ==================================================
Bits     Field           Meaning
=======  ==============  ==================================================
80       pyramid valid   bits 78:37 hold a fine entry
79       roll valid      bits 36:0 hold a roll entry
78:69    index           fine entry index within the channel
68:61    min             fine entry min
60:53    max             fine entry max
52:37    mean16          fine entry mean, 8.8
36:0     roll record     column record of the roll entry, channel in 36:35
=======  ==============  ==================================================

The channel of a fine entry is taken from bits 36:35, which the reducer fills
for either kind. The entry FIFO (``rdd_async_fifo`` with ``DROP_WHEN_FULL`` at
1) stores the entry register into its open slot in every clk_acq cycle, valid
or not, and the slot register opens only while the FIFO has room. Room is judged
a cycle early from the synchronized read pointer, so the decision to drop lags
the read side by one more clk_acq cycle than the pointer synchronizer alone. A
word that finds the slot closed is dropped, and the unread head is never
overwritten. At the allowed rates the FIFO never fills (see `Roll mode`_), and
no test forces it. Words are counted and reduced only while the reducer is in its
RUN state (see `Modes`_).

Pyramid
-------

Levels
~~~~~~

=======  ==============  ===================  ================  ==========
Level    Block size      Blocks per channel   Mean              Published
=======  ==============  ===================  ================  ==========
raw      16 (one word)   2^20                 (samples)         u21 words
fine     2^14            1,024                mean16, 8.8       u11
level 1  2^18            64                   mean12, 8.4       u7
level 2  2^22            4                    mean12, 8.4       u3
=======  ==============  ===================  ================  ==========

Block i of a level covers samples [i * size, (i + 1) * size). A block's min and
max are exact over its samples.

Memory layout
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 10 40 26

   * - Instance
     - Macro
     - Word at address a
     - Holds
   * - ``u_pyr_minmax_lo``
     - 512x64
     - lane c (bits [16c+15:16c]) holds {max, min} of channel c
     - fine entries 0 to 511
   * - ``u_pyr_minmax_hi``
     - 512x64
     - as above
     - fine entries 512 to 1,023
   * - ``u_pyr_mean_lo``
     - 512x64
     - lane c holds mean16 of channel c
     - fine entries 0 to 511
   * - ``u_pyr_mean_hi``
     - 512x64
     - as above
     - fine entries 512 to 1,023
   * - ``u_pyr_coarse_minmax``
     - 256x64
     - lane c holds {max, min} of channel c
     - level 1 at 0 to 63, level 2 at 64 to 67
   * - ``u_pyr_coarse_mean``
     - 256x48
     - lane c (bits [12c+11:12c]) holds mean12 of channel c
     - level 1 at 0 to 63, level 2 at 64 to 67
   * - ``u_rob_lo``, ``u_rob_hi``
     - 64x64
     - address = tag
     - reorder buffer, data bits 63:0 and 127:64

Fine entry e of channel c is at address e[8:0] of the ``_lo`` macro for e < 512
and of the ``_hi`` macro otherwise. One lane is written at a time through the
bit mask. Addresses 68 to 255 of the coarse macros are not used.

Writing and publishing
~~~~~~~~~~~~~~~~~~~~~~

The writer pops the entry FIFO in every cycle that PYRAMID is open and writes
a fine entry to its min/max and mean macros in one cycle. It accumulates the
min, max and mean sum of each channel's level-1 and level-2 blocks in flops, and
writes a coarse block only when it is complete. The entry's channel selects its
level accumulators into held copies, and the entry merges with them one cycle
later, so the write request of a coarse block is registered one clk_core cycle
after the fine write of the entry that completes it. Entries of one channel are
at least 1,024 clk_acq cycles apart, so a held copy is never stale. The coarse
macros take one write a cycle, so a level-2 block that completes with a level-1
block is written in the next cycle. A write always wins its macro and a read of that macro waits.

A block is published, that is counted in its channel's published count, only
after its last write has been performed, so a read can never return a block
that is partly written. A write request registered at edge t is loaded into the
bank's address and enable flops at t+1 and performed by the macro at t+2, and
the count rises at t+2. This holds for fine and coarse writes alike, so a coarse
block is published one cycle later, relative to its last fine entry, than a
fine block.

The published word count of each channel is its clk_acq word count after the
Gray crossing. It reads 0 until the writer is running after a start.

Every entry carries its index across the crossing. The writer compares it with
its own count of the channel's fine entries. On a mismatch the entry is not
written and the INDEX_ERROR event is set.

Readout
-------

Command
~~~~~~~

====================  ===============  ========================  ==========================
Field                 Register         Legal range               Otherwise
====================  ===============  ========================  ==========================
channel               CMD_CHANNEL      0 to 3                    (every value is legal)
start, integer part   CMD_START_INT    0 to 2^24 - 1             refused
start, fraction       CMD_START_FRAC   0 to 0xFFFF               (every value is legal)
step, integer part    CMD_STEP_INT     1 to 2^24 - 1             refused
step, fraction        CMD_STEP_FRAC    0 to 0xFFFF               (every value is legal)
columns               CMD_COLUMNS      1 to 2,048                refused
====================  ===============  ========================  ==========================

A GO write issues the command. It is refused, with the CMD_REFUSED event and
READOUT_STATUS.REFUSED, when a field is out of range, when CTRL.ROLL is 1, when
STATUS.STARTING is 1, when a readout is active (ending included), or when
rst_acq_n or rst_pix_n is in effect as seen in clk_core. A refused command
changes nothing else. A readout uses the command registers and RAW_BASE as they
stand after its GO write. Later writes apply to the next GO.

Snapshot and deliverable columns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At the first ZOOM edge after acceptance, one clk_core cycle after it, the
readout takes a snapshot of the channel's published word count Nw and block
counts Pf, P1 and P2. Column c covers samples
[s_c, s_{c+1}). It is deliverable if s_{c+1} <= 16 Nw. Positions grow with c,
so the deliverable columns are a prefix 0 to D - 1 of the command's columns.
The readout delivers those D records in column order and then ends. With D = 0
it ends without a request. Blocks published after the snapshot are not used by
that readout.

Level selection and decomposition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The level of column c, L(c), is the largest of raw (16), fine (2^14),
level 1 (2^18) and level 2 (2^22) whose block size is no larger than w_c. The
column is then covered from p = s_c up to s_{c+1} by this rule:

1. If p is not a multiple of 16, or p + 16 > s_{c+1}, samples p up to the end of
   that word or to s_{c+1}, whichever comes first, are taken from raw word
   floor(p/16) (a partial word).
2. Otherwise the largest level l no higher than L(c) is taken for which p is a
   multiple of size(l), p + size(l) <= s_{c+1}, and block p / size(l) is
   published in the snapshot. Raw words always qualify. That block covers the
   next size(l) samples.

A raw word shared by two or more columns is read once and split between them.
Items reach the column reducer in sample order. Min and max are exact over the
column's samples, and S follows the number formats above.

Example
~~~~~~~

Channel 0 holds Nw = 40,000 words (640,000 samples) with Pf = 39, P1 = 2 and
P2 = 0. The command is start 250,000.0, step 300,000.0, columns 2. Then
s_0 = 250,000, s_1 = 550,000 and s_2 = 850,000. Column 0 ends at
550,000 <= 640,000 and is deliverable. Column 1 ends past the data, so D = 1.
Column 0 is 300,000 samples wide and L(0) is level 1.

=====================  ===============================  =====
Samples                Source                           Items
=====================  ===============================  =====
250,000 to 262,143     raw words 15,625 to 16,383       759
262,144 to 524,287     level-1 block 1                  1
524,288 to 540,671     fine block 32                    1
540,672 to 549,999     raw words 33,792 to 34,374       583
=====================  ===============================  =====

The column takes 1,344 items. Its sum is the raw samples plus
mean12(level-1 block 1) << 14 plus mean16(fine block 32) << 6, and its mean is
(S * 14,317) >> 32, since R(300,000) = 14,317. The record is
{2'd0, 11'd0, mean, max, min}. If the snapshot had P1 = 1, because level-1 block
1 was still being written, fine blocks 16 to 31 would stand in for it and the
column would take 1,359 items.

Narrow columns share words. With start 0.0 and step 37.25, columns 0 to 3 start
at samples 0, 37, 74, 111 and 149 ends them. Words 0 to 9 are read once each.
Word 2 is split at sample 37 between columns 0 and 1, word 4 at 74, word 6 at 111
and word 9 holds the end of column 3 (samples 144 to 148). Columns 0 to 2 are 37
samples wide and use R(37) = 116,080,198. Column 3 is 38 wide and uses
R(38) = 113,025,456.

Readout start
~~~~~~~~~~~~~

A GO is accepted at a clk_core edge where the readout is idle and nothing
refuses it. The readout then enters its starting state, in which the ZOOM gate
is open whatever the output FIFO holds. Single-cycle copies of the start,
registered at acceptance, keep the snapshot and divider loads off the start net
that every ZOOM module uses. The first ZOOM edge takes the snapshot, and the
next starts two serial dividers (``rdd_reciprocal``) from it, one for
n = floor(step) and one for n = floor(step) + 1. Each gives R(n) =
ceil(2^32 / n) and ceil(2^16 / n) 36 cycles after its start. A divider takes
one quotient bit a cycle for 32 cycles, adds the final increment over three
cycles of eleven bits each, and forms ceil(2^16 / n) in the last. Meanwhile the
mapper forms the multiples 1 to B of the step, selects the level of each of the
two widths and loads both walkers. The readout runs once both dividers are
ready, and its first raw request leaves about 41 clk_core cycles after
acceptance.

Column walkers and items
~~~~~~~~~~~~~~~~~~~~~~~~

The mapper holds two ``rdd_column_walker`` instances loaded from the same
snapshot, so they produce the same sequence of passes. The request walker
issues one raw read for each new word and skips pyramid passes, and it may run
up to 64 words ahead of the item walker. The item walker builds the items for
the column reducer and issues the pyramid reads.

Each walker has a generator that computes the column ends B at a time in a
feed-forward pipeline. Its accumulator is split into halves, with the upper half
a step behind, and the batch sums add the step multiples in lower and upper
halves. Each end is then reduced to a 10-bit set of flags: deliverable, the low
four bits of its last sample, wide column, and its distance in words from the
previous end. The walker takes those flags from a window of 3B ends, slot 0
ending the open column, so its own loop holds flags, a gap counter and
multiplexers, and no adder or wide compare. In each pass it emits either a raw
pass over the current word or one pyramid block, and shifts the window by the
number of columns closed. A word with k column ends takes max(1, ceil(k/B))
passes, and later passes of a word reuse the word already taken. Each walker
ends in a two-pass ring, so the hub's ready and the pyramid port's ready only
move its read pointer.

Each pass is an item of 36 bits at B = 4, held in a 5-entry item queue behind
ZOOM.

============  ==================  ===========================================================
Field         Bits                Meaning
============  ==================  ===========================================================
pyramid       1                   the item is a pyramid entry, otherwise a raw pass
level         2                   0 raw, 1 fine, 2 level 1, 3 level 2
new_word      1                   take the next word from the reorder buffer
first         4                   first lane of the pass
last          4                   last lane of the pass
count         ceil(log2(B+1))     column ends in the pass, 0 to B
end           4B                  last lane of each closing column, ascending
wide          B                   the closing column is floor(step) + 1 samples wide
final         1                   the last item of the readout
============  ==================  ===========================================================

A pyramid item puts the entry's min in lane 0 and its max in lane 1, with first
0, last 1 and a count of 0 or 1.

Raw reads and reordering
~~~~~~~~~~~~~~~~~~~~~~~~

A raw read requests ``rd_req_addr`` = RAW_BASE + (channel << 20) + word with the
next tag. Tags are issued in order 0, 1, ..., 63, 0, ..., and a tag is issued
again only after its response has been accepted and its word consumed, so at
most 64 reads are outstanding. The hub may answer in any order.

Responses enter two ungated response registers kept as a ring, so that
``rd_rsp_ready`` comes from a flop and the port still takes one response a
cycle. The registers load only from the port, and taking a word only moves the
ring's read pointer. A registered flag compares the port's next tag with the
next head tag in advance, and the read tag of the macros is registered too. The
response whose tag is the oldest outstanding goes from the ring to the column
reducer. A response whose tag follows a word already read back from the macros
waits in the ring. Any other
response is written to the macro pair at its tag and read back in turn. A
single-port macro pair can't take a write and a read in one cycle, so each
response that returns out of order can cost one cycle. ``rd_rsp_ready`` is low
only while the logic behind it is in reset or both response registers are full.

Pyramid reads
~~~~~~~~~~~~~

The item walker issues a pyramid read only while fewer than five entries are
held or in flight for the 5-entry entry queue behind ZOOM. The bank captures the
macro output in flops behind PYRAMID and returns the entry two cycles after the
read. A read in flight holds the PYRAMID gate open for its capture edge. An entry
that returns while ZOOM is stopped, or while older entries still wait, enters a
three-place ungated landing queue and moves to the entry queue when ZOOM runs.
At most three reads are in flight when ZOOM stops, so no entry is lost.

Column reduction and records
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The column reducer takes one item a cycle. A raw pass carries its lane masks,
and one pass resolves up to B column ends with a segmented min, max and sum over
the 16 lanes. The first reduction stage scans spans of one and two lanes. The
second scans spans of four and selects each segment's result at its last lane.
The third finishes spans of eight for the selected segments, every lane from 8
up pairing with lane 7, and scales a pyramid entry's mean to a sum. The column
merge keeps the open sum in halves of sixteen bits, and the carry out of the
lower half joins the upper half one merge later. A readout starts with an empty
column by masking the accumulators with one flag. Pyramid entries
join a column as their min, max and scaled mean. A column record is
``{channel[1:0], column[10:0], mean[7:0], max[7:0], min[7:0]}`` with channel in
bits 36:35 and min in bits 7:0. Every record of one pass is written into the
output FIFO storage in the same cycle, lowest column first.

The first column of a pass, which may have started in earlier items, takes its
mean from the full product S * R(n). The first multiply stage reduces the
partial products of S * R(n), with the pending carry of the merge as one more
row, to two carry-save rows of bits 39:0, and the second adds them and takes
bits 39:32. The upper bits can be dropped because the mean is below 256. Every
further column of a pass lies inside one word and holds at most 15 samples. Its
mean is (S * ceil(2^16 / n)) >> 16, formed as twelve carry-save rows in the
merge stage and a short add in the first multiply stage. It equals floor(S/n)
for n of 15 or less, as does (S * R(n)) >> 32.

End, abort and status
~~~~~~~~~~~~~~~~~~~~~

A readout ends normally when its last deliverable record has been written to the
output FIFO (or, when D = 0, once its start sequence is done, without a
request), every tag has returned, the request port register is empty and no
pyramid read is in flight. It is aborted by an ABORT write, a write that changes
CTRL.RUN, CTRL.ROLL going to 1, and rst_cfg_n, rst_pix_n or rst_acq_n. No new
request is presented later than the third clk_core edge after the abort (the
clk_cfg edge at which its write is performed or the registers enter reset, or
the fall of rst_acq_n or rst_pix_n), or the fourth when such a fall comes within
a flop's setup time of the first clk_core edge after it, because its clk_core
synchronizer then asserts one edge later (see `Resets`_). A request already presented stays
until the hub takes it, and every outstanding response and pyramid read is still
taken and dropped. The ZOOM region stays open while the readout ends, whatever
the output FIFO holds, and records not yet written to the output FIFO are
discarded before it, so an aborted readout can end while the FIFO is full.

When a readout ends, READOUT_STATUS.ACTIVE falls, READOUT_DONE is set after it,
READOUT_STATUS.COLUMNS gives the records written to the output FIFO (D after a
normal end) and READOUT_STATUS.ABORTED tells an abort apart. While a readout is
active, COLUMNS counts the records written so far. A reset of clk_core ends a
readout at the edge at which clk_core enters reset and returns READOUT_STATUS
to 0. READOUT_DONE and CMD_REFUSED
may be set around the reset (see `Resets`_).

Roll mode
---------

The roll width W (ROLL_WIDTH, 2 to 65,535 words) is the value that clk_acq takes
when acquisition starts. Each channel splits its words into roll columns of W
words from its word 0, while acquisition runs and also past 2^20 words. A roll
entry holds the min and max of the column's 16W samples and the roll mean. Its
column field is the channel's roll-column number modulo 2,048.

A roll entry is sent only if roll mode, as seen in clk_acq, is 1 when its column
completes. On clk_core it passes the writer only while the writer is running,
and it goes to the output FIFO when CTRL.ROLL is 1 and the FIFO has room. With
CTRL.ROLL 1 and no room it is dropped, ROLL_OVERRUNS counts it one clk_core
cycle after the drop (saturating at 65,535) and the ROLL_OVERRUN event is set.
With CTRL.ROLL 0 it is dropped silently. An entry whose column's last word is
taken between 30 clk_core cycles before and 8 clk_acq cycles after a write that
changes CTRL.ROLL or CTRL.RUN may be delivered or dropped. Earlier and later
entries follow the mode.

The width is at least 2 words because the entry FIFO pops one word per core
cycle. One word a clk_acq cycle at W = 2 gives at most 62.5 M entries/s against
117.5 M pops/s, so the entry FIFO never fills and no pyramid entry is lost behind
a roll entry.

Modes
-----

==============  ========  =========  ====================================================
Mode            CTRL.RUN  CTRL.ROLL  Behaviour
==============  ========  =========  ====================================================
idle            0         0          record kept, readouts allowed
acquisition     1         0          record grows, readouts of the filling record allowed
roll            1         1          roll entries to the output, readouts refused
roll, stopped   0         1          nothing sent, readouts refused
==============  ========  =========  ====================================================

A start is a write that sets CTRL.RUN from 0 to 1. It aborts any readout and
runs two sequences, one in each acquisition domain.

* In clk_acq, the synchronized RUN moves the reducer from IDLE to SETUP, with
  the ACQ gate open. SETUP lasts 32 clk_acq cycles, and its steps are decoded
  into flops from the next state. Its first cycle takes ROLL_WIDTH. Over the
  next 8 cycles the channel states are cleared, the fine half and then the roll
  half of each channel, one half a cycle. Cycles 2 to 30 compute
  Rr = ceil(2^28 / W) with a serial divider, cycle 31 forms 3Rr, and the last
  cycle leads into RUN. The reducer then takes words from the next cycle and
  raises its ready flag.
* In clk_core, the pyramid writer clears its published counts and
  accumulators, then waits until the synchronized ready flag of clk_acq has
  been low and then high, and enters its running state.

STATUS.RUNNING is CTRL.RUN and the writer's running state together, and
STATUS.STARTING is CTRL.RUN without that state. From the write to RUNNING takes
about 21 clk_cfg cycles. Readout commands are refused while STARTING. Entries
that the writer pops before it runs are dropped, so no entry of the previous
acquisition is written after the start. Roll entries already in the output FIFO
still leave, ahead of those of the new acquisition. The front end holds
``acq_valid`` low from the write until RUNNING reads 1, so the hub and the block
both number the first valid word after as word 0.

A stop is a write that clears CTRL.RUN, and RUNNING falls with it. clk_acq
leaves RUN when the synchronized RUN falls, and the ACQ gate stays open for 8
more cycles while the pipeline drains. Words after the synchronized stop are
ignored. The writer keeps publishing and writes the entries already in the entry
FIFO, but passes no roll entry. The record keeps its data and counts and can be
read out.

A write that changes RUN and ROLL together is one change. It aborts a readout
once, and a start with ROLL set begins roll mode at RUNNING. A write that leaves
RUN unchanged neither starts nor stops, and ROLL going to 0 aborts nothing.

Pipeline and latency
--------------------

The latency runs from a read response accepted at the port (edge t0) to each
column record that it closes written into the output FIFO storage, without
contention. The budget is 14 clk_core cycles.

=========  ================================================  ========
Edge       Stage (register loaded at this edge)              Region
=========  ================================================  ========
t0         response register (accept)                        ungated
t0+1       bypass select with lane masks                     ZOOM
t0+2       reduction 1, spans of one and two                 ZOOM
t0+3       reduction 2, spans of four and segment select     ZOOM
t0+4       reduction 3, spans of eight and mean scaling      ZOOM
t0+5       column merge                                      ZOOM
t0+6       multiply 1                                        ZOOM
t0+7       multiply 2                                        ZOOM
t0+8       record stage                                      ZOOM
t0+9       output stage (record accepted)                    OUTPUT
t0+10      first pass in the output FIFO storage             OUTPUT
=========  ================================================  ========

Pass p of a word (p from 0) is in the storage at t0+10+p. A word with k ends
finishes at t0 + 9 + ceil(k/B). At a step of 1.0 a word closes 16 columns, so
the last record is at t0+17 for B = 2, t0+15 for B = 3, t0+13 for B = 4 and
t0+11 for B = 8. B = 2 and B = 3 therefore miss the budget at a step of 1.0, and
every setting from 4 to 8 meets it. A record is offered to the output stage only
while the output FIFO has room for a full pass, so the record stage never waits
on it while the ZOOM gate is open.

The output FIFO (``DROP_WHEN_FULL`` at 0) takes up to B records a cycle into its
storage, but the Gray write pointer sent to clk_pix advances by at most one a
clk_core cycle and trails the storage pointer, so it stays a valid Gray
crossing. Its write position is also held one-hot for the storage enables,
which take no free-space check because the record stage never offers more
records than the FIFO has room for. Its write side reports room for a full pass
with a registered flag, worked out for every number of records that a cycle can
take and then picked by the number taken. The read position of either FIFO is
held one-hot for the data select.

On clk_pix, a skid register beside the column port takes the FIFO's head while
the port is held, so the FIFO read side pops on a registered ready and
``col_ready`` reaches only the flops at the port. The skid register is cleared
with the FIFO's read side. Records stay in order at one per clk_pix cycle.

The reducer sustains one raw word or one pyramid entry a core cycle while the hub
answers in order, nothing is written to the pyramid, and columns are at least two
items wide. Records leave at most one a clk_pix cycle (74.25 M/s).

Resets
------

All four resets are active low. Each reset port feeds only ``rdd_reset_sync``
instances, one in every domain that the reset must clear. The reset port clears
the first two flops of an instance at once, and a third flop without reset takes
their output, so the instance asserts its output on an edge of its clock and
releases it at the third or fourth edge after the port rises. It asserts at the
first edge after the port falls, or at the second when the fall comes within the
third flop's setup time of the first. The three instances of clk_core have one
more flop without reset ahead of the third, so they assert one edge later and
release at the fourth or fifth edge. A flop, clock-gate enable or macro input
therefore sees a signal that a reset clears change only just after an edge of
its own clock, and every path from the last flop of an instance through the
flops it clears must settle within one period of that clock. All four clocks
run during any reset. No port accepts a transfer while the logic behind it is in
reset.

====================  ========  ==========  ===============================================
Instance              Clock     Reset port  Clears
====================  ========  ==========  ===============================================
``u_reset_core``      clk_core  rst_core_n  every clk_core flop, also through the ANDs below
``u_reset_acq_core``  clk_core  rst_acq_n   entry FIFO read side, pyramid writer and
                                            published counts, readout abort and refusal
``u_reset_pix_core``  clk_core  rst_pix_n   output stage and FIFO write side, readout
                                            abort and refusal
``u_reset_acq``       clk_acq   rst_acq_n   acquisition reducer, entry FIFO write side
``u_reset_core_acq``  clk_acq   rst_core_n  entry FIFO write side
``u_reset_pix``       clk_pix   rst_pix_n   column port register, output FIFO read side
                                            and skid register
``u_reset_core_pix``  clk_pix   rst_core_n  output FIFO read side and skid register
``u_reset_cfg``       clk_cfg   rst_cfg_n   registers
====================  ========  ==========  ===============================================

Each FIFO side takes the AND of the two synchronized resets of its own clock, so
a reset of either clock of a FIFO clears both its sides and no raw reset reaches
a flop past a synchronizer. The pyramid writer takes the same reset as the entry
FIFO's read side. The column port register (``col_valid``, ``col_data``) is
reset by rst_pix_n alone, so a record that it offers stays offered through a
reset of clk_core and can still be taken. The registers see the three clk_core
resets (of clk_core, of the entry FIFO and of the output FIFO) through a
two-flop synchronizer into clk_cfg. The storage of both FIFOs has no reset, so a
reset of the writing side never changes a word that the reading side may still
read. While a reset of clk_core or clk_acq is seen there, CTRL.RUN reads 0 and a
write that sets it has no effect, for the time given in the interface reference
(Registers). In test mode every ``rdd_reset_sync`` passes its reset port
straight through (see `Test`_).

Five flops of clk_core feed logic outside their reset through paths that take
most of a period, so the reset net reaches them too late in the cycle for those
paths. They also load their reset value through their data input at the edge
where their reset asserts, from the flop ahead in the clk_core instances, whose
output is the value that the instance's output takes at the next edge:

=====================================  ======================  =======================================
Flop                                   Reset ports             Read by
=====================================  ======================  =======================================
``u_output.rec_ready``                 rst_core_n, rst_pix_n   readout control, mapper, reorder buffer
``u_entry_fifo.empty_q`` (read side)   rst_core_n, rst_acq_n   mapper's read queue, pyramid bank
``u_pyramid_writer.pyr_busy``          rst_core_n, rst_acq_n   mapper's read queue, pyramid bank
``u_pyramid_writer.acq_running_core``  rst_core_n, rst_acq_n   mapper's read queue, pyramid bank
``u_pyramid_writer.wr_fine_hi``        rst_core_n, rst_acq_n   mapper's read queue
=====================================  ======================  =======================================

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Reset alone
     - Effect
   * - rst_core_n
     - Every clk_core flop and both sides of the entry FIFO and of the output
       FIFO are reset. CTRL.RUN is cleared, with RESET_ENDED if it was 1. Any
       readout ends as clk_core enters reset, with READOUT_STATUS at 0. The
       word and block counts read 0 until the next start.
   * - rst_acq_n
     - Every clk_acq flop and both sides of the entry FIFO are reset. The
       clk_core word and block counts are cleared and read 0 until the next
       start. CTRL.RUN is cleared, with RESET_ENDED if it was 1, and any
       readout is aborted.
   * - rst_pix_n
     - The clk_pix side and both sides of the output FIFO are reset, and the
       records in it are lost. Any readout is aborted. Roll entries that meet
       the FIFO in reset are dropped and counted as overruns.
   * - rst_cfg_n
     - Every register takes its reset value, so RUN and ROLL clear, any readout
       is aborted, and acquisition stops normally with the record kept.

Each domain thus enters reset at the first or second edge of its clock after its
reset port falls (the second or third for clk_core). From that edge its flops
hold their reset values and its ports accept nothing, and a transfer at that
edge or an earlier one is still performed. The column port register, which
rst_core_n does not clear, therefore loads from the output FIFO's read side only
before or after that side is cleared, never while it changes. RESET_ENDED is set
when clk_cfg, out of reset, sees a reset of clk_core or clk_acq clear CTRL.RUN,
so resets whose ports fall in the same clk_cfg cycle as rst_cfg_n leave EVENTS
at 0. Around a reset of clk_core, READOUT_DONE and CMD_REFUSED may also be set
(order free), because their toggles in clk_core are cleared by that reset.

Minimum length
~~~~~~~~~~~~~~

Every reset must be held for at least 16 clk_cfg periods (272.3 ns), alone or
together. The longest chain that a reset must complete before it is released is
the end of the record after rst_core_n alone, because clk_acq keeps running and
must see RUN at 0 before the entry FIFO's write side leaves reset.

.. list-table::
   :header-rows: 1
   :widths: 60 25 15

   * - Chain
     - Depth
     - Worst
   * - rst_cfg_n: synchronized reset applied to the registers
     - 2 clk_cfg edges
     - 34.0 ns
   * - rst_core_n seen in clk_cfg, RUN cleared and RESET_ENDED set
     - 3 clk_core edges, then 3 + 1 clk_cfg edges
     - 93.6 ns
   * - rst_acq_n seen in clk_core, then in clk_cfg, RUN cleared and RESET_ENDED set
     - 3 clk_core edges, then 3 + 1 clk_cfg edges
     - 93.6 ns
   * - RUN at 0 through the clk_acq synchronizer and the reducer's state (rst_core_n alone)
     - 93.6 ns, then 3 + 1 clk_acq edges
     - 125.6 ns
   * - rst_acq_n or rst_pix_n seen in clk_core, readout abort registered
     - 4 clk_core edges
     - 34.0 ns
   * - FIFO sides and port flops
     - 2 edges of their clock, 3 of clk_core
     - 26.9 ns

A two-flop synchronizer counts three edges at worst because its input can change
just after an edge, and an instance of ``rdd_reset_sync`` asserts at the second
edge at worst (the third in clk_core) for the same reason. The fourth row needs
125.6 ns before the clk_acq side of the entry FIFO leaves reset, which comes at
the third clk_acq edge after rst_core_n rises at the earliest, over 16 ns later,
so rst_core_n needs 109.6 ns. In the same way rst_acq_n needs 93.6 - 16 =
77.6 ns, because RUN must read 0 before the reducer's synchronizer leaves reset.
The required 272.3 ns leaves 146 ns of margin over the longest chain and gives
the slowest clock (clk_cfg) 16 edges.

When a reset is released, its domain leaves reset within five edges of its own
clock (three or four through ``rdd_reset_sync``, four or five in clk_core). From
then its ports accept transfers.

Clocks and crossings
--------------------

==========  ===========  ============  ==========  ===================================
Clock       Frequency    Period        Setup unc.  Source
==========  ===========  ============  ==========  ===================================
clk_core    117.5 MHz    8.5106 ns     0.26 ns     hub
clk_cfg     58.75 MHz    17.0213 ns    0.511 ns    clk_core divided by 2 at the chip,
                                                   edge aligned
clk_acq     125 MHz      8.000 ns      0.24 ns     front end, asynchronous
clk_pix     74.25 MHz    13.468 ns     0.405 ns    renderer, asynchronous
shift mode  25 MHz       40 ns         1.2 ns      tester, on every clock port
==========  ===========  ============  ==========  ===================================

Hold uncertainty is 0.05 ns on every clock. Timing is closed at the slow corner
(1.08 V, 125 C) with 5% OCV, and hold also at the fast corner.

.. list-table::
   :header-rows: 1
   :widths: 18 36 46

   * - Crossing
     - Signals
     - Scheme
   * - clk_acq to clk_core
     - pyramid and roll entries
     - entry FIFO, 8 words, Gray pointers through two-flop synchronizers
   * - clk_acq to clk_core
     - word count of each channel (21 bits)
     - Gray code through two-flop synchronizers. clk_acq clears its counts in
       SETUP, and the published count reads 0 until the writer runs, long after
       the cleared count has passed.
   * - clk_acq to clk_core
     - acquisition on and ready flags (start handshake, PYRAMID enable)
     - two-flop synchronizer
   * - clk_core to clk_pix
     - column records
     - output FIFO, 16 x 37, Gray pointers through two-flop synchronizers
   * - clk_cfg to clk_acq
     - RUN, ROLL
     - two-flop synchronizer
   * - clk_cfg to clk_acq
     - ROLL_WIDTH
     - taken from the register in the first SETUP cycle, after the synchronized
       RUN has risen, with no synchronizer; the register ignores writes while
       CTRL.RUN is 1, so the value is stable by then
   * - clk_cfg and clk_core
     - command, toggles, status, counts, events
     - timed as synchronous; events from clk_core travel as toggles or as
       levels held for at least two clk_core cycles
   * - reset ports
     - every reset, in each domain that it clears
     - ``rdd_reset_sync`` (see `Resets`_)
   * - clk_core resets to clk_cfg
     - record end, readout abort, event masks
     - two-flop synchronizer into clk_cfg

Every asynchronous path is bounded by ``set_max_delay -ignore_clock_latency``
of 8 ns (one clk_acq period) with ``set_false_path -hold``. Between clk_cfg and
clk_core every path is timed, and ``clk_cfg`` is defined at its port as clk_core
divided by 2.

Clock regions and trunk plan
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 10 10 45 35

   * - Gate
     - Clock
     - Holds
     - Enable
   * - ACQ
     - clk_acq
     - reducer port registers, lane tree, roll multiply, channel state, entry
       register and roll divider, entry FIFO storage
     - synchronized RUN, or the reducer in SETUP or RUN, or 8 cycles after RUN
   * - PYRAMID
     - clk_core
     - writer input register, accumulators, write requests and published
       counts, bank write data, lane masks and read capture flops
     - acquisition running (clk_core view), or entry FIFO not empty, or writer
       busy, or a pyramid read in flight
   * - ZOOM
     - clk_core
     - snapshot, reciprocal dividers, mapper setup, walkers, tag counters, item
       and entry queues, reorder order state and read capture, column reducer
     - readout active and (room for a full pass, or starting, or ending)
   * - OUTPUT
     - clk_core
     - record stage data, output FIFO storage
     - ROLL (clk_core copy), or readout active, or a record pending

Each gate is one ``sg13g2_slgcp_1`` inside ``rdd_clock_gate`` with SCE on
``test_mode``, placed at a trunk tap. Each enable is a combination, through one
gate level at most, of flops of the same clock on the ungated trunk. The ZOOM
enable comes straight from the registered command state and the output FIFO's
room flag, and the command state counts starting as ending, so the gate opens in
the cycle after a command is accepted whatever the output FIFO holds. The
PYRAMID enable includes a read in flight, so a read's capture edge comes even
when nothing is written. Every
transfer that leaves a gated region uses valid and ready, with valid qualified
by the source region's enable, so a stopped stage never repeats a transfer.

Ungated flops are the command and enable sources, synchronizers, reset
synchronizers, the pyramid bank's shared address and enable flops, FIFO
pointers, and the registers that must capture while a region is stopped: the
request port register and the response registers, the pyramid landing
queue and the output stage's valid bits. At least 85% of the
clk_core flops and of the clk_acq flops must be behind a gate.

Trunk plan
~~~~~~~~~~

Each clock has one trunk of placed ``sg13g2_buf_16`` buffers from its port to
fixed taps, and the clock tree is built only below the taps. The trunk plan is
kept in ``flow/trunk_plan.tcl``, which the clock tree stage builds from and the
tree check reads. A trunk runs from its port through the listed corners, x
before y, with a buffer just inside the core at the port and one every 500 um
along the route. Taps whose routes start alike share those buffers. Each
regional gate is placed at its tap. A buffer beside the ZOOM and OUTPUT gates
takes their x1 output to the root of the region's tree. Delay cells ahead of a
tap hold back the taps whose trees are shallow, so that every sink of a clock
arrives in one window.

clk_core enters at the west end of the read-data group (x = 1,933.92 um). Its
trunk runs west to x = 1,700 um, west of the reorder buffer, and turns north
there to an east-west spine at y = 690 um below the pyramid bank. It taps the
reorder-buffer macros in the channel between them, the ungated control flops
and the OUTPUT gate north of the reorder buffer, the ZOOM gate at the east end
of the spine, the PYRAMID gate at x = 1,000 um, and the pyramid-bank macros
through the 40 um corridor. clk_acq enters at the west end of the acquisition
group. It taps ACQ in the south-west and its ungated flops near the west edge.
clk_pix serves the output FIFO read side from one tap in the south-east.
clk_cfg enters at the top of the west pins and serves the registers, held back
by two delay cells to meet clk_core at the crossing flops.

A planned arrival is 0.18 ns to the first buffer, 0.43 ns for each mm of trunk
and the delay of each pad cell (``sg13g2_dlygate4sd1_1`` 0.31 ns,
``sg13g2_dlygate4sd2_1`` 0.38 ns, ``sg13g2_dlygate4sd3_1`` 0.65 ns,
``sg13g2_buf_8`` 0.10 ns). The pad cells' delays were fitted to the first trees
at the slow corner. The two wire terms were fitted again, by least squares
(``scripts/trunk_fit.py``), to the tap arrivals of the frozen netlist's tree on
routed wire lengths with the fitted layer RC (Parasitic correlation), at the
slow corner, which moved them from 0.16 ns and 0.45 ns a mm and every planned
arrival by 0.02 ns at most. Every planned arrival below is exactly what this
model gives for its route, with no offset of its own. The trunk length is
measured along the route from the port to the tap.

========  =========  =============  =======  ==================================  =======  ==============
Clock     Tap        Position (um)  Trunk    Pad cells                           Planned  Fit residual
========  =========  =============  =======  ==================================  =======  ==============
clk_core  OUTPUT     (2400, 420)    1354 um  dlygate4sd2, buf_8                  1.24 ns  -0.083 ns
clk_core  ZOOM       (1780, 690)    1004 um  buf_8                               0.71 ns  +0.079 ns
clk_core  PYRAMID    (1000, 690)    1624 um  none                                0.88 ns  +0.041 ns
clk_core  bank       (827, 890)     1997 um  dlygate4sd2, four buf_8             1.82 ns  +0.008 ns
clk_core  reorder    (2063, 276)    873 um   two dlygate4sd3                     1.86 ns  -0.008 ns
clk_core  control    (1760, 420)    714 um   dlygate4sd2, two buf_8              1.07 ns  +0.082 ns
clk_acq   ACQ        (945, 264)     983 um   none                                0.60 ns  -0.119 ns
clk_acq   control    (226, 420)     420 um   dlygate4sd3, dlygate4sd1            1.32 ns  -0.018 ns
clk_pix   output     (2600, 300)    303 um   none                                0.31 ns  +0.015 ns
clk_cfg   registers  (374, 571)     535 um   two dlygate4sd3                     1.71 ns  -0.020 ns
========  =========  =============  =======  ==================================  =======  ==============

The fit residual is the arrival the fit was made on, less the plan. The plan
was committed before the routed run that is judged against it, and the routed
figures are not fed back into it.

A gate's arrival is taken at its clock pin as ``make check-clock-tree``
reports it, the mean of the early and late arrival at the slow corner with 5%
OCV. The stages print the late arrival, which is 5% higher. The arrival of each
gate must lie within 0.15 ns of its plan on the routed, extracted layout. The
taps without a gate are held to no tolerance. The tree figures below come from
the first clock tree of commit 0b5f694, built on placement 6, with placement
parasitics; the routed figures are given in the README with their run.

The budgets are 2.7 ns of insertion delay and 0.6 ns of skew within each
domain and between clk_core and clk_cfg at the crossing flops. Skew covers
every sink, SRAM clock pins included. Skew compares each sink's mean of early
and late arrival at the slow corner with 5% OCV. Insertion delay is the latest
late arrival of a clock, because the target carries the OCV.
``make check-clock-tree`` measures them all.

===========================================  =================  =========  ========
Sinks                                        Arrivals           Insertion  Skew
===========================================  =================  =========  ========
clk_core, 6,797 flops and 8 SRAMs            1.982 to 2.556 ns  2.684 ns   0.574 ns
clk_acq, 2,287 flops                         1.807 to 2.125 ns  2.232 ns   0.318 ns
clk_pix, 116 flops                           1.337 to 1.673 ns  1.757 ns   0.335 ns
clk_cfg, 267 flops                           2.162 to 2.235 ns  2.347 ns   0.073 ns
clk_core and clk_cfg, 530 crossing flops     2.000 to 2.348 ns             0.348 ns
===========================================  =================  =========  ========

=================  ====================  =================
Tap                Sinks                 Arrivals
=================  ====================  =================
clk_core OUTPUT    735 flops             2.009 to 2.247 ns
clk_core ZOOM      4,004 flops           2.129 to 2.448 ns
clk_core PYRAMID   1,452 flops           2.114 to 2.556 ns
clk_core bank      6 SRAM clock pins     2.075 to 2.098 ns
clk_core reorder   2 SRAM clock pins     2.058 to 2.059 ns
clk_core control   606 ungated flops     1.982 to 2.481 ns
clk_acq ACQ        2,219 flops           1.807 to 2.125 ns
clk_acq control    68 ungated flops      1.809 to 1.972 ns
=================  ====================  =================

The gated share is 91.1% of the clk_core flops and 97.0% of the clk_acq flops
(``make check-gated-share``), against the 85% required.

The latest sink is a write-data flop of the bank
(``u_pyramid_bank.lo_minmax_din_q``) at the far end of the PYRAMID tree, with a
late arrival of 2.684 ns. The earliest is an ungated write-enable flop of the
bank on the control tap. The bank macro clocks arrive at least 0.016 ns before
every PYRAMID sink, which holds their write-data and capture flops, and the
reorder macro clocks at least 0.070 ns before every ZOOM sink. The ungated flops
that drive macro inputs, such as the bank's address and enable flops, arrive
anywhere from 1.982 ns on, so the SRAM input hold is left to hold repair.

========================================  ===========  =====================================
Margin                                    Value        Derivation
========================================  ===========  =====================================
insertion delay                           +0.016 ns    2.7 - 2.684
skew, all clk_core sinks                  +0.026 ns    0.6 - 0.574
ZOOM enable path, logic and wire          5.8 ns       8.51 - 0.26 - (2.481 x 1.05 -
                                                       0.833 x 0.95) - 0.48 clock to Q -
                                                       0.15 gate setup
512x64 read into capture flops            0.87 ns      8.51 + (2.114 x 0.95 - 2.098 x 1.05)
                                                       - 0.26 - 0.3 setup - 6.56 x 1.05
========================================  ===========  =====================================

The gate enables come from ungated flops on the control tap, which arrive up to
2.481 ns, and the gates sit early on the trunk, so an enable loses up to 1.8 ns
against an ordinary flop-to-flop path. The SRAM read figure uses the kit's slow
Liberty (6.42 to 6.56 ns), the latest bank macro clock and the earliest PYRAMID
sink as the capture flop, and wire on the read path comes out of its margin.

Routing moves these figures where a tree net cannot take the path that the
tree stage assumed. Tree nets into the channels between the bank's macro rows
can be routed round the rows' ends when the corridor between the lo and hi
macros is full, at two to three times their planned length. The post-route
ECO stage therefore puts a repeater at the middle of each clock net routed
over twice the half perimeter of its pins and over 800 um whose loads see an
edge slower than 0.25 ns at slow, delays each register clocked more than
0.58 ns before its clock's latest sink by a delay cell at its clock pin, and
buffers each flop whose clock edge is slower than 0.16 ns at slow. The README
gives the routed figures with their run.

Floorplan
---------

The outline is 2:1 with its long side south, sized so that the standard cells
after scan replacement and the macros fill 52% of the core at global placement.
It is fixed at RTL freeze.

The RTL is frozen at commit ba4365e. Its netlist (63,268 instances and 9,562
flops at the floorplan) gives the fixed outline below, computed by the
floorplan script from 52% in the clean-checkout run of c311df1. The derivation
further down uses the netlist of placement 6, whose layout was routed.

==============  ========================  ========================
Item            Core                      Die
==============  ========================  ========================
width x height  2,736.96 x 1,368.36 um    2,782.08 x 1,391.04 um
area            3,745,147 um2             3,869,985 um2
utilization     51.87% at the floorplan
==============  ========================  ========================

=========================  =====  =================  ============
Macro                      Count  LEF size (um)      Area (um2)
=========================  =====  =================  ============
512x64, fine min/max/mean  4      784.48 x 191.34    600,410
256x64, coarse min/max     1      784.48 x 118.78    93,181
256x48, coarse mean        1      596.48 x 118.78    70,850
64x64, reorder buffer      2      784.48 x 64.36     100,978
total                      8                         865,418
=========================  =====  =================  ============

The floorplan script derives the outline from the netlist's standard-cell area
after it removes the synthesis buffers. The derivation below is that of
commit 0b5f694 at ``BOUNDARIES_PER_WORD`` = 4, as its floorplan reports it
for placement 6.

=====================================  ============  ==========================================
Item                                   Area (um2)    Source
=====================================  ============  ==========================================
standard cells                         930,600       netlist of 0b5f694, 9,467 flops
scan replacement                       137,415       9,467 x 14.5, ``sg13g2_sdfrbpq_1`` less
                                                     ``sg13g2_dfrbpq_1``
port buffers                           3,389         one ``sg13g2_buf_1`` on each of 467 ports
macros                                 865,418       table above
placed area                            1,936,823
core at 52%                            3,724,660     1,936,823 / 0.52
=====================================  ============  ==========================================

At 2:1 that core is 2,729.3 x 1,364.7 um. Rounded to whole rows of 3.78 um (361
rows) and whole sites of 0.48 um (5,686 sites), it is 2,729.28 x 1,364.58 um, or
3,724,321 um2, so the placed area fills 52.00% of it at the floorplan. Macros
take 23.2% of the core and cells 28.8%. The die adds 22.56 um on the east and
west and 11.34 um on the north and south, for 2,774.40 x 1,387.26 um. The
netlist has 62,653 instances at the floorplan, and placement 6 reaches 54%
after repair.

============================  ====================================================================
Area                          Contents
============================  ====================================================================
north-west bank,              row 1 at the north edge: minmax_lo and minmax_hi, pins facing south;
about 1,610 x 630 um          a logic channel of about 100 um for their write and capture flops;
                              row 2: mean_lo and mean_hi, flipped so their pins face the channel;
                              row 3 after a 20 um halo: coarse_minmax and coarse_mean, pins facing
                              south; a 40 um corridor between the lo and hi macros of rows 2 and 3
east, above the read-data     rob_hi and rob_lo, unrotated, face to face across a channel of about
pins, 784 x 227 um            100 um, 230 um in from the east edge
south-west                    acquisition reducer at its pins, entry FIFO
below the bank                pyramid writer
south centre                  zoom mapper at the read request pins
centre-east                   column reducer, between the bank channel's east end and the reorder
                              buffer
south-east                    output stage at the column pins
west edge, below the bank     registers, resets, test ports
============================  ====================================================================

The macro positions in die coordinates, from the floorplan of commit 0b5f694,
are these.

=========================  ======  ==================================
Macro                      Orient  Lower left to upper right (um)
=========================  ======  ==================================
``u_pyr_minmax_lo``        R0      (22.56, 1183.14) (807.04, 1374.48)
``u_pyr_minmax_hi``        R0      (847.20, 1183.14) (1631.68, 1374.48)
``u_pyr_mean_lo``          MX      (22.56, 892.08) (807.04, 1083.42)
``u_pyr_mean_hi``          MX      (847.20, 892.08) (1631.68, 1083.42)
``u_pyr_coarse_minmax``    R0      (22.56, 752.22) (807.04, 871.00)
``u_pyr_coarse_mean``      R0      (847.20, 752.22) (1443.68, 871.00)
``u_rob_lo``               MX      (1737.12, 162.54) (2521.60, 226.90)
``u_rob_hi``               R0      (1737.12, 325.08) (2521.60, 389.44)
=========================  ======  ==================================

The bank is 1,609.1 x 622.3 um at the north-west corner: two macros of 784.48 um
with the 40.2 um corridor between them, and rows of 191.34, 191.34 and 118.78 um
with a channel of 99.7 um between rows 1 and 2 and a halo of 21.1 um above row
3. The reorder pair is 784.5 x 226.9 um with a channel of 98.2 um. It stands
230.2 um in from the core's east edge and 151.2 um above its south edge, over
the read-data pins. With 30 um to the east edge, the logic between the pair and
the column pins overflowed global routing, so the pair was moved west. The
column reducer uses the 1,120 um strip east of the bank and north of the reorder
pair. No macro is turned (R0 or MX only), so each macro's Metal4 supply bars
cross the Metal5 straps above it.

Rows are cut under every macro with 2 um of clearance (``cut_rows``). The Metal1
rails follow the rows, so they stay off each macro's own Metal1, which LVS
would otherwise report as a fault at every crossing. A placement blockage 8 um
wide round every macro keeps cells off its edges and its pins reachable. The
pocket between the row-1 macros and the gap between rows 2 and 3 are blocked,
and the corridor has a soft blockage, so that global placement leaves it free
for routing and only repair buffers use it.

The bank channel holds the write data, lane mask, address, enable and capture
flops of the four 512x64 macros, 352 in the RTL. As scan flops they take about
22,400 um2, 14% of the channel's 100 x 1,569 um. The coarse pair's 156 flops sit
below row 3.

Pins
~~~~

The south edge carries 345 pins in four groups, west to east, LSB west. The
pins are on Metal2 at a pitch of 2.88 um, with at least four pitches between
groups. Each group is centred on the logic that registers it: the acquisition
tap under the lo column of the bank, where the reducer sits, the read request
on the middle of the core, the read data on the reorder pair, and the column
output between the read data and the east edge. Positions are pin centres in
die coordinates.

=================  ====  ======================  ==================================================================
Group              Pins  x (um)                  Order, west to east
=================  ====  ======================  ==================================================================
acquisition tap    132   226.56 to 603.84        ``clk_acq``, ``acq_valid``, ``acq_channel``, ``acq_data``
read request       36    1,336.80 to 1,437.60    ``rd_req_valid``, ``rd_req_ready``, ``rd_req_addr``, ``rd_req_tag``
read data          137   1,933.92 to 2,325.60    ``clk_core``, ``rd_rsp_valid``, ``rd_rsp_ready``, ``rd_rsp_tag``,
                                                 ``rd_rsp_data``
column output      40    2,484.48 to 2,596.80    ``col_valid``, ``col_ready``, ``col_data``, ``clk_pix``
=================  ====  ======================  ==================================================================

The west edge carries 122 pins on Metal3 at a pitch of 2.52 um, north to south
from y = 732.06 um, 20 um below the coarse macros, to y = 427.14 um. They are
``clk_cfg``, the AXI4-Lite ``cfg_*`` pins and ``cfg_irq`` (100 pins), then
``rst_*_n``, ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out`` (22
pins). Signals route on Metal2 to Metal5, and nothing is drawn above Metal5
except the supply straps on TopMetal1.

Power grid
----------

==========  ===========  ==============================================================
Layer       Direction    Use
==========  ===========  ==============================================================
Metal1      horizontal   cell rails, 0.44 um, on every row boundary, cut with the rows
                         under the macros
Metal4      vertical     the macros' own supply bars
Metal5      horizontal   straps over each macro only, 2.0 um at a pitch of 12.0 um,
                         across its Metal4 supply bars
TopMetal1   vertical     VDD and VSS straps of 3.2 um, one pair every 50.4 um from an
                         offset of 12.6 um, the block's supply pins
TopMetal2   horizontal   none, the chip's layer
==========  ===========  ==============================================================

The Metal1 rails are joined to the TopMetal1 straps by via stacks wherever they
cross. The core has no Metal5 straps, which departs from the planned grid. That
grid also ran Metal5 straps across the core to spread current between the
TopMetal1 straps. Three ways of adding them were tried on the frozen netlist's
floorplan, and pdngen refused each:

- Metal5 stripes in the core grid, joined to TopMetal1, stopped with PDN-0178
  and PDN-0179, because the repair of the cut Metal1 rails at the macro
  channels then failed.
- A second grid over the first with ``-existing`` stopped with PDN-0188.
- Joining Metal1 to Metal5 directly, with at most two columns and one row of
  cuts, built via stacks as wide as the core on Metal2 to Metal4 over every
  strapped rail, which would block vertical routing.

Metal5 runs parallel to the rails, so a Metal5 strap joins a rail only where it
lies over it, and a TopMetal1 strap of its own net already crosses every rail
every 50.4 um. The via stacks therefore carry the current that the straps would
have spread. The routed layout's static IR drop and DC electromigration
figures, fed at the chip's TopMetal2 crossings, are given in the README with
their run. Over each macro, within a halo of 2 um, the Metal5 straps join its
Metal4 supply bars, and the TopMetal1 straps that cross the macro land on them.

The macros' Metal4 supply bars do not all run the full height. VDD! covers only
the lowest 38.8 um (the periphery), VDDARRAY! the part above 45.5 um, and VSS!
the whole height. The Metal5 straps therefore cross each macro in both bands,
and VDDARRAY! is joined to VDD. In flipped macros the periphery band lies at
the top of the outline.

Static IR drop must stay within 2.5% of the supply on each rail, fed from the
TopMetal1 pins where the chip's TopMetal2 straps cross them. An allowance of
100 mW at 1.2 V spread over the core outside the macros (an estimate) puts
about 11 uA on a Metal1 rail between two VDD straps, and 0.307 ohm/um over
50.4 um, fed from both ends, gives about 0.02 mV. The rails take little of the
budget, and the rest is left to the via stacks, the TopMetal1 straps and local
peaks at the SRAMs. The block's static IR drop is judged by the sign-off run,
and the chip's own drop to the block's pins adds to it.

Test
----

Every flop is a ``sg13g2_sdfrbpq_1`` scan flop. The RTL declares the scan
ports and ties ``scan_out`` low, and the flow stitches eight chains after
placement (``flow/stitch.tcl``). A chain holds the flops of one clock domain
only, so no lockup latch is needed. The clk_core flops, gated and ungated
together, are split into chains 0 to 3 and the clk_acq flops into chains 4
and 5, with lengths that differ by one flop at most.

=====  ========  =====  ===========
Chain  Clock     Flops  Length (mm)
=====  ========  =====  ===========
0      clk_core  1,700  39.1
1      clk_core  1,699  33.6
2      clk_core  1,699  35.9
3      clk_core  1,699  39.7
4      clk_acq   1,144  32.3
5      clk_acq   1,143  21.9
6      clk_cfg   267    6.1
7      clk_pix   116    8.0
=====  ========  =====  ===========

The figures are those of the chains stitched on placement 6 of commit 0b5f694,
9,467 scan flops in all. The length is the Manhattan distance from ``scan_in``
to ``scan_out`` through every flop of the chain.

The stitch stage finds the scan flops by their master, and the domain of each
by tracing its clock pin back through buffers and regional gates to a clock
port. Each domain is cut from south to north into bands of equal flop count,
one band a chain, in the order of the chains' ports. A chain runs through its
band in an even number of east-west strips, so it starts and ends at the west
edge next to its ports, and reversing short stretches of up to 40 flops where
that shortens the chain removes most jumps between strips. The first stage of
every synchronizer (``meta_q`` in ``rdd_sync`` and ``rdd_reset_sync``, 117
flops) may sit anywhere in a chain but last, because a first stage can be
metastable in functional mode and must not drive a port. The tie cells on
``scan_out`` are removed. Every scan port gets its own buffer, and the scan
enable reaches the SCE pins through a buffer tree that the stage builds by
repair.

In shift mode every clock port carries 40 ns, ``scan_en`` and ``test_mode``
are held at 1, every regional gate is open through SCE, and the tester holds
every reset port high. In test mode every ``rdd_reset_sync`` passes its reset
port straight through, so a FIFO side takes the AND of two reset ports, and
shifting through the synchronizers' flops can't reset a chain. Scan in and out
are timed at 8 ns of the 40 ns period.

``make check-scan-shift`` simulates the stitched netlist in Verilator, with the
cells taken from the kit's Liberty, the clock gate from its own model and the
SRAMs as black boxes. Each chain is shifted a 52-bit pattern: a 12-bit marker
(1110, the chain number in three bits, 10000) and then 0011 ten times. The
marker cannot occur in the 0011 background, so the cycle at which it leaves a
chain measures the chain's length. The check passes when every chain returns
the whole pattern after exactly its length in cycles, and the chain lengths
add up to the number of scan flops in the netlist. ``SCAN_NETLIST`` points it
at a later netlist. ``make check-scan-shift-fault`` ties the scan input of one
flop in the middle of chain 2 low in a copy of the netlist, and the check must
then fail on chain 2 alone. A run takes about 75 s, most of it compilation.

Size
----

The planned size is that of the full-size netlist at ``BOUNDARIES_PER_WORD``
= 4, with the function unchanged. It is about 63,000 instances at the
floorplan, after the synthesis buffers are removed, and about 75,000 routed,
since the clock tree, hold repair and placement buffering add to the count.
The frozen netlist (ba4365e) has 63,268 instances at the floorplan, and its
routed layout (route 9) has 77,350 placed cells without fill, with 9,562
flops.

The requirements estimated about 31,000 instances as placed. The block needs
about twice that, because it keeps its 128-bit, 16-lane datapaths in flops
and has a 32 x 33 mean multiplier and two column walkers with 44-bit position
adders. ``BOUNDARIES_PER_WORD`` is not lowered, because 4 is the smallest
setting that keeps the 14-cycle latency. The first trial netlist, from which
the floorplan was first derived, is given for comparison.

===================================  ======================  ============  ===================  ===================
Item                                 Requirements' estimate  Plan          First trial netlist  Netlist of 0b5f694
===================================  ======================  ============  ===================  ===================
instances at the floorplan           about 31,000, placed    about 63,000  58,761               62,653
instances routed                                             about 75,000                       75,595
flops                                                                      8,319                9,467
standard cells (um2)                                                       859,899              930,600
scan replacement (um2)                                                     120,752              137,415
cells, scan and port buffers (um2)   about 600,000                         984,040              1,071,404
core (um)                            2,374 x 1,187                         2,668.80 x 1,334.34  2,729.28 x 1,364.58
utilization at the floorplan         52%                                   51.94%               52.00%
===================================  ======================  ============  ===================  ===================

The outline is computed from the netlist at 52% until RTL freeze, when it is
fixed. At the freeze (ba4365e) it is a core of 2,736.96 x 1,368.36 um.

The block keeps its wide data in flops. The 16-lane datapaths carry 128-bit
words through the acquisition port register and lane tree, the two response
registers and read capture, and the reducer's word register and two
reduction stages with a min, max and sum for every lane. The column mean needs a
32 x 33 multiplier, split over two stages. Each of the two column walkers holds
an end generator with its batch adders and a window of 3B flagged ends. The
9,467 flops take 49 um2 each, 464,000 um2 before scan replacement adds 14.5 um2
to each.

A smaller ``BOUNDARIES_PER_WORD`` would shrink the segment selects, the small
multipliers and the walkers, but 4 is the smallest setting that keeps the
14-cycle latency at a step of 1.0, so it is kept.

Sizes and margins
-----------------

=========================================  =================  ======================================
Item                                       Value              Derivation
=========================================  =================  ======================================
entry FIFO depth                           8                  at most 62.5 M entries/s against
                                                              117.5 M pops/s, plus about 3 core
                                                              cycles of pointer synchronization
                                                              and 1 clk_acq cycle of the open
                                                              slot
output FIFO depth                          16                 room flag for one pass of up to 8
item queue                                 5                  behind ZOOM, one pass each
pyramid entry queue                        5                  one entry a cycle with 3 reads in
                                                              flight and 2 queued
pyramid landing queue                      3                  reads in flight when ZOOM stops
response registers                         2 words            registered ``rd_rsp_ready`` at one
                                                              response a cycle
tags                                       64                 6-bit tag, one reorder word each
input logic after ``rd_req_ready``         4.85 ns            8.51 - 3.4 - 0.26
input logic after ``col_ready``            7.66 ns            13.468 - 5.4 - 0.405
AXI input logic                            8.01 ns            17.02 - 8.5 - 0.511
column sum width                           32 bits            255 x 2^24 < 2^32
position width                             36.16              (2^24 + 2,048 x 2^24) < 2^36
walker column ends                         28.16              (B + 2) x 2^24 < 2^28 for B <= 8,
                                                              because a walk stops at the first
                                                              column past the record
latency at step 1.0, B = 4                 13 cycles          budget 14
reset length                               272.3 ns           longest chain 125.6 ns
=========================================  =================  ======================================
