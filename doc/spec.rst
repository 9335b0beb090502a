=================
MOU specification
=================

The memory ordering unit (MOU) sits at the south edge of a compute-array
quadrant. It takes loads and stores from eight array request ports, holds each
operation until the ordering token it waits for is present, sends it to one of
four address-interleaved cache-bank channels, and returns load data in order on
eight consumer ports. The quadrant's 576-bit DMA fill bus crosses the block
with two register stages.

The block is built in ASAP7 for a 900 MHz core clock (``clk``, 1.111 ns) as one
flat level of about 95,000 placed cells and 12 SRAM macros. Configuration and
counters sit behind APB on its own 100 MHz clock (``pclk``), asynchronous to
``clk``. We keep the block flat because the token loop touches every unit, and
a partition boundary would only add budgets to the one path that cannot be
pipelined.

Ports, registers and the outcome of colliding requests are given in the
*MOU interface* document. This document covers the function behind them, the
pipelines and their bounds, and the physical plan.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Module
     - Count
     - Function
   * - ``mou_ingress``
     - 8
     - Request port and its ingress queue (``DEPTH`` 2, from the 2 to 6 allowed)
   * - ``mou_scoreboard``
     - 1
     - 256 token bits, two token ports, four releases and four consumes a cycle
   * - ``mou_issue``
     - 1
     - Head selection, per-channel arbiters, two-level 8-by-4 crossbar, channel
       request buffers
   * - ``mou_completion``
     - 1
     - Four completion banks, one per channel, with an outstanding bit per slot
   * - ``mou_response``
     - 4
     - Response lane of one channel: input register, completion lookup,
       alignment
   * - ``mou_write_pool``
     - 1
     - Write pool with a share for each lane, and the write-port arbitration
       of the reorder buffers
   * - ``mou_reorder``
     - 8
     - Reorder buffer of one consumer queue, valid bits, in-order drain and
       output FIFO
   * - ``mou_fill``
     - 1
     - Two register stages of the fill bus
   * - ``mou_apb``, ``mou_counters``
     - 1 each
     - APB registers and every clock crossing, event counters and sticky error
       bits
   * - ``mou_error_capture``
     - 1
     - ``ERROR_CAPTURE`` register, release 1.1 only
   * - ``mou_sram_2p``, ``mou_clock_gate``, ``mou_sync``, ``mou_reset_sync``
     - many
     - Wrappers of the macro, the ICG cell and the synchronizers

Operations and tokens
=====================

Requests
--------

A request carries ``store``, ``addr[39:0]``, ``data[63:0]``, ``mask[7:0]``,
``wait_en`` with ``wait_token[7:0]``, and ``rel_en`` with ``rel_token[7:0]``.
The enables let all 256 token IDs be used.

The channel of an operation is ``addr[s+1:s]``, where ``s`` is the core's
applied ``INTERLEAVE`` value (reset value 6, so each 64-byte line goes to one
channel).

- A store is posted. Its channel receives ``store`` = 1 with the address, data
  and mask unchanged and a tag of 0. It takes no completion or reorder slot,
  and the channel returns no response.
- A load goes out with ``store`` = 0, the address and mask unchanged, data 0,
  and tag ``{3'b000, slot}``, where ``slot`` is its completion slot in the
  bank of its channel.

The mask selects bytes within the doubleword at ``addr[39:3]``, and
``addr[2:0]`` plays no part in alignment. The legal load masks are the
naturally aligned ones:

- 1 byte: ``8'h01 << k`` for k = 0 to 7
- 2 bytes: ``8'h03 << 2k`` for k = 0 to 3
- 4 bytes: ``8'h0F << 4k`` for k = 0 or 1
- 8 bytes: ``8'hFF``

The byte offset is the index of the lowest set mask bit. The unit returns
bytes offset to offset + size - 1 of the channel's doubleword, right-aligned
and zero-extended to 64 bits. A load with any other mask (zero included) is
still issued and ordered normally, but with mask ``8'hFF`` on the channel,
size 8 and offset 0, so the whole doubleword comes back. Its channel
acceptance sets ``MASK_ERROR`` and increments ``MASK_ERRORS``. Store masks are
not checked.

Tokens
------

Each token ID is one bit in the scoreboard, and all bits are clear after
``rst_n``. A bit is set by a token message from the array (``tok0``,
``tok1``) or by the release of an operation (``rel_en``). It is cleared when a
head that waits on it (``wait_en``) is granted, so each set is consumed at
most once.

An operation releases its token when its channel accepts it. The release is
registered at the acceptance edge and sets the bit one edge later. A token
message is registered in the same way, so it also sets its bit one edge after
its acceptance. Ordering between a store and a later access to the same
address rests on this, because both go to the same channel and a channel keeps
its own order.

Up to six sets (two messages and four releases) and four consumes can reach
the scoreboard in one cycle. The same-cycle rules are:

- A set and a consume of one bit in one cycle leave the bit set. This is not
  an error.
- A set that finds its bit present, and not consumed in that cycle, is an
  error. The bit stays set, ``TOKEN_ERROR`` is set and ``TOKEN_ERRORS``
  counts one.
- When k sets reach one bit in one cycle, all k are errors if the bit is
  present and not consumed, and k - 1 are errors otherwise.
- When several heads wait on one present token, only the lowest-numbered port
  among them may be granted in that cycle. This holds even when that port's
  head cannot issue for another reason, and the other heads keep waiting for
  the next set.

Because a token is one bit, the unit cannot tell which set a waiter was
written for. A program must not let an operation that waits on a token reach
its queue head while an earlier waiter of that token has not been granted,
unless either of them may take the set.

Order
-----

Consumer queue ``q`` belongs to request port ``q``. A port's operations leave
its queue in order, so its loads take reorder slots in order and their results
leave ``rspq`` in request order. Operations of one port to one address reach
the cache in request order, because they go to one channel in order. Between
ports, order exists only through tokens.

Issue pipeline and the token loop
=================================

Edges are rising edges of ``clk``. Predecessor ``P`` releases token ``T`` and
is accepted on its channel at edge E0. Waiter ``W`` waits on ``T``.

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - Edge
     - Stage
     - Work
   * - E0
     - Accept
     - The channel takes ``P`` (``chN_req_valid`` and ``chN_req_ready``).
       ``P``'s release is registered.
   * - E1
     - Release
     - The scoreboard sets ``T``.
   * - E2
     - Select
     - Each head reads its token bit, eligibility and arbitration give at most
       one grant per channel, granted heads clear their tokens, take their
       completion and reorder slots and leave their queues.
   * - E3
     - Send
     - The crossbar loads the granted operation into the channel request
       buffer, and ``chN_req_valid`` is high after E3.

A waiter therefore issues three cycles after its predecessor's acceptance.

Eligibility
-----------

A head is eligible at a select edge when all of these hold:

- the head is valid
- ``wait_en`` is low, or its token bit is present
- its channel has a credit
- for a load, the completion bank of its channel has a free slot and its own
  reorder buffer has a free slot
- no lower-numbered port's head waits on the same token

Grants are computed from registered state only, so ``chN_req_ready`` never
reaches the arbiter, and the token bit read is the only late input.

Arbitration
-----------

Each channel grants one eligible head a cycle from two classes. Every head
with ``wait_en`` high is in the woken class, since it is eligible only while its
token is present and it has not issued yet. This holds whether or not the head
ever found its token absent, so a waiter that reaches its head in the cycle its
token is set competes as a woken head. Heads with ``wait_en`` low form the
plain class.

Woken heads go first, with round robin inside each class (one pointer per class
per channel, moved to the port after the one granted). To keep a stream of
woken heads from starving the plain class, each channel has an anti-starvation
count:

- A grant to a woken head while an eligible plain head of that channel lost
  increments the count.
- A grant to a plain head clears it.
- Any other cycle leaves it unchanged.
- While the count is 8, the plain class goes first, and its grant is a forced
  grant. Woken heads are still granted in cycles without an eligible plain
  head.

After a forced grant, the woken pointer of that channel moves to the woken head
that the woken class would have granted in that cycle, if there was one. That
head is then first in its class, and heads that wake after it cannot pass it.
A forced grant therefore delays a woken waiter by exactly one cycle.

The class rule does not touch the same-token priority, which acts in
eligibility before arbitration. A head that a lower-numbered port blocks on the
same token is not eligible, so it neither competes nor counts as a plain head
that lost. The count rules are also unchanged. Only heads that do not wait are
plain now, so a plain head has no more rivals in its class than before, and the
bound on how long it can lose (see Model checking) still holds.

Channel request buffers
-----------------------

Each channel has a three-entry request buffer, and ``chN_req_*`` is driven
from its head entry. A grant takes a credit and an acceptance returns it. A
streaming channel holds three operations in flight: the one at the channel,
the one between select and send, and the new grant. With two entries a channel
would grant only two operations in three cycles.

The crossbar has two levels. For each channel, a 4-to-1 pre-mux in each half
of the block takes that half's four heads, and a 2-to-1 above the channel
slice picks between the two halves.

Turnaround bound
----------------

The specification's bound is 5 cycles. We measure the turnaround from the
edge that accepts ``P`` (E0) to the edge after which ``W``'s
``chN_req_valid`` is first high. It is 3 nominally. A testbench that samples
at rising edges sees the valid one edge later and subtracts one.

The bound holds for a waiter that meets all of these:

- its token is absent at E0, and it is at the head of its queue at E1 at the
  latest
- its channel is ready at every edge from E0 until it is sent
- for a load, its completion bank and reorder buffer have a free slot at every
  select edge from E2 until it is granted
- no lower-numbered port's head waits on the same token
- no other woken head wants the same channel at E2

A waiter that becomes the head at E1, as its token is set, reads the bit at E2
like one that waited at the head, and it is in the woken class from then on.

Under these conditions the worst case is 4 cycles, with one cycle lost to a
forced grant. A head that wakes one cycle after ``W`` cannot take that cycle's
place, because the forced grant leaves the woken pointer at ``W``. The
turnaround run reaches 4 on the current RTL.

One more register stage in select would use up the last cycle of the bound,
so select must still close timing in one cycle. Such a stage would also read
token bits before the grants that it has not seen, and a bit registered for
one head belongs to the old head after a pop. It is therefore not added before
the issue-pipeline model covers it (see Model checking). It would have to
register the bits of the two front entries of each queue, use the second after
a pop, and mask for one cycle every head whose bit was not read in place or
whose token was consumed in the cycle before.

Interleave changes
------------------

A new ``INTERLEAVE`` value received by the core is held pending. From the
next ``clk`` edge every ``reqN_ready`` is low, queued operations keep issuing
with the old value, and token messages are still accepted. The value is
applied at the first edge after it goes pending that finds every ingress
queue, channel request buffer and completion bank empty.
``INTERLEAVE_PENDING`` clears at that edge, and ``reqN_ready`` rises at the
next. Every accepted write goes through this, even one of the value already
applied.

Note that the unit cannot see when a posted store has been performed, so
software must drain the cache banks of posted stores before the write.
Software must also not leave a queued operation waiting on a token that only a
later request would release, because the unit would never empty.

Response pipeline
=================

Completion table
----------------

Each channel ``c`` owns completion bank ``c`` of 128 slots. A load's entry is
written into the bank at its grant and holds the consumer queue (3 bits),
reorder slot (7 bits), size code (2 bits) and byte offset (3 bits). The slot
is any free one, and the testbench must not assume which. An outstanding bit
per slot (128 flops per bank) marks the slots in use.

The tag is 10 bits. ``tag[6:0]`` is the slot, and ``tag[9:7]`` is driven 0
and must return 0. A response whose upper bits are not 0, or whose slot is not
outstanding, is dropped, ``RESPONSE_ERROR`` is set and ``RESPONSE_ERRORS``
counts one. A response with nonzero upper bits frees nothing.

Lane pipeline
-------------

Edge E0 is the acceptance of the response on ``chN_rsp``.

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - Edge
     - Stage
     - Work
   * - E0
     - Accept
     - Tag and data into the lane's input register (A), completion bank read
       at ``tag[6:0]``
   * - E1
     - Lookup
     - Entry registered, outstanding bit cleared (B)
   * - E2
     - Align
     - Entry and aligned data registered (C), bad responses dropped
   * - E3
     - Write
     - C written into the reorder macro of its queue, or placed in the write
       pool, and the slot's valid bit set
   * - E4
     - Drain
     - Head slot valid, so the macro is read, the valid bit cleared and the head
       pointer advanced
   * - E5
     - Out
     - Read data into the output FIFO, ``rspN_valid`` high after E5

Shared write pool
-----------------

Each reorder macro has one write port, but four lanes can finish for one queue
in one cycle. Lane results that lose their port go into the write pool at E3.
The pool is split into one share for each lane, and a lane's losing result
always goes into its own share. Each share holds 8 entries of queue, slot and
data (``SHARE`` in ``mou_write_pool``), so the pool holds 32.

Each macro's write port is given out every cycle in this order:

#. a lane result or a pool entry that holds its queue's head slot (at most one
   exists)
