Protocol models
===============

Two parts of tipton-rdd are protocols rather than data paths: the tagged raw
read port with its reorder buffer, and the pyramid that is read while it is
written. Each has a Murphi model in ``model/``, checked with Rumur. The first
model is a message model, in which every agent moves on its own and a message
that its receiver does not expect is an error. The second is a cycle model of
the pyramid writer, the bank and the readout, with one rule per ``clk_core``
edge.

``make -C model`` generates each verifier with ``rumur --threads 2``,
compiles it with ``cc -O2 -mcx16``, runs it and prints its state count and
run time. The target fails on a counterexample, a failed assertion or
invariant, a liveness violation, a deadlock, a verifier runtime error (an
out-of-range value or a read of an undefined field) or a run longer than
five minutes. Idle fields (empty port registers, free reorder slots, an
inactive snapshot) are undefined rather than zero, so they do not multiply
the states. The models run outside CI.

Tag and reorder protocol
------------------------

The model (``model/tag_protocol.m``) contains these agents:

* the zoom mapper, which issues raw reads in word order with tags taken in
  order,
* the request port register (``rd_req_valid``, ``rd_req_tag``) and a hub
  whose ``rd_req_ready`` may stay low,
* the hub, which holds every accepted read and returns them in any order,
* the response port register (``rd_rsp_valid``, ``rd_rsp_ready``),
* the reorder buffer and the column reducer,
* the ZOOM gate, which closes and opens at any time while a readout runs,
* an abort, which can come at any time during a readout,
* a core reset (``rst_core_n``) of the block and the hub together.

It is checked with 4 tags and 8 words per readout, so every tag is reused
once within a readout, up to four responses are outstanding and any two
can return out of order. A readout may follow another one. The abort can come in any
state of a running readout, and the reset in any state.

The following properties are checked:

* the hub never holds two reads with one tag,
* a response carries a tag that is outstanding and not already stored, and
  no response reaches the port when no readout is active,
* the word of a response lands in the slot of its own tag,
* the reducer receives the words in issue order,
* every outstanding tag returns and every readout ends (liveness, from every
  reachable state), also after an abort,
* the ZOOM gate is open while an aborted readout ends.

Rules kept by the RTL
~~~~~~~~~~~~~~~~~~~~~

1. The request port register loads from the mapper only in a cycle in which
   the ZOOM enable is high (``rd_req`` load = mapper valid and ``zoom_en``
   and the register empty or ``rd_req_ready`` high). A frozen mapper keeps
   its valid high without seeing the handshake, so an unqualified load
   issues the same tag twice.
2. A request that has entered the request port register stays valid until
   the hub accepts it, also through an abort. It counts as issued from the
   cycle it enters the register.
3. A tag is outstanding from the cycle its request enters the request port
   register until the reducer consumes its word. The readout keeps two
   pointers (issued and consumed), and the mapper issues only while fewer
   than 64 tags are outstanding. A tag is never freed when its response is
   accepted, only when its word is consumed.
4. A response whose tag is the oldest outstanding tag goes to the reducer
   directly. A response whose tag follows a word already read back from the
   macros waits in the port register, and goes to the reducer directly after
   that word. Any other response is written to the slot of its tag. The slot
   of the oldest tag not yet read back is read as soon as it holds a word.
   Every word taken by the reducer advances the consumed pointer by one.
5. The response port register and a skid entry beside it are ungated and
   keep their words while the ZOOM gate is closed. ``rd_rsp_ready`` is
   registered, high while one of the two will be free after the edge, and
   low during a core reset.
6. After an abort the mapper stops and the ZOOM gate stays open. While the
   readout is not running, every response is taken and dropped at the port
   register. The readout ends when every request has been accepted by the
   hub and answered, the request port register is empty and no pyramid read
   is in flight. Slots still marked as holding a word are cleared by the
   next readout's start.
7. Every readout starts with both pointers at 0, so its first request
   carries tag 0.
8. A core reset clears both pointers, both port registers and every reorder
   slot. The hub must be reset with ``rst_core_n``. A hub that keeps a read
   across the reset returns a response that no readout expects.

What the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

* Which words a readout reads. The protocol is the same for any word
  sequence, so words are numbered 0 to 7 and a word's number is its data.
* The 64-tag size. With 4 tags the wrap, the reuse of a tag after its word
  is consumed and every out-of-order pair are already reached.
* The skid entry beside the response port register, and the wait of a
  response that is next in order in the port register. Both change when a
  word moves, never its order or its slot.
* The single-port reorder macros. A write and a read-back in one cycle
  cannot both happen, which costs a cycle per out-of-order response but
  changes no order.
* The record transfer from ZOOM into the OUTPUT region, which follows the
  same valid qualification as rule 1.
* A second abort or reset in one trace. Each is taken at most once so that
  liveness cannot be met by resetting, and the state after either one equals
  a state that is reached without it.

Pyramid publish and read path
-----------------------------

The model (``model/pyramid_publish.m``) follows one channel cycle by cycle
through the pyramid writer, its publish counts, the readout snapshot, the
write priority at the macros and the pyramid read path into the in-order
entry FIFO of the readout. Its tables are the published counts, the
snapshot, the macro contents (one "fully written" flag per block of each
level) and the entry FIFO. In each cycle an entry may arrive, the output FIFO
may or may not have room (which opens or closes the ZOOM gate), the reducer
may or may not take an item, a command may be accepted and a readout may be
aborted.

Only the stalls of the specification are modelled: a read waits while a
write takes its macro, the mapper waits for a reserved entry-FIFO slot, and
every ZOOM stage waits while its gate is closed. The pyramid read path has no
bypass.