#. the pool entry offered for the queue
#. the lowest-numbered lane that targets the queue

Each share offers at most one entry a cycle, picked a cycle ahead from the
pool's own registers. It offers its head entry if it holds one. Otherwise it
offers an entry of a queue that no other share offers, and the shares take
turns for a queue, starting from a share that rotates every cycle. An offered
entry loses only to a lane result that holds the head, and it is offered again
later. A pool entry that becomes its queue's head therefore waits only for the
heads that its own share offers before it, and lanes that stream to a queue
cannot hold a share's entries back.

Shares whose channel had a response on offer at the previous edge
(``chN_rsp_valid``, registered in the pool) go first for a queue, and the
turns apply within each of the two groups, so the shares of lanes with
responses waiting drain ahead of those of idle lanes.

One pool with a share per lane replaces a write buffer per queue. With a buffer
per queue, a lane had to hold when the buffer of its target was full, and a
later head response for another queue waited behind it for more than 7 cycles.
With a single pool for all lanes, a lane that flooded one queue filled the pool
and lowered the ready of every lane. With a share per lane no lane ever holds,
and back-pressure appears only at the ``chN_rsp_ready`` of a lane whose own
share is short of room.

The credit rule keeps lanes from holding. ``chN_rsp_ready`` is a register. Its
demand counts every response of lane ``N`` that may still lose its port:

- the result in arbitration, unless it holds its head, because a head always
  wins
- the results in the lookup and alignment stages
- the response that may be accepted at this edge, while the ready is high
- the response that the raised ready admits at the next edge

The ready is high for the next cycle while the free entries of lane ``N``'s
own share exceed the demand, so one entry is kept back. It is also high while
the response on offer holds its queue's head and the free entries cover the
demand. The completion bank is read at the offered tag at every edge with
``chN_rsp_valid`` high, so the entry of a response that waits for the ready is
known in the next cycle, and a head raises the ready one edge after its offer.
The kept entry makes this safe: a lane that the first rule holds has the
head's credit, and a source that swaps its offer after the read still finds
an entry, although that swap uses the credit of the next head until the share
drains.

An entry is free when it is empty, or when it is offered and leaves at this
edge for certain, which holds for a head and for an entry of a queue that no
lane targets in that cycle. Each term moves on by at most one stage a cycle
and each cycle admits at most one new response, so every result that loses
finds a free entry of its share. The rule reads lane ``N`` and its share only.
A lane whose results never lose their port, for example one that returns only
head responses, keeps its share empty and its ready high, whatever the other
lanes do.

A streaming lane asks for 5 free entries and one kept back, so a share of 8
lets it stream on while two of its entries wait. We sized the share with loads only at four
responses a cycle, each port sending its consecutive loads to consecutive
channels so that the lanes meet on queues at random. Without the kept
entry, shares of 5, 6 and 7 entries gave about 2.9, 3.6 and 3.99 responses a
cycle. The same traffic is
the second phase of the workload run, which gives 3.997 on the current RTL.

Reorder buffers and drain
-------------------------

Reorder buffer ``q`` holds 128 slots in its macro, with a valid bit per slot
in flops, a head pointer and a ring of slots taken in order at grant. A slot
is free again when it drains. The drain reads the head slot when its valid bit
is set and the output FIFO has room for the data even if nothing leaves the
port. Because a valid bit is set at the write edge, the drain reads a slot one
cycle after its write at the earliest and never depends on the macro's
read-during-write behaviour.

``rspN_valid`` and ``rspN_data`` come from the output register, which with two
skid entries forms a three-entry output FIFO. The drain thereby reads from
registered state only and sustains one response a cycle.

Latency bound
-------------

The specification's bound is 7 cycles. A load becomes the oldest result that
its consumer port owes at the edge after the one that transfers the result
before it on ``rspN``, or at its acceptance on ``reqN`` if no result is owed
before it. Its latency starts
at the first edge from then on at which its response is offered on
``chN_rsp`` or has already been accepted, and it ends at the edge after which
``rspN_valid`` is first high for it. A response accepted at the edge at which
its latency starts takes 5 cycles nominally (write at E3, read at E4, output
at E5). The bound holds while ``rspN_ready`` stays high, and the testbench
drops a measurement in which ``rspN_ready`` is low at an edge before
``rspN_valid`` rises. It measures every load in every run this way.

A wait for ``chN_rsp_ready`` ahead of E0 is part of the latency. A head result
always wins its write port, and a head on offer raises its lane's ready one
edge after its first offer on its own credit (Shared write pool), so it is
accepted at the second edge and reaches ``rspN`` within 7 cycles whatever
the other lanes and the lane's own share hold. This holds while the bank
keeps each response on offer until it is taken. Each offer that a bank
changes after the ready has risen for a head adds a result to the lane's
share, and a later head of that lane may then wait longer for the ready. No
result is lost. A load that is still a later
result when its response is offered is read at every edge, so it raises the
ready one edge after it becomes the head.

A channel must not return a response in the cycle of its request's
acceptance. This is an integration rule, and the unit does not check it.

Error capture
=============

Release 1.1 adds the ``ERROR_CAPTURE`` register, which holds the class,
source and identity of the first error recorded while its ``VALID`` bit is
clear. Its fields and access rules are given in the *MOU interface*
document, section ERROR_CAPTURE. The change is a patch on the release 1.0 RTL
(``eco/error_capture``), which make applies to a copy. The released RTL, its
database and its sign-off stay as they are, and the physical change is an ECO
on the release 1.0 database. The counters and ``STATUS`` bits are unchanged.

Identity registers
------------------

Each source registers the identity of its error in the cycle in which release
1.0 already finds the error. The new registers take the error terms that
release 1.0 computes and never compute them again, so there is no second
token-bit read, slot check or mask decode. Every new register is a plain flop
with a synchronous reset, loaded every cycle, except where the table says
otherwise.

.. list-table::
   :header-rows: 1
   :widths: 14 30 30 26

   * - Class
     - Error term of release 1.0
     - New registers
     - Found in the cycle before
   * - token
     - The set error of each of the six sources in the scoreboard, whose
       register ``error_flags`` gives the source
     - ``error_id``, the token of the lowest failing source, or 0
     - E1 of the token loop, where the set reaches its bit
   * - response
     - A valid align stage without a lookup hit, which the lane reports as
       ``response_error``
     - ``align_tag_reg`` (gated with the align stage) and ``error_tag_reg``,
       the dropped tag or 0, in each lane
     - E2 of the lane pipeline, where the response is dropped
   * - mask
     - A load arriving at its channel request buffer with the illegal-mask
       flag of its launch register
     - ``launch_mask`` beside each launch register (gated with it), holding
       the requested mask, and one stage of ``mask_error_valid``,
       ``mask_error_channel``, ``mask_error_queue`` and ``mask_error_mask``
       for the lowest failing channel
     - E3 of the issue pipeline, where the load reaches its buffer

The launch register already replaces an illegal load mask with ``8'hFF``, so
the requested mask needs a register of its own. Its consumer queue is the
port of the one-hot registered grant of its channel. A mask error is found
when the load reaches its buffer, one cycle after its grant, but counted in
``MASK_ERRORS`` only when the channel accepts it. A load held in its buffer by
``chN_req_ready`` can therefore be in ``ERROR_CAPTURE`` long before it is
counted.

Capture register
----------------

``mou_error_capture`` sits beside the counters. It takes the six token flags
with ``error_id``, the four lanes' ``response_error`` and tags, and the mask
stage. An error found in the cycle before edge N is registered with its
identity at N and held in ``ERROR_CAPTURE`` from N + 1, which is E2 of the
token loop for a token error, E3 of the lane pipeline for a response error
and E4 of the issue pipeline for a mask error. The counters and ``STATUS``
show each error later, at the edges given in the *MOU interface* document,
section Access rules.

When several errors reach it at one edge, a token error is taken before a
response error and a response error before a mask error, and within a class
the lowest source. Within the token class the lowest failing source is the
one whose ID ``error_id`` holds, so the two always agree.

- ``VALID`` is a plain flop without a clock gate. At each edge it takes
  ``(VALID & ~clear) | error``, so a clear at the edge of a new error leaves
  it set.
- ``CLASS``, ``SOURCE`` and ``DETAIL`` sit behind a ``mou_clock_gate``
  enabled by the reset or by an error while ``VALID`` is clear or being
  cleared. They draw no clock power in normal operation. A clear alone does
  not open the gate, so the fields keep the last error after it.

The gate never blocks the clear or the reset of ``VALID``, and a part that
leaves scan with ``VALID`` set is cleared by ``rst_n`` or by a write.

Read and clear
--------------

The APB side decodes 0x02C in the ``pclk`` domain. A read goes to the core as
a register read of index 11, and the core's snapshot takes the register at
the edge of the command, as for ``STATUS``. A write goes to the core as the
clear command that ``STATUS`` uses, with bit 3 of its argument set from bit 31
of the data and bits 2:0 clear, so it never clears a sticky bit. A write to
``STATUS`` sends bit 3 clear. The core registers the clear for one cycle, so
it acts at the second edge after the command, like the sticky-bit clear.
Neither access answers with ``apb_pslverr``.

The register uses the existing command and snapshot, so it adds no crossing.
It lives in the ``clk`` domain and is reset by the core reset only, after the
``rst_n`` synchronizer. ``presetn`` alone leaves it, and a read after
``presetn`` waits for the reload like any access and then returns it.

ECO on the release database
---------------------------

The physical change is made on the finished release 1.0 database, which make
rebuilds from the unchanged scripts, by ``make eco-error-capture``. The stage
writes its own database and GDS under ``build/error_capture`` and never
touches a release stage. Its steps are:

- The patched RTL is synthesized as the reference of the change, which the
  equivalence check compares with the ECO's netlist.
- The change's own logic (``eco/error_capture/eco_logic.v``) is synthesized
  alone and entered into the database. Its ports are bound by
  ``eco/error_capture/taps.tsv`` to pins of the release netlist, found by
  instance and pin name. The token term is the D input of ``error_flags``,
  the response term the D input of each lane's ``response_error``, and the
  identities are register outputs, so no token read, slot check or mask
  decode is built twice. The arrival of a bad mask is rebuilt from the
  registered grants and the launch registers' mask-error bits, because the
  release netlist has no net of its own for it. The D inputs of the 32
  snapshot bits and ten APB register inputs, and two clock-gate enables of
  the APB side, take a new driver that keeps the release input
  outside a read of index 11 or an access to 0x02C.
- New cells start at the mean of the pins that they reach and are legalized
  with every release cell locked. Fill and decap cells give way in a window
  of 2 um around each new cell. After the route, each release fill cell that
  no new cell overlaps comes back with its name and place, and the rest of
  the cleared sites take new fill cells.
- Flops are scan flops, clocked from the nearest leaf of the ``clk`` tree or
  from the gated clock of their group, and each cluster of them is stitched
  into the nearest ``clk`` chain. The capture register's clock gate takes its
  clock from the nearest leaf. Reset and scan-enable pins take the nearest net
  of their buffer trees.
- Only the changed nets are routed. Every other net is converted to fixed
  special wiring in a copy of the database, the changed nets are routed
  there, and their wires are copied back into the database. Unchanged nets
  are routed again only where they block a changed one: short routes of
  three iterations name, in their markers, the frozen nets beside a routed
  net; those are freed and the short route runs again, up to three times,
  until it names no new one. The full route then runs with them free.
  Clock nets that the change does not touch stay frozen even when a marker
  names them.

The goals of the ECO configuration come from the second trial
(runs/error_capture_eco.rst), the first to reach a finished database, where
sign-off counted 815 cells added, none moved and 3,574 nets routed again:

- cells added at most 1,000, the trial's 815 with room for the hold and slew
  repair that the trial lacked;
- cells moved none;
- nets routed again at most 3,600, the trial's count.

Memories
========

All 12 macros are ``fakeregfile_128x64`` from the ASAP7 platform, each 8.36 x
33.6 um with one read port (``rclk``) and one write port (``wclk``) with a bit
mask, every signal pin on the left edge on M4. The four completion banks and
the eight reorder buffers take one each. ``mou_sram_2p`` wraps the macro.

The macro's Liberty view charges both clock pins on every edge, with no
enable condition (about 4.85 mW a macro when both pins run at ``clk``). The
wrapper therefore clocks each port through its own ``mou_clock_gate``,
``rclk`` enabled by the read enable and ``wclk`` by the write enable, with the
gate's ``SE`` pin on ``scan_en``. ``ren_in`` and ``wen_in`` keep the enables,
so an edge that ``scan_en`` lets through a gate neither reads nor writes.
``rdata_out`` holds while the read port is idle, as before.