It is checked with a record of 8 fine entries, level-1 blocks of 2 fine
entries, level-2 blocks of 4 fine entries and an entry FIFO of 5. A level-2
block therefore completes together with a level-1 block, as fine entry 255
of a channel completes level-1 block 15 and level-2 block 0 in the design.
The command chooses the coarsest level that its column allows, so fine,
level-1 and level-2 reads, raw words for unpublished blocks and every mix of
them are reached.

The following properties are checked:

* the snapshot never claims a block whose write is still pending,
* a pyramid read never returns a block that is not fully written,
* the reducer receives every pyramid entry once and in sample order, and no
  read data is lost at the entry FIFO,
* no pyramid read data arrives when no readout is active,
* a read and a write never use one macro in one cycle,
* every readout ends and every block is published (liveness, from every
  reachable state).

Rules kept by the RTL
~~~~~~~~~~~~~~~~~~~~~

1. A block is published in the edge in which its last macro write is
   performed. The count is visible from the next cycle, when the macro
   already holds the block. Publishing a block when it completes in the
   writer lets a snapshot claim it while its write is pending.
2. Fine min/max and fine mean of one entry are written in the same cycle,
   and so are the coarse min/max and coarse mean of one block.
3. The coarse macros take one write a cycle. A level-1 write goes first and
   a level-2 block that completes with it is written in the next cycle, then
   published. A write still never waits for a read.
4. ``pyr_rd_ready`` is low in a cycle in which a write is loaded into the
   address flops of the macro that the read addresses (the fine pair selected
   by index bit 9, or the coarse pair for levels 1 and 2).
5. The model takes the snapshot from the counts as they stand in the
   acceptance cycle. The RTL takes it at the first ZOOM edge after
   acceptance, one cycle later. A count never includes a block whose write
   is pending, in any cycle, so the later snapshot changes only which
   blocks it holds.
6. Blocks that are not published in the snapshot are read raw for the whole
   readout, even if they are published while it runs.
7. A read transferred at edge t is performed by the macro at t+1 and held in
   the capture flops from t+2 (``pyr_rsp_valid`` for one cycle). The capture
   flops are behind PYRAMID, and a read in flight holds that gate open. The
   model's entry FIFO is built as a three-place ungated landing queue in
   front of a 5-entry entry queue behind ZOOM. An entry goes straight into
   the entry queue at t+3 when ZOOM runs and the landing queue is empty, and
   otherwise into the landing queue, which moves one entry a cycle into the
   entry queue while ZOOM runs.
8. The mapper issues a pyramid read only when the entries held plus the
   reads in flight (address flops, macro output, capture flops) are fewer
   than the entry queue's depth. With this rule one pyramid entry a cycle
   needs a depth of 5.
9. A readout, ended normally or by an abort, ends only when no pyramid read
   is in flight. The model also waits for its entry FIFO to empty, while
   the RTL clears the landing and entry queues at the next readout's start.
   Either way no entry of one readout reaches the next. Without the wait
   for reads in flight, an entry of the ended readout would reach the next.

What the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

* The other three channels. Their entries write other lanes of the same
  macro words, so they only add write cycles that stall reads, and the
  model already lets an entry arrive in any cycle.
* Entry spacing. Entries of the design arrive about 960 ``clk_core``
  cycles apart or more, while the model allows one every cycle. This widens the
  check.
* Raw words. Each block that is read raw is one item of the stream, and its
  hub latency appears as a reducer that does not take an item.
* Column arithmetic and data values. A readout is one column over the whole
  record at a chosen level limit, and a block's value is its "fully written"
  flag.
* Acquisition start, the record end at 2^20 words and the resets. A start
  or a reset aborts the readout before it clears the counts, which the tag
  model and the abort in this model cover.
* A second abort in one trace, for the reason given for the tag model.

Broken rules
------------

``make -C model broken`` builds each model once more with one rule removed
(a constant of the model set to false) and passes only when the verifier
finds the expected counterexample. Each counterexample is a bench case in
``tests/cases/``, driven by the bench run named in the table. Step counts come
from one run with two threads, and another run can find a different trace of
similar length.

.. list-table::
   :header-rows: 1

   * - target
     - rule removed
     - counterexample
     - steps
     - bench case and run
   * - ``broken-ungated_request``
     - tag rule 1
     - tag outstanding twice
     - 5
     - ``zoom_stop_request_issue.txt``, ``test=reorder``
   * - ``broken-hub_kept_over_reset``
     - tag rule 8
     - response with no readout
     - 7
     - ``core_reset_tags_outstanding.txt``, ``test=resets``
   * - ``broken-early_publish``
     - pyramid rule 1
     - snapshot claims a level-2 block before its write
     - 5
     - ``command_at_level2_publish.txt``, ``test=level2`` (one delay of 6
       clk_cfg cycles) and ``test=filling`` (delays of 0 to 40 clk_cfg
       cycles around fine and level-1 publishes)
   * - ``broken-no_reserved_slot``
     - pyramid rule 8
     - pyramid read data lost at the full entry FIFO
     - 19
     - ``zoom_stop_pyramid_reads.txt``, ``test=reorder``
   * - ``broken-early_end``
     - pyramid rule 9
     - pyramid data after the readout ended
     - 7
     - ``abort_pyramid_reads_in_flight.txt``, ``test=reorder`` (delays of 10
       to 20 clk_cfg cycles)

Results
-------

Both models pass. Times are wall-clock with two threads.

.. list-table::
   :header-rows: 1

   * - model
     - size
     - states
     - time
   * - ``tag_protocol``
     - 4 tags, 8 words a readout
     - 5,826
     - 0.1 s
   * - ``pyramid_publish``
     - 8 fine entries, entry FIFO of 5
     - 47,324
     - 4.6 s