Each enable has to meet the setup time of its gate beside the macro, so two
of the four come straight from a register. The completion bank's read gate
takes ``chN_rsp_valid`` from its port, with the bank flush with the south edge
in its channel's slice:

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - Port
     - Enable
     - Logic after the register
   * - completion bank, read
     - ``chN_rsp_valid``, with the address from ``chN_rsp_tag[6:0]``
     - none
   * - completion bank, write
     - valid of the entry write stage
     - none
   * - reorder buffer, write
     - write valid of the pool, registered from the lane targets and pool
       offers of the next cycle
     - none
   * - reorder buffer, read
     - drain read
     - 128-to-1 select of the valid bits at the head, a 7-bit compare with
       the last write and the output FIFO flags (8 cells in synthesis)

The drain read stays on registers only. Its next value depends on the pool's
write slot of the same cycle, which arrives late, so it is not registered.

The platform ships a Verilog model with other ports and only a typical Liberty
view. We therefore use our own model (``sim/fakeregfile_128x64.sv``) with the
macro's real pins:

- A read with ``ren_in`` high registers the word at ``raddr_in`` on ``rclk``.
  ``rdata_out`` holds its value while ``ren_in`` is low.
- A write with ``wen_in`` high stores the bits selected by ``wmask_in`` on
  ``wclk``.
- A read of the address written at the same edge returns the old word.

The RTL never depends on the last rule. Every timing figure through a macro
rests on the typical-only view, which sign-off derates by 10%, and is an
estimate. The typical view gives 218 ps from clock to read data and 50 ps of
setup and of hold at the inputs.

Clocks, resets and crossings
============================

Clocks
------

``clk`` (1.111 ns) and ``pclk`` (10 ns) enter on the west edge and are
asynchronous to each other. In the ``shift`` mode both run at 10 ns. The
twelve macros are on the ``clk`` tree, and their 50 ps hold time needs hold
buffering at the macro pins.

The function holds at any ratio of the two clocks with neither faster than
its rated clock, because every crossing is a handshake on levels whose words
are held until the other side has taken them (see Crossings). Cycle counts in
these documents are for the rated clocks. The ``presetn`` row of Minimum reset
lengths is stated for any such ratio, and at other clocks the ``rst_n`` row
must be worked out again by the rules of that section.

Clock tree
----------

Each tree starts at its pin on the west edge. The tree builder makes an
H-tree for the registers on the ungated clock, one for the clock gates, and a
small tree below each gate. Every clock buffer is ``BUFx12_ASAP7_75t_SL``,
because SLVT buffers keep the insertion delay low, and with it the share of
the OCV derates that falls outside the common clock path. Clock wires are
estimated at M5's resistance and routed on M4 to M7.

Each register-file clock pin is driven by its own clock gate in
``mou_sram_2p``, placed beside the macro's clock pins, and the gate drives
nothing else. On the clock-gate tree these 24 gates would clock their macros
about 200 ps ahead of the registers that write and read them. Their ``CLK``
pins therefore leave ``clk`` before the tree is built and join the net that
drives the nearest ungated leaf buffer afterwards. A macro is then clocked one
gate delay after the registers around it, and its gate's enable is timed
against a leaf-level clock. A leaf of the clock-gate tree is never used for
them, because gates are clocked about 200 ps ahead of the registers they feed.

Every other clock gate sits ahead of its own tree, so its enable has about
200 ps less time than a register path. The repair after the tree covers these
paths.

Reset synchronizers
-------------------

No ASAP7 scan flop has an asynchronous clear, and an asynchronously asserted
reset feeding synchronous reset logic is untimed and could clear only part of
a register group. Each reset pin therefore passes through ``mou_reset_sync``,
two plain flops of its own clock, for both assertion and release, and every
functional register uses a synchronous reset.

For the edges R1, R2, R3 after the pin changes, the first flop samples it at
R1, the internal reset changes after R2, and registers first act on it at R3.
A transfer completed at R1, R2 or R3 after ``rst_n`` falls is lost, and every
``ready`` of the domain is low after R3. After the pin rises, R3 is the first
edge at which the logic runs.

A register group with a reset behind a clock gate has reset in the gate's
enable, because a synchronous reset needs the clock.

Each reset alone
----------------

While ``rst_n`` alone is low:

- Every ``clk`` register is cleared: queues, token bits, arbiters, channel
  buffers and credits, outstanding bits, lanes, the pool, reorder valid bits
  and pointers, output FIFOs, counters, sticky error bits, ``ERROR_CAPTURE``
  in release 1.1, and the core copy of the configuration (``INTERLEAVE`` 6,
  not valid, nothing pending). Macro contents are left as they are, because
  valid and outstanding bits guard them.
- Every ``reqN_ready``, ``tokN_ready`` and ``chN_rsp_ready`` is low, and every
  ``chN_req_valid`` and ``rspN_valid`` is low.
- The fill bus keeps passing data. Its registers have no reset.
- The APB registers keep their values. Reads of ``ID`` and ``INTERLEAVE``
  complete, and every access that needs the core (an ``INTERLEAVE`` write,
  ``STATUS`` and the counters) waits until the core has left reset and
  answers.

All tokens and operations in flight are lost, so the array must restart its
graph. ``rst_n`` must also reset the cache-bank side of the four channels,
because the unit cannot tell a response to a request sent before the reset
from one sent after it. This is an integration rule, and the testbench's
channel models follow it.

While ``presetn`` alone is low:

- The APB registers and the ``pclk`` side of every crossing are cleared,
  ``apb_pready`` is low, and nothing is sent to the core. The core's
  configuration, counters, sticky bits and, in release 1.1,
  ``ERROR_CAPTURE`` are unchanged.
- The core runs on. Its ports behave as if nothing happened.

Configuration resend and reload
-------------------------------

The two copies of the configuration are kept equal across a reset of one
domain alone:

- After a core reset, the core asks the APB side for its configuration, the
  APB side sends its held ``INTERLEAVE`` value, and the core applies it at
  once, because the unit is empty. ``CONFIG_VALID`` then sets, and only then
  do ``reqN_ready`` and ``tokN_ready`` rise. ``chN_rsp_ready`` may rise at R3,
  because no response is outstanding after a reset.
- After an APB reset, the APB side reloads ``INTERLEAVE`` from the core
  (the newest value the core has received, pending or applied) and sends
  nothing. ``apb_pready`` stays low for every access until the reload is done.
  A software write is the only way to change the core's value.
- After both resets, the APB side reloads the reset value and sends it back, so
  both copies hold 6. The core answers a reload in any state outside reset,
  including while it waits for its configuration, so the two requests cannot
  wait on each other.
- If ``rst_n`` falls while the reload after ``presetn`` runs, both copies end
  with the core's value or with 6, and every read returns the value that the
  core uses.

``CONFIG_VALID`` must be set after the later of the two resets ends, within 16
``pclk`` cycles at the rated clocks.

Minimum reset lengths
---------------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Minimum length
   * - ``rst_n``
     - 40 ``clk`` cycles, and 4 ``pclk`` cycles
   * - ``presetn``
     - 4 ``pclk`` cycles, and 3 ``pclk`` cycles plus 5 ``clk`` cycles

Every term of a row must hold. They come from the synchronizers that see
each reset and from the handshake between the clocks:

- A synchronizer needs the pin low at two edges in a row to be sure of
  asserting its output for one edge. Four cycles of its own clock cover that
  with a cycle of margin at each end.
- A reset also forces its side of every crossing to idle. The other domain
  samples those levels through two flops of its own clock, so they must be
  held for four cycles of that clock (two to pass the synchronizer, one for
  sampling uncertainty and one for its logic to act). The handshake then always
  passes through idle.
- For ``rst_n`` that is 4 ``pclk`` cycles, or 36 ``clk`` cycles at the
  nominal clocks. The forced levels follow the pin through the ``clk``
  synchronizer, which can shorten them by one cycle at each end. We add those
  two cycles and two of margin, which gives 40 ``clk`` cycles.
- A command that the APB side starts at R1 or R2 of ``presetn`` can still
  reach the core, which accepts it and raises its acknowledge. The APB side
  waits for an acknowledge that it has seen to fall before it sends again, so
  that acknowledge must reach the second flop of its ``pclk`` synchronizer by
  the second ``pclk`` edge after the pin rises, the last edge before the APB
  side's logic runs. Otherwise it ends the reload that follows the reset with
  the cut command's snapshot. R2 comes at most 2 ``pclk`` cycles after the pin
  falls. The core's request synchronizer takes the request within one ``clk``
  cycle of R2, and its second flop, the accept and the acknowledge take one
  ``clk`` cycle each. The acknowledge's synchronizer takes it within 2
  ``pclk`` cycles, and the second edge after the pin rises can come 1
  ``pclk`` cycle after it. The pin must therefore stay low for 3 ``pclk``
  cycles plus 4 ``clk`` cycles, and we add one ``clk`` cycle of margin. The
  sum also holds the forced levels of ``presetn`` for more than 4 ``clk``
  cycles.
- At the rated clocks the 4 ``pclk`` cycles bind (40 ns against 35.6 ns for
  the sum). In the ``shift`` mode, where both clocks run at 10 ns, the sum
  binds at 80 ns, which is 8 cycles of either clock.

The sum binds when a ``clk`` cycle is longer than a fifth of a ``pclk``
cycle. The bench runs at the rated clocks only and tests ``presetn`` at 4
``pclk`` cycles, so the sum is derived here and not simulated.

The ``clk`` pipelines need only one edge in reset, because every stage
resets at the same edge.

Crossings
---------

Every crossing is in ``mou_apb``. The APB side sends one command at a time
(configuration word, register read, sticky-bit clear or reload, and in
release 1.1 the ``ERROR_CAPTURE`` clear, which is a clear command) as a held
word with a request level, and the core answers with an acknowledge level and
a held snapshot for reads. The core also has a configuration request level,
which its reset raises and the next configuration word clears. Each level
passes through a ``mou_sync``.

The handshake is four-phase on levels rather than on toggles, so a reset of
one side alone can never be read as a new command. A reset forces its own
request and acknowledge levels low, which drops a command not yet taken or
repeats one still in flight. Repeating a command is harmless. The held command word and snapshot
have no reset, so neither can change while the other side samples it.

Each crossing is bounded by ``set_max_delay -ignore_clock_latency`` of one
``clk`` period with ``set_false_path -hold``, and the reset pins are
asynchronous inputs bounded the same way.

Test
====

Every register is a scan flop except the first stage of each synchronizer.
Chains are kept per clock domain, stitched in placement order, and shift at
100 MHz. There are 32 chains on ``clk`` and one on ``pclk`` (``scan_in[32]``
and ``scan_out[32]``), and the flops of a domain are split evenly among its
chains. The chains are inserted by our own odb script after global placement,
because ``scan_replace`` fails on ASAP7. Until then ``scan_out`` is tied low,
and simulation and equivalence hold ``scan_en`` low.

Register groups with an enable are clocked through ``mou_clock_gate``, an
``ICGx1_ASAP7_75t_R`` whose ``SE`` pin takes ``scan_en`` so that gated
registers shift. The fill bus registers load every cycle and are not gated.
Because internal resets come from the second synchronizer flop, which is a
scan flop, the reset pins need no special handling during shift.

Floorplan
=========

Outline
-------

The size comes from the first synthesis at SS. With ``DEPTH`` 4 it gave
85,275 cells and 14,882 flops, mostly in registers, so ``DEPTH`` was set to 2,
the lowest value allowed. At ``DEPTH`` 2 the netlist has about 78,000 cells
(77,915), 12,826 flops and 10,124 um2 of cells, and the routed block of the
first complete sign-off run has about 95,000 placed cells (95,082, taps and
fill aside). The first synthesis gave these flops by unit at ``DEPTH`` 4:

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - Unit
     - Flops
   * - Ingress queues
     - 4,296
   * - Issue
     - 2,828
   * - Reorder buffers
     - 2,792
   * - Write pool
     - 1,603
   * - Fill bus
     - 1,152
   * - Response lanes
     - 873
   * - Completion banks
     - 640
   * - Scoreboard
     - 281
   * - Counters
     - 248
   * - APB
     - 165
   * - Reset synchronizers
     - 4

At ``DEPTH`` 2 the ingress queues hold about 2,100 fewer. The newest synthesis
of the current RTL gives 79,575 cells, 13,847 flops, 165 clock gates and
13,774 um2 of area with the macros, and the write pool with its four shares
of 8 entries holds 2,561 flops.

Scan flops add about 935 um2 to the first ``DEPTH`` 2 netlist and taps about
130 um2. The twelve macros take 12 x 8.36 x 33.6 = 3,371 um2. At 53% starting
utilization the core needs about 27,500 um2. The core is 245.59 x 112.32 um
and the die 250.00 x 116.64 um, with the long edges north and south. At the
floorplan, with its scan flops, taps and macros, the current netlist fills
14,894 um2, or 54.0% of that core. It is above the planned 53% by the eighth
entry of each share, which the latency bound needs (Shared write pool), and
the die stays at its limit of 29,160 um2. The die is
wider than 2:1 so that bump columns stand on both of its edges (see Power
grid).

Bands and slices
----------------

- **North band.** Eight port slices of 25 um, port 0 at the west. Reorder
  buffer ``q`` stands flush with the north core edge in slice ``q``, pins
  toward its logic. The ingress queues, reorder valid bits, output FIFOs and
  fill stage 2 need about 2,900 um2 of cells, or 5,500 um2 of rows at 53%.
  Beside eight macros (2,250 um2), a band 33.6 um tall would offer only 3,400
  to 4,500 um2, so the band is about 45 um tall with the ingress queues below
  and beside the macros.
- **Centre band.** The scoreboard and select logic at the die centre, APB and
  counters at the west end. The pre-muxes of the crossbar sit in the west and
  east halves, so only the pre-muxed buses cross the middle.
- **South band.** Four channel slices of 50 um, channel 0 at the west.
  Completion bank ``c`` stands flush with the south core edge in slice ``c``,
  with channel ``c``'s request buffer, final 2-to-1 mux and response lane.

The macros block M1 to M4 over their area, so horizontal wires across a macro
row use M6. The first global route confirms the horizontal capacity of M4 and
M6 in the centre band.

Fill bus
--------

Bit ``i`` of the fill bus has its south and north pins at the same x, spread
evenly over the width (about 0.35 um apart over 200 um). Its stage-1 register
is placed in the lower third of the core and its stage-2 register in the upper
third at that x, so the bus runs straight.

Pins
----

Array ports sit on the north edge, cache-bank channels on the south, and APB,
both clocks, resets and scan on the west.

.. list-table::
   :header-rows: 1
   :widths: 16 16 20 48

   * - Edge
     - Pins
     - Layers
     - Contents
   * - North
     - 2,188
     - M5, M7
     - ``req0`` to ``req7`` (8 x 133), ``rsp0`` to ``rsp7`` (8 x 66),
       ``tok0``, ``tok1`` (2 x 10), ``fill_out`` (576)
   * - South
     - 1,380
     - M5, M7
     - ``ch0`` to ``ch3`` requests (4 x 125) and responses (4 x 76),
       ``fill_in`` (576)
   * - West
     - 152
     - M4, M6
     - clocks, resets, ``scan_*`` (67), ``apb_*`` (81)

Port ``q``'s pins sit above its slice, and ``tok0`` and ``tok1`` at the
middle. Split evenly over M5 (48 nm pitch, about 4,170 tracks over 200 um) and
M7 (64 nm, about 3,130 tracks), the north pins use about 26% of the M5 tracks
and 35% of the M7 tracks at the edge. The fill bus takes another 576 vertical
tracks over the full height, which is why the vertical straps are kept light
at the north edge.

Halos
-----

Macro halos are set explicitly and kept below half the gap between
neighbouring macros, which is (25 - 8.36) / 2 = 8.3 um in the north band. The
platform default of 10 um does not fit a 25 um slice.

Placement density
-----------------

The placer's target density is 0.56. After its timing-driven repair the
movable cells fill 58% of the free area, so cells spread about evenly and the
routability mode has almost no area to inflate. The mouth of the centre
channel, where the channel between reorder buffers 3 and 4 meets the centre
band just under the north macro row (x = 128 to 152 um, y = 62 to 79.8 um),
carries the largest global-route demand of the die on M2 to M6. A partial
blockage there leaves cells half of its sites during global placement, and is
removed before detailed placement.

Routing layers
--------------

Signals use M2 to M7 and clock nets M4 to M7. Global routing keeps the
platform's reserve of 0.25 of each gcell's tracks on M2, M3, M5 and M7, and
0.15 on M4 and 0.10 on M6. These two horizontal layers carry the north band's
buses and hold no cell pins, and with the reduced reserve a 0.57 um gcell
offers 9 of 11 tracks on M4 and 7 of 8 on M6, one more on each.

Power grid
==========

Bumps
-----

VDD and VSS bumps alternate on a 50 um grid aligned to the die's lower-left
corner, as a checkerboard with VDD at that corner (VDD where the sum of the
column and row indices is even). Every site inside or on the outline is a bump
of this block. We take each pad as 16 um square, and a bump feeds every strap
of its net under the part of its pad that lies on the die. The 250.00 x
116.64 um die holds 18 sites, nine of each net, or 6.25 full pads' worth of
each net once edge and corner pads are counted by the part on the die.
Sign-off feeds each net at points 4 um apart along those straps, which are
listed under ``[power]`` in the sign-off configuration.

Along the north band a net's bumps stand 100 um apart, with the nearest one of
the same net 50 um to the south. Current therefore spreads 35 to 50 um on M8
and M9 before it goes down, and these two layers carry most of the drop
outside the macros.

Straps
------

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 16 48

   * - Layer
     - Direction
     - Width (um)
     - Pitch of a net (um)
     - Notes
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - standard-cell rails
   * - M5
     - vertical
     - 0.12
     - 10.23, two sets
     - three pairs of each set to a 30.70 um port slice. The first set puts
       two pairs between neighbouring north macros, centred between their
       halos. The second set stops below the north band.
   * - M5 over macros
     - vertical
     - 0.12
     - 2.88
     - three pairs over each macro's M4 supply rails, clear of its west pins
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - the platform's density, which the crossbar over the macro rows allows
   * - M7
     - vertical
     - 0.544
     - 21.6, two sets
     - the second set stops below the north band
   * - M8
     - horizontal
     - 2.0
     - 6.0
     - widest strap the rules allow, at the 1 um spacing of long straps
   * - M9
     - vertical
     - 1.7
     - 5.56
     - nine pairs to each 50 um bump pitch, so a whole pad covers three
       straps of each net

M8 and M9 carry nothing else. The rules limit long M8 and M9 straps to 2 um
width and 1 um spacing, so each net can have at most a third of either layer.
Both layers are used to that limit, and M9 covers the whole core rather than
only the bump columns. A single strap through a checkerboard column would
join the two nets, which is why M9 alternates VDD and VSS.

In the north band (the reorder buffers and the rows beside them, y above
79.8 um) the grid takes 16 M5 pairs at full height and 24 pairs over the
macros, or 394 of the 5,208 M5 tracks, and 12 M7 pairs, or 264 of the 3,906
M7 tracks. Every rail between the north macros lies within 5.1 um of an M5
pair.

IR drop
-------

The specification's limit is 3% of VDD on each rail at 1.25 times the peak
workload's power. Static drop is linear in current, so the limit at the
measured peak is 3 / 1.25 = 2.4%, or 16.8 mV of 0.7 V. The drop is counted
from the bumps. Sign-off takes each register file at its Liberty power at the
workload's activity, and every IR figure rests on that typical-only view and
is an estimate.

The first complete sign-off run measured 129.5 mW, 89.9 mW of it in the
macros while their clocks ran every cycle, and the old grid dropped 5.35%.
With the register-file clocks gated by their access enables and the grid
rebuilt, the sign-off run of the route with clock-gate copies (commit
f0e693b, the RTL before the fix of R16) measured 61.2 mW, 21.4 mW of it in
the register files (1.78 mW each, under the specification's 2.5 mW), and a
drop of 1.44% on VSS and 1.65% on VDD, against the limit of 2.4%. Its worst
points lie at the clock buffers of the issue stage's launch registers, at
(127.7, 84.0) um. The run before it, without the copies, dropped 1.20% and
1.12% at 60.8 mW.

``make grid-estimate`` solves the grid of a database at sign-off's feed
points and resistances, with the cells at a placed run's positions or spread
evenly over the rows. On the first run's floorplan and placement it gave
sign-off's figures within 1%.

Timing budgets
==============

At 1,111 ps less 33 ps of setup uncertainty, a register-to-register path in
``clk`` has 1,078 ps. The port delays come off that for the port paths. Sign-off
applies 5% OCV derates to cells and nets, so the delay inside, before derating, must
fit in the budget divided by 1.05. Port budgets count from the mean clock
arrival at the registers, so the skew of each port register from that mean
also comes out of its budget.

.. list-table::
   :header-rows: 1
   :widths: 34 16 20 30

   * - Path
     - Outside (ps)
     - Inside (ps)
     - Inside at 5% OCV (ps)
   * - ``clk`` register to register
     - 0
     - 1,078
     - 1,027
   * - Array ports (``req``, ``tok``, ``rsp``)
     - 445
     - 633
     - 603
   * - Cache-bank channels (``ch``)
     - 610
     - 468
     - 446
   * - Fill bus
     - 555
     - 523
     - 498
   * - APB (``pclk``, 10 ns)
     - 4,500
     - 5,467
     - 5,207

Every output comes straight from a register (``scan_out`` aside), and every
input goes to a register through at most an enable or a select of that
register. The inside budget then holds the clock-to-output delay and the
wire to the pin, or the wire, one mux and the setup time.

Through a macro the 10% derate of the typical view applies. A read from a
completion or reorder macro (218 ps, 240 ps derated) leaves about 840 ps for
the wire, logic and setup behind it, and this figure is an estimate.

SLVT cells stay at or below 32% of all cells. LVT and RVT are unrestricted.

Verification
============

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 34 14 20 32

   * - Figure
     - Target
     - Run
     - Printed as
   * - Issues a cycle
     - at least 3.95
     - workload
     - ``FIGURE issue_rate``
   * - Responses a cycle
     - at least 3.95
     - workload
     - ``FIGURE response_rate``
   * - Responses a cycle, random queues
     - at least 3.95
     - workload
     - ``FIGURE random_queue_response_rate``
   * - Issues a cycle, random queues and mixed traffic
     - none
     - workload
     - ``FIGURE random_queue_issue_rate``, ``FIGURE mixed_issue_rate``
   * - Token turnaround
     - at most 5 cycles
     - turnaround
     - ``FIGURE token_turnaround_cycles``
   * - Load latency
     - at most 7 cycles
     - latency
     - ``FIGURE load_latency_cycles``

One port alone sustains two operations in three cycles, because its ready
is a register and with ``DEPTH`` 2 every operation passes the queue storage
before it reaches the head. The rate of four a cycle therefore needs at least
two busy ports for each channel. The latency run streams independent loads
from one port and fails below 42 issued in any 64 cycles.

Only the named run prints each figure, because sign-off takes a figure from
the workload run or else from the first run that prints it. The results of
each run are recorded in ``runs/`` and the README.

The workload run has three measured phases. Posted stores return no response,
so mixed traffic cannot reach 3.95 responses a cycle. With ports ``p`` and
``p + 4`` on one channel, each lane returns results for two queues of its
own and the write pool is never used, so a second loads phase sends the
lanes to random queues. In every phase no operation waits on a token, every
channel and consumer port is ready every cycle, channel models return loads
out of order, and the fill bus carries random data every cycle.

#. Loads only, ports ``p`` and ``p + 4`` on channel ``p``. After 300 cycles
   to fill the queues, a window of 1,000 cycles gives the issue and response
   rates.
#. Loads only, each port sending its consecutive loads to consecutive
   channels (port ``p`` starting at channel ``p`` mod 4). After 300 cycles to
   settle, a window of 2,000 cycles gives the random-queue issue and response
   rates.
#. Half loads and half stores at random, ports ``p`` and ``p + 4`` on one
   channel. After 200 cycles to settle, a window of 2,000 cycles, in which the
   channel assignment rotates every 250 cycles, gives the issue rate of mixed
   traffic and the activity for power. The window is marked with
   ``FIGURE mixed_start_ns`` and ``FIGURE mixed_end_ns``.

The rates count channel acceptances (issues) and consumer-port transfers
(responses) over the window. The run fails when the issue rate, the response
rate or the random-queue response rate is below 3.95. The other two rates are
printed only.

Test plan
---------

Every run is self-checking against a scoreboard written from this document
and the *MOU interface* document. It checks the order rules, load data
against a memory model of the cache banks, in-order results, and the counters
and sticky bits at the end. The reference model in ``model/`` follows the
rules of Operations and tokens and the arbitration at transaction level. The
runs are fixed in ``design.json``, and the last column names the findings of
the *MOU design review* that each one covers.

.. list-table::
   :header-rows: 1
   :widths: 22 62 16

   * - Run
     - Stimulus and checks
     - Findings
   * - ``+test=random +seed=1``
     - Random loads and stores with token chains, illegal masks and stray
       responses, random ready on every port, channel holds, random channel
       latency. Counters read in mid-traffic.
     - R4
   * - ``+test=workload``
     - The three phases above. Issue, response and random-queue rates, power
       window.
     - R1, R2, C6, R14
   * - ``+test=turnaround``
     - One waiter against seven ports streaming to its channel, woken chains
       that compete every cycle with a port that never waits, and round robin
       with every port streaming. A woken waiter on port 7 behind a forced
       grant to a plain load, with late waiters on ports 1 and 2 and then on
       ports 1 to 6, each case with the freed completion slot two, three and
       four cycles ahead. A waiter that reaches its head as its token is set,
       against seven streaming ports. The forced-grant case on every channel,
       with the waiter sent exactly 4 cycles after its predecessor's
       acceptance when the forced grant falls two cycles after it, and a
       waiter on port 2 left without a slot by the forced grant while woken
       stores on port 1 and a later port are granted later port first.
       Turnaround of every qualifying waiter, and the longest wait of the
       port that never waits.
     - R3, C4, R13, R15
   * - ``+test=latency +flood``
     - Single loads. Four lanes finishing for one queue in one cycle with the
       head last. A head response behind lanes busy with a flooded queue.
       Heads of queue 5 on lane 2 beside a flood of queue 0 on lanes 0, 1 and
       3, over twelve rounds. Slots 10 to 130 of queue 0, with 10, 11 and 12
       returned in one cycle and the rest one a cycle on lane 0, delivered in
       order with no gap over 3 cycles. A pool entry 2 to 64 slots ahead of
       its queue's head offered as two heads arrive, in every share. Eight
       loads waiting in one share while the lane below streams 32, drained
       with no gap over 3 cycles, for every lane and port. Two lanes
       streaming later loads of one queue, each taking a response at least
       once in 8 cycles. A stream of independent loads from one port. A head
       offered on lane 3 after lanes 1, 2 and 3 flooded its queue for 16 to 43
       cycles while lanes 1 and 2 go on with another queue, six rounds. One
       queue of 128 loads on every lane, each bank returning its 32 in random
       order, four rounds. Lane 3's ready at an edge where its share's free
       entries equal the demand. A channel that swaps or withdraws a waiting
       offer once the head's credit has raised the ready, so that a later
       load lands in the kept entry, 20 rounds, and the same for the head of
       every queue on every lane, at reorder slots 40 + N and 87 - N on lane
       N, whose bits are complements, 64 rounds. Latency of every head
       response.
     - R2, C5, R11, R12, R16, R17
   * - ``+test=tokens``
     - Every same-cycle token rule: two heads on one present token, set and
       consume together, double release, double token message, message and
       release together, release within one queue. All eight ports reaching
       their heads at one edge on present tokens one bit apart, with one
       port granted at its first select edge and the other seven without a
       credit, which must keep their tokens, for every pair of ports and
       every bit.
     - R8
   * - ``+test=errors``
     - Illegal load masks, bad tags, responses to free slots. Data, dropping,
       sticky bits, counters and write-1-to-clear.
     - R4
   * - ``+test=backpressure``
     - ``chN_req_ready`` low for many cycles, ``rspN_ready`` low, four lanes
       flooding one queue until the credit rule lowers ``chN_rsp_ready``,
       every slot of a completion bank or a reorder buffer in use. Every
       reorder buffer full while its consumer takes one result at a time, so
       that each slot is read while the other 127 hold results. Nothing lost
       or duplicated.
     - R1
   * - ``+test=apb``
     - Register map, reset values, ``pslverr`` cases, wait states, and an
       ``INTERLEAVE`` write with traffic in flight (pending, ready low,
       applied when empty, order kept).
     - R6
   * - ``+test=core_reset``
     - ``rst_n`` alone in mid-traffic with the channel models reset, after odd
       and even numbers of writes. Ready held low until the resent value is
       applied, traffic routed with it, an access in the first cycle after the
       reset, an ``INTERLEAVE`` write during the reset.
     - R4, R7, C1
   * - ``+test=apb_reset``
     - ``presetn`` alone in mid-traffic. Core traffic and configuration
       unchanged, register reloaded from the core, an access in the first
       cycle after the reset.
     - R7, C2
   * - ``+test=reset_min``
     - Each reset alone and both together at the minimum lengths, from a
       random traffic state, asserted in each cycle of a transfer between the
       clocks. Then, with a written ``INTERLEAVE`` value held pending in the
       core behind an operation that waits for its token: ``presetn`` alone
       (the reload must return the pending value), ``rst_n`` 0, 2, 4 or 6
       ``pclk`` cycles into the reload that follows ``presetn``, and the same
       with a further write started in the first ``pclk`` cycle after
       ``presetn``, which waits for the reload and must be the value that
       both copies end with. ``rst_n`` for 40 cycles, 30 to 45 ``clk`` cycles
       after a 4-cycle ``presetn`` that follows a written ``INTERLEAVE`` of 9,
       at three ``pclk`` phases, then six reads that must agree with each other
       and with the core's routing.
     - C3, R18
   * - ``+test=random +seed=2 +interleave=12``
     - As seed 1, with channels chosen by ``addr[13:12]``.
     -

The other runs take seeds 3 to 12 in the order of the table. A run passes
when its last line is ``BENCH PASS``.

With ``+flood`` the latency run ends with 64 rounds in which the oldest load
of a random queue is held in its channel while its 60 later loads return at
once on random lanes, and is let go 0 to 39 cycles after them. Every load is
measured as it becomes the head. The listed latency run includes it.

One mutant of sign-off's control draw survives and is equivalent. It counts
a woken grant in ``streak_next`` whenever a plain head waits, but a waiting
plain head means that some head of that channel is granted, so in a cycle in
which the plain class did not win a woken head always did. A SAT run of
Yosys on ``mou_issue`` with every register free found no state that tells
the two apart, and the same run found one for a property that does not hold.
The draw on the release 1.1 RTL leaves the same mutant, and no other.

The control draw with seed 2 leaves one more equivalent mutant, which drops
the reset of ``align_valid_reg`` in response lane 0. At the first edge of a
reset the register then takes the input stage's valid bit, which the same edge
clears, so the second reset edge clears the register as well. In the cycle
between those edges the completion bank's hit register is already clear, so
the lane loads no result. Outside the lane the bit reaches only the write
pool, where the same hit bit masks it or it adds to the demand of lane 0, and
that demand reaches only the lane's ready register, which the second reset
edge clears. A SAT induction of Yosys on the design's lane and the mutant's
lane side by side, with every reset at least two edges long, found that all
outputs agree, and ``align_valid`` in every cycle outside reset. It assumed
two facts that were read from the RTL and not proved: the completion bank's
hit bit is low in the cycle after a reset edge, and the write pool's credits
for the two lanes differ only under reset. The same run with a reset of one
edge finds the stray ``align_valid``. ``rst_n`` must be
low for at least 40 ``clk`` cycles, so no legal input tells the two apart.

Release 1.1 bench
~~~~~~~~~~~~~~~~~

The bench of release 1.1 is a patch in ``eco/error_capture`` that make
applies with the RTL patch to a copy. It keeps the twelve runs and adds the
steps below. Every run reads ``ERROR_CAPTURE`` at its end, and every read is
checked against a model of the register. The model keeps each error with the
edges at which it can reach the register, counted from the edge that accepted
it at a port: the second for a token message or a release, the third for a
response, and for a bad mask the edge at which the load is first on its
channel. Where that channel took another request in the cycle before, the
load may have waited in the buffer, and any edge from its ingress on is
allowed. The model keeps each clear with the edges at which it can act, and
a read may return any value that some placement of them gives.

The core acts on an access at one ``clk`` edge S. A read returns the register
as it stood before S, every field from that one edge, and a write of 1 to
``VALID`` clears it at S + 1, where a new error is kept. A read that races a
capture must therefore return either the value before the error or the value
after it. For an access that starts after eight idle ``pclk`` cycles, the
bench expects S a fixed number of ``clk`` edges after the last ``clk`` edge up
to the access's second ``pclk`` edge. The errors run measures that number
from reads racing a capture (4 on the patched RTL) and then expects such
accesses exactly. Any other access may act at any edge from that ``pclk``
edge to its end.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Steps of release 1.1
   * - ``+test=errors``
     - Each class with its identity: a double set from ``tok0``, ``tok1``
       and the release of each channel, a bad upper tag followed in the next
       cycle by the slot's own response, and a free slot on each channel, and
       a bad mask on each channel from two ports. Capture, a second error
       with ``VALID`` set, a write with bit 31 clear, a clear and a second
       capture. Eight cases of errors at one edge (two token sources, two
       releases, a release and ``tok1``, token and response, two responses,
       response and mask, two masks, all three classes), each with the loser
       on the lower ``SOURCE`` where it can be, and three with the winner one
       edge ahead of a higher class. Twelve reads that a bad tag races at 0 to
       11 edges after their start, then timed reads at S - 1 and S. A timed
       clear with an error at S (lost), S + 1 (kept) and S + 2.
   * - ``+test=apb``
     - 0x02C read and written without ``apb_pslverr``, 0x02E unmapped. Writes
       of ``7FFFFFFF`` to 0x02C, ``80000000`` to ``STATUS`` and ``FFFFFFFF``
       to 0x02C: only bit 31 of a write to 0x02C clears it, and neither
       register's write clears a bit of the other.
   * - ``+test=core_reset``
     - ``rst_n`` alone in mid-traffic with an error held. A read started
       during the reset returns 0. A double set on both token ports in the
       first cycle that they are ready is held as ``tok1``.
   * - ``+test=apb_reset``
     - ``presetn`` alone in mid-traffic with an error held, and a read of
       0x02C in the first ``pclk`` cycle after it, which returns the held
       error.
   * - ``+test=random``
     - A read and a clear of 0x02C in traffic.
   * - ``+test=tokens``
     - Each double set of the run enters the model with its source.

``make error-capture-reset-x`` runs the four-state reset simulation on the
patched copy, whose testbench also reads ``ERROR_CAPTURE`` after both resets
and requires 0.

Model checking
==============

The token protocol is model-checked in Murphi at the smallest sizes at which
requests collide. ``make model`` runs the models with ``rumur`` outside CI (C
compiled with ``-O2 -mcx16``). Idle fields are undefined to keep the state
count down. A model that runs past five minutes is cut down, and this section
then says what it leaves out.

Token-message model
-------------------

This model covers the messages between the array, the scoreboard and the
channels at two ports, two channels and two tokens: token messages, releases
at acceptance and consumes at grant. A message that a state does not expect
is an error. It checks:

- ownership: each set of a token is held by exactly one party (its
  releaser, the scoreboard or the waiter that consumes it)
- order: a waiter issues only after the release it waits for
- data: a load ordered after a store to one address by a token returns the
  store's data
- deadlock: a well-formed program always completes when channels are
  eventually ready

It leaves out addresses beyond the channel choice, timing, the response path,
slots, ``INTERLEAVE`` changes, resets and APB.

Issue-pipeline model
--------------------

This model follows the issue pipeline cycle by cycle with all its tables. It
holds the token bits, the token message register, the queue heads, one entry
behind a head, both round-robin pointers and the anti-starvation count of each
channel, the send stage, the three-entry request buffers with their credits,
and the release registers. It has only the stalls and bypasses stated above.
A full completion bank can hold channel 0 at any edge, and at the smaller
sizes so can its ready. A set and a consume in one cycle leave the bit set. It
checks:

- no token consumed twice or while absent
- no grant without a credit and no buffer overflow
- same-token priority
- the turnaround bound of 5 for a waiter that meets the conditions of
  Turnaround bound, including one that reaches its head at E1
- a bound on how long an eligible plain head can lose
- deadlock

The model at full size ran past five minutes, so ``make model`` runs it at
three sizes. Four ports on one channel is the smallest size at which a forced
grant and two later woken heads meet one waiter.

.. list-table::
   :header-rows: 1
   :widths: 34 10 12 10 34

   * - Size
     - Ports
     - Channels
     - Tokens
     - Stalls
   * - ``issue_pipeline``
     - 4
     - 1
     - 3
     - full completion bank
   * - ``issue_pipeline_stalls``
     - 3
     - 1
     - 3
     - full completion bank, channel not ready
   * - ``issue_pipeline_channels``
     - 2
     - 2
     - 2
     - full completion bank and channel not ready, on channel 0 only

At every size the array offers at most one new operation a cycle, each
token's release is held by one operation at a time, and the ports have fixed
roles:

- port 0 sends only operations that do not wait, to any channel
- the ports between port 0 and the last port wait on a token of their own and
  release none
- the last port sends any operation to channel 0, and the entry behind its
  head holds a waiter that releases nothing

The model leaves out ports 4 to 7, channels 1 to 3 (channel 1 at two ports
aside), the entries behind the heads of the other ports, ready stalls at four
ports, stores as a class of their own (every operation takes a completion
slot), reorder-buffer stalls, data, addresses beyond the channel, the response
path, ``INTERLEAVE`` changes, resets and APB. Its anti-starvation limit is 2
instead of 8. This exercises the same forced grant sooner, but it also lets
the count fill again within one turnaround.

Deadlock is checked by letting the array stop at any point, after which every
operation must drain, because rumur's own liveness check was too slow.

Results
-------

``make model`` ran the models with rumur 2025.02.02 on four threads. None
found an error.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Model
     - States
     - Time
     - Result
   * - Token-message model
     - 35,152,326
     - 170 s
     - no error
   * - Issue pipeline, four ports
     - 14,556,695
     - 164 s
     - no error
   * - Issue pipeline, ready stalls
     - 12,532,468
     - 145 s
     - no error
   * - Issue pipeline, two channels
     - 1,529,276
     - 18 s
     - no error

Each bound was also lowered by one at four ports to see it fail. A turnaround
bound of 4 passes and 3 fails, so the worst case is 4, one cycle going to a
forced grant. A plain head loses at most 5 cycles with plain heads on two
ports and a limit of 2, which is ports x limit + ports - 1. At full size this
gives 71 cycles, worked out by hand and not model-checked. A watch that asks
for a free completion slot at E2 only fails the turnaround bound, because a
forced grant to a plain load can take the last slot. This is why the bound
asks for a free slot at every select edge until the waiter is granted.

Counterexamples
---------------

``make model-counterexamples`` runs the four-port size with the earlier
arbitration rules, without the watch on a plain head. It passes when each run
stops on the turnaround bound.

.. list-table::
   :header-rows: 1
   :widths: 18 32 14 10 26

   * - Run
     - Earlier rule
     - States
     - Time
     - Bench case
   * - ``pointer_kept``
     - a forced grant leaves the woken pointer in place
     - 9,052,610
     - 84 s
     - turnaround run, forced grant with late waiters
   * - ``late_waiter``
     - a head is woken only after it finds its token absent
     - 19,248,869
     - 182 s
     - turnaround run, waiter reaching its head as its token is set
   * - ``frozen``
     - both, with the waiter at its head at E0
     - 19,341,888
     - 186 s
     - turnaround run, forced grant with late waiters

In ``pointer_kept`` and ``frozen`` the bank is full at E1, the plain head on
port 0 takes the forced grant at E2, and waiters on ports 1 and 2 whose tokens
are set at E2 and E3 are granted ahead of ``W`` on port 3. In
``late_waiter``, ``W`` reaches its head at E1 as a plain head, loses to a
plain head at E2 and then to two woken heads, and is granted by the forced
grant at E5. Each run exceeds the bound of 5.

What the models had to decide
-----------------------------

- The anti-starvation count holds when a woken head wins and no plain head
  was eligible, and clears on any grant to a plain head. At the limit the
  next eligible plain head wins, and woken heads are granted meanwhile.
- After a forced grant the woken pointer moves to the woken head that lost.
  Without this, heads woken one or two cycles after ``W`` pass it.
- Every waiting head is in the woken class. Under the earlier rule, which
  woke a head only after it found its token absent, a waiter that reaches its
  head as its token is set is plain, and every woken head of its channel goes
  first.
- The watch may drop ``W`` for another eligible woken head only at E2. The
  first model dropped it at every edge and had two ports, so it could not
  show the forced-grant case.
- With the plain head on the port before the late waiters, the forced-grant
  case needs a select without a grant at E1 (a full completion bank or
  reorder buffer). Otherwise it needs a woken grant at E1 on a port ahead of
  the late waiters, which takes five ports.
- A token orders acceptance at the channel, not completion in the cache
  bank. Same-address order relies on the channel and its bank keeping
  acceptance order.
- A program has one waiter for each set of a token, releases a token again
  only after its previous set was consumed (or from the waiter itself), and
  makes every set that a waiter needs either by an earlier release or by a
  token message that the array owes. It also keeps the rule of Operations and
  tokens on a later waiter at its head. The deadlock claim holds for programs
  under these rules. The model offers a waiter only while no other head waits
  on its token, so the rule's exception is not model-checked.
