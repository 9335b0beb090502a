=============
MOU interface
=============

The unit has eight request ports, two token ports and eight consumer ports
toward the compute array on the north edge, four cache-bank channels and the
fill bus on the south edge, and APB with the clocks, resets and scan on the
west edge. Every port except APB is sampled on the rising edge of ``clk``, and
APB on the rising edge of ``pclk``. The function behind the ports is given in
the *MOU specification*.

Ports
=====

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock, 1.111 ns
   * - ``pclk``
     - in
     - 1
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous, synchronized inside
   * - ``presetn``
     - in
     - 1
     - APB reset, active low, asynchronous, synchronized inside
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, also drives the test pin of every clock gate. Held
       low in functional mode.
   * - ``scan_in``
     - in
     - 33
     - Chain inputs. Bits 0 to 31 feed ``clk`` chains, bit 32 the ``pclk``
       chain.
   * - ``scan_out``
     - out
     - 33
     - Chain outputs, in the same order. Low until the chains are inserted.

Request ports
-------------

There are eight (``N`` = 0 to 7).

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Description
   * - ``reqN_valid``
     - in
     - 1
     - Request valid
   * - ``reqN_ready``
     - out
     - 1
     - Request ready, from a register
   * - ``reqN_store``
     - in
     - 1
     - 1 for a store, 0 for a load
   * - ``reqN_addr``
     - in
     - 40
     - Byte address
   * - ``reqN_data``
     - in
     - 64
     - Store data
   * - ``reqN_mask``
     - in
     - 8
     - Byte enables within the doubleword at ``addr[39:3]``
   * - ``reqN_wait_en``
     - in
     - 1
     - The operation waits for ``reqN_wait_token``
   * - ``reqN_wait_token``
     - in
     - 8
     - Token waited for
   * - ``reqN_rel_en``
     - in
     - 1
     - The operation releases ``reqN_rel_token``
   * - ``reqN_rel_token``
     - in
     - 8
     - Token released when a channel accepts the operation

Token ports
-----------

There are two (``N`` = 0 and 1).

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Description
   * - ``tokN_valid``
     - in
     - 1
     - Token message valid
   * - ``tokN_ready``
     - out
     - 1
     - Token message ready, from a register
   * - ``tokN_id``
     - in
     - 8
     - Token set by the message

Consumer ports
--------------

There are eight (``N`` = 0 to 7). Consumer port ``N`` returns the loads of
request port ``N`` in request order.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Description
   * - ``rspN_valid``
     - out
     - 1
     - Result valid
   * - ``rspN_ready``
     - in
     - 1
     - Result ready
   * - ``rspN_data``
     - out
     - 64
     - Selected bytes, right-aligned and zero-extended

Cache-bank channels
-------------------

There are four (``N`` = 0 to 3). Channel ``N`` receives the operations whose
address bits ``addr[s+1:s]`` equal ``N``, with ``s`` from ``INTERLEAVE``.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Description
   * - ``chN_req_valid``
     - out
     - 1
     - Request valid
   * - ``chN_req_ready``
     - in
     - 1
     - Request ready
   * - ``chN_req_store``
     - out
     - 1
     - 1 for a store (no response), 0 for a load
   * - ``chN_req_tag``
     - out
     - 10
     - ``{3'b000, slot}`` for a load, 0 for a store
   * - ``chN_req_addr``
     - out
     - 40
     - Byte address as requested
   * - ``chN_req_data``
     - out
     - 64
     - Store data, 0 for a load
   * - ``chN_req_mask``
     - out
     - 8
     - Mask as requested, or ``8'hFF`` for a load with an illegal mask
   * - ``chN_rsp_valid``
     - in
     - 1
     - Response valid
   * - ``chN_rsp_ready``
     - out
     - 1
     - Response ready, from a register
   * - ``chN_rsp_tag``
     - in
     - 10
     - Tag of the load, returned unchanged
   * - ``chN_rsp_data``
     - in
     - 64
     - Doubleword at ``addr[39:3]`` of the load

Fill bus
--------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Description
   * - ``fill_in``
     - in
     - 576
     - DMA fill bus from the memory system
   * - ``fill_out``
     - out
     - 576
     - ``fill_in`` delayed by exactly two ``clk`` cycles, in every state of
       the unit

APB
---

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Description
   * - ``apb_psel``
     - in
     - 1
     - Select
   * - ``apb_penable``
     - in
     - 1
     - Enable, high from the second cycle of an access
   * - ``apb_pwrite``
     - in
     - 1
     - 1 for a write
   * - ``apb_paddr``
     - in
     - 12
     - Byte address
   * - ``apb_pwdata``
     - in
     - 32
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - Read data, valid with ``apb_pready``
   * - ``apb_pready``
     - out
     - 1
     - Ready, from a register
   * - ``apb_pslverr``
     - out
     - 1
     - Error, valid with ``apb_pready``

Every output comes straight from a register (``scan_out`` aside). The module
header lists the ports in the order clocks, resets, scan, ``req0`` to
``req7``, ``tok0`` and ``tok1``, ``rsp0`` to ``rsp7``, fill, ``ch0`` to
``ch3``, APB.

Handshakes
==========

Valid and ready
---------------

A transfer takes place at a rising edge of ``clk`` where valid and ready are
both high. For the outputs of the unit (``chN_req_*``, ``rspN_*``):

- valid never depends on ready in the same cycle
- once valid is high, it stays high with its payload unchanged until the
  transfer

The unit's ready outputs (``reqN_ready``, ``tokN_ready``, ``chN_rsp_ready``)
are registers. They do not depend on valid, may be high with no valid, and may
fall without a transfer. Each is high as follows:

- ``reqN_ready`` is high while its ingress queue has room for another
  operation, ``CONFIG_VALID`` is set and no ``INTERLEAVE`` value is pending.
  The room is counted after the edge that loads the ready, and the two
  configuration bits before it, so ``reqN_ready`` falls one edge after
  ``INTERLEAVE_PENDING`` sets and rises one edge after it clears.
- ``tokN_ready`` is high while ``CONFIG_VALID`` is set, from the edge after
  it sets.
- ``chN_rsp_ready`` follows the credit rule of the *MOU specification*,
  section Shared write pool.

The array and the cache banks should follow the same rules for their own
outputs, although the unit does not rely on a source holding its valid or its
payload. A transfer takes the payload present at its edge. Ready inputs may
depend on valid. The payload inputs of a port are not used while its valid is
low, so they may be unknown then, and valid and ready inputs must be known
from the first edge after reset.

Channel rules
-------------

A cache bank must keep these rules, which the unit does not check:

- it returns exactly one response for each load, with its tag unchanged, and
  none for a store
- it performs the operations of one channel in the order it accepts them
- it never returns a response in the cycle in which it accepts the request,
  so the response comes at a later edge
- its side of the channel is reset by ``rst_n`` as well

Responses may come in any order.

APB access
----------

The APB interface follows the AMBA APB protocol with ``pready`` and
``pslverr`` and without ``pstrb`` or ``pprot``. An access has a setup cycle
and then access cycles until ``apb_pready`` is high. ``apb_pready`` is a
register, so every access has at least one wait state. Accesses served in the
``pclk`` domain (``ID`` and ``INTERLEAVE`` reads, and every error) take one.
Accesses that need the core (``INTERLEAVE`` writes, ``STATUS``, the counters
and, from release 1.1, ``ERROR_CAPTURE``) cross to ``clk`` and back and take a
few ``pclk`` cycles more. Software must not rely on the number.

Ports in reset
==============

No port accepts a transfer while the logic behind it is in reset. The logic
enters reset at the third ``clk`` edge after ``rst_n`` falls (R3), and a
transfer completed at any of the first three edges is lost. The minimum reset
lengths are given in the *MOU specification*.

.. list-table::
   :header-rows: 1
   :widths: 18 22 24 18 18

   * - Port
     - During ``rst_n`` alone
     - After ``rst_n``
     - During ``presetn`` alone
     - After ``presetn``
   * - ``reqN_ready``
     - low after R3
     - low until ``CONFIG_VALID`` is set, and while ``INTERLEAVE`` is pending
     - unchanged
     - unchanged
   * - ``tokN_ready``
     - low after R3
     - low until ``CONFIG_VALID`` is set
     - unchanged
     - unchanged
   * - ``chN_rsp_ready``
     - low after R3
     - may rise at R3 after the pin rises
     - unchanged
     - unchanged
   * - ``chN_req_valid``, ``rspN_valid``
     - low after R3
     - low until traffic arrives
     - unchanged
     - unchanged
   * - ``apb_pready``
     - ``ID`` and ``INTERLEAVE`` reads complete, other accesses wait
     - waiting accesses complete once the core answers
     - low
     - low until the reload from the core is done
   * - ``fill_out``
     - passes ``fill_in``
     - passes ``fill_in``
     - passes ``fill_in``
     - passes ``fill_in``

``CONFIG_VALID`` is set after the later of the two resets ends, within 16
``pclk`` cycles at the rated clocks.

Registers
=========

The registers are 32 bits wide at word-aligned byte offsets of
``apb_paddr``. An address with ``apb_paddr[1:0]`` not zero is unmapped.

.. list-table::
   :header-rows: 1
   :widths: 12 22 14 52

   * - Offset
     - Name
     - Access
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 0x4D4F5501
   * - 0x004
     - ``INTERLEAVE``
     - RW
     - Interleave shift, reset 6
   * - 0x008
     - ``STATUS``
     - RO, W1C
     - Configuration state and sticky error bits
   * - 0x010
     - ``ISSUED``
     - RO
     - Operations accepted by the channels
   * - 0x014
     - ``LOADS_ISSUED``
     - RO
     - Loads accepted by the channels
   * - 0x018
     - ``RESPONSES``
     - RO
     - Load results transferred on the consumer ports
   * - 0x01C
     - ``TOKEN_MESSAGES``
     - RO
     - Token messages accepted
   * - 0x020
     - ``TOKEN_ERRORS``
     - RO
     - Token sets that found their bit present
   * - 0x024
     - ``RESPONSE_ERRORS``
     - RO
     - Responses dropped for a bad tag or a free slot
   * - 0x028
     - ``MASK_ERRORS``
     - RO
     - Loads with an illegal mask, counted at channel acceptance
   * - 0x02C
     - ``ERROR_CAPTURE``
     - RO, W1C
     - First error recorded while its valid bit is clear (release 1.1 only)

Access rules
------------

- A read of an unmapped offset returns 0 with ``apb_pslverr``.
- A write to an unmapped offset or to a read-only register is ignored with
  ``apb_pslverr``.
- The counters are 32 bits, wrap, live in the ``clk`` domain and are cleared
  by ``rst_n`` only. A counter can advance by several in one cycle. A read
  returns a snapshot taken in the core while the access waits.
- ``STATUS`` is also read through a snapshot. Its sticky bits live in the
  ``clk`` domain, are cleared by ``rst_n`` only, and a write of 1 clears them.
  The write completes after the core has taken it, so a following read sees
  the cleared bits. An error in the cycle of the clear leaves its bit set.
- ``ERROR_CAPTURE`` follows the same rules as ``STATUS``. In release 1.0,
  0x02C is unmapped.

The snapshot is taken at one ``clk`` edge while the access waits. Counting
from the edge of the transfer that makes an event (edge 0), a snapshot
includes the event from the edge in the table on and leaves it out before.
Each sticky bit of ``STATUS`` is included from the same edge as its error
counter.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Counter
     - Edge 0
     - Included from
   * - ``ISSUED``, ``LOADS_ISSUED``, ``MASK_ERRORS``
     - acceptance on ``chN_req``
     - edge 3
   * - ``TOKEN_MESSAGES``
     - acceptance on ``tokN``
     - edge 3
   * - ``TOKEN_ERRORS``
     - acceptance of the message on ``tokN``, or of the releasing operation
       on ``chN_req``
     - edge 4
   * - ``RESPONSES``
     - transfer on ``rspN``
     - edge 4
   * - ``RESPONSE_ERRORS``
     - acceptance on ``chN_rsp``
     - edge 6

INTERLEAVE
----------

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 60

   * - Bits
     - Field
     - Reset
     - Description
   * - 5:0
     - ``SHIFT``
     - 6
     - ``s`` of the channel select ``addr[s+1:s]``
   * - 31:6
     - reserved
     - 0
     - Read as 0

A write whose whole data word is outside 3 to 38 is ignored with
``apb_pslverr``. A legal write completes when the core has taken the value,
which is then pending in the core until the unit is empty (see Outcomes). A
read returns the value of the last write the core took, or the value reloaded
from the core after ``presetn``.

STATUS
------

.. list-table::
   :header-rows: 1
   :widths: 10 24 12 54

   * - Bit
     - Field
     - Access
     - Description
   * - 0
     - ``INTERLEAVE_PENDING``
     - RO
     - A received ``INTERLEAVE`` value waits for the unit to empty
   * - 1
     - ``CONFIG_VALID``
     - RO
     - The core has applied its configuration since ``rst_n``
   * - 4
     - ``TOKEN_ERROR``
     - W1C
     - A token set found its bit present
   * - 5
     - ``RESPONSE_ERROR``
     - W1C
     - A response was dropped
   * - 6
     - ``MASK_ERROR``
     - W1C
     - A load with an illegal mask was accepted by a channel

Bits 3:2 and 31:7 read as 0.

ERROR_CAPTURE
-------------

Release 1.1 adds this register so that software can find which token, tag or
port caused an error, since the counters and ``STATUS`` only say that one
happened. It is a
patch on the release 1.0 RTL, which itself is unchanged. The counters and the
``STATUS`` bits behave as in release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 10 12 12 66

   * - Bits
     - Field
     - Access
     - Description
   * - 31
     - ``VALID``
     - W1C
     - An error is held
   * - 30:28
     - ``CLASS``
     - RO
     - 1 token, 2 response, 3 mask
   * - 27:24
     - ``SOURCE``
     - RO
     - Where the error was found (see below)
   * - 15:0
     - ``DETAIL``
     - RO
     - Identity of the failing token, response or load (see below)

Bits 23:16 read as 0, and so do the fields that a class leaves unused. Every
field reads 0 after ``rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 14 38 48

   * - ``CLASS``
     - ``SOURCE``
     - ``DETAIL``
   * - 1, token
     - 0 and 1 for a message on ``tok0`` and ``tok1``, 2 to 5 for the
       release of an operation accepted on channel 0 to 3
     - 7:0 the token ID
   * - 2, response
     - The channel of the response, 0 to 3
     - 9:0 the tag as returned. 15 is set when ``tag[9:7]`` is 0 and the
       slot was not outstanding, and clear when ``tag[9:7]`` is not 0.
   * - 3, mask
     - The channel of the load, 0 to 3
     - 7:0 the load's mask as requested, 10:8 its consumer queue (the
       request port)

The register holds the first error recorded while ``VALID`` is clear. Later
errors are counted and set their ``STATUS`` bits as before but leave the
register as it is. Each error is found in one ``clk`` cycle, registered with
its identity at the edge that ends that cycle, and held in ``ERROR_CAPTURE``
from the next edge:

- token: found as the set reaches the scoreboard, and held from the second
  edge after the edge that accepted the message on ``tokN`` or the releasing
  operation on its channel
- response: found as the lane drops the response, and held from the third
  edge after the edge that accepted it on ``chN_rsp``
- mask: found as the load reaches its channel request buffer, in the cycle
  after its grant, and held from the second edge after the grant. This comes
  before the count in ``MASK_ERRORS``, which waits for the channel to accept
  the load.

When several errors are found in one cycle, a token error is taken before a
response error and a response error before a mask error, and within a class
the lowest ``SOURCE`` is taken.

A write with bit 31 set clears ``VALID`` at one ``clk`` edge, and the write
completes after that. An error held from that same edge is kept, so ``VALID``
stays set with the new error. After a clear the other fields keep the last
error until the next one, so software must check ``VALID`` before it reads
them. A write with bit 31 clear leaves the register as it is. A write to
``STATUS`` leaves this register, and a write to this register leaves
``STATUS``.

The register lives in the ``clk`` domain and is read through the same core
snapshot as ``STATUS``. ``rst_n`` alone clears it, and ``presetn`` alone leaves
it as it is.

Outcomes
========

The table gives the outcome wherever requests can meet on one address or
resource. "Order is free" means that either order can be seen and the
testbench must accept both.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - Two heads wait on one present token
     - Only the lowest-numbered port among them may be granted in that cycle,
       even if its head cannot issue for another reason. The others wait for
       the next set of the token.
   * - Release (or token message) and consume of one token in one cycle
     - The bit ends set. No error.
   * - Release or token message of a token that is present and not consumed
       in that cycle
     - The bit stays set. ``TOKEN_ERROR`` is set and ``TOKEN_ERRORS`` counts
       one.
   * - Double release, or double token message, of one clear token in one
       cycle (two channels, or ``tok0`` and ``tok1``, or a message and a
       release)
     - The bit is set and ``TOKEN_ERRORS`` counts one. With k sets of one
       clear bit, it counts k - 1.
   * - An operation waits on a token released by an earlier operation of the
       same queue
     - Normal order. The waiter is granted no earlier than the second edge
       after the earlier operation's acceptance.
   * - An operation waits on and releases the same token
     - It consumes the token at its grant and sets it again one edge after
       its acceptance.
   * - An operation waits on a token that only a later operation of its own
       queue releases
     - The queue stalls for good. The unit does not detect it.
   * - Four responses to one reorder buffer in one cycle
     - All four are accepted. One is written into the macro at E3 (the head
       slot first, else an entry that the write pool offers for the queue,
       else the lowest lane), and the others wait in the pool shares of their
       own lanes. Results leave the consumer port in request order. The
       ``chN_rsp_ready`` of those lanes may fall in later cycles, and no lane
       holds. A lane whose results never lose their write port keeps its
       ``chN_rsp_ready`` high, and a head offered on any lane raises its
       lane's ready at the next edge, while the lane's bank keeps its offers
       until they are taken.
   * - Read of a reorder slot in the cycle it is written
     - Does not occur. The drain reads a slot one cycle after its write at the
       earliest. The macro model would return the old word.
   * - Response with ``tag[9:7]`` not 0
     - Accepted and dropped. ``RESPONSE_ERROR`` is set and
       ``RESPONSE_ERRORS`` counts one. The slot named by ``tag[6:0]`` is not
       freed.
   * - Response to a slot that is not outstanding
     - Accepted and dropped, recorded as above.
   * - Second response to a slot that has since been given to a new load
     - It completes the new load. The unit cannot tell, and the channel rules
       forbid it.
   * - Response in the cycle of its request's acceptance
     - Forbidden by the channel rules. The outcome is not specified.
   * - ``INTERLEAVE`` written with traffic in flight
     - The value goes pending and ``INTERLEAVE_PENDING`` is set at one
       ``clk`` edge. Every ``reqN_ready`` falls at the next edge, which can
       still accept one more request. Token messages are still accepted.
       The value is applied, and ``INTERLEAVE_PENDING`` clears, at the first
       edge after it goes pending that finds every ingress queue, channel
       request buffer and completion bank empty, and ``reqN_ready`` rises at
       the next edge. Operations accepted before the edge that applies the
       value issue with the old value. Posted stores in the cache banks must
       be drained by software first.
   * - ``INTERLEAVE`` written while a value is pending
     - The newer value replaces the pending one. A value that arrives in the
       cycle of an apply stays pending after the older one is applied.
   * - ``INTERLEAVE`` written during a core reset
     - The write waits until the core has left reset and taken the value. If
       the resent previous value reaches the core first, the new value goes
       pending after it like any write. Otherwise it is applied as the core's
       configuration. Either way it is in force once ``INTERLEAVE_PENDING`` is
       clear.
   * - ``INTERLEAVE`` pending when ``rst_n`` is asserted
     - The pending state is cleared. After the reset the resent value, which
       is the last written, is applied at once.
   * - Load with an illegal mask
     - Issued and ordered normally with ``8'hFF`` on the channel. The whole
       doubleword is returned. ``MASK_ERROR`` is set and ``MASK_ERRORS``
       counts one at channel acceptance.
   * - Store with any mask, zero included
     - Sent with the mask unchanged. No error.
   * - Two ports store to one address without tokens
     - Order is free. Both reach the same channel, and the later acceptance
       wins in the cache.
   * - A load and a store to one address from different ports without tokens
     - Order is free. The load returns the old or the new data.
   * - A load and a store to one address from one port
     - Request order. The channel receives them in that order.
   * - A completion bank or a reorder buffer has no free slot
     - Loads that need it wait at their queue head. Stores and other loads
       issue.
   * - ``chN_req_ready`` low
     - The channel buffer fills, its credits run out and its heads wait. No
       operation is lost or repeated.
   * - Transfer at the first three ``clk`` edges after ``rst_n`` falls
     - Lost.
   * - ``reqN``, ``tokN`` or ``chN_rsp`` valid in the first cycle after
       ``rst_n`` rises
     - Not accepted until the port's ready rises (see Ports in reset).
   * - APB access to ``STATUS`` or a counter during a core reset
     - Waits with ``apb_pready`` low until the core has left reset and
       answered. Order is free between the access and the reset, so the read
       returns the values before or after the reset.
   * - APB access during ``presetn``
     - Not answered. A write that ``presetn`` cuts may or may not take
       effect, and the reload then returns the core's value. The APB
       requester is reset by ``presetn`` as well and starts again after it.
   * - APB access during the reload after ``presetn``, or in its first cycle
     - Waits with ``apb_pready`` low until the reload is done, then completes
       normally.
   * - Write of 1 to a sticky bit in the cycle its error occurs again
     - The bit stays set.
   * - Several errors found in one cycle (release 1.1)
     - ``ERROR_CAPTURE`` takes a token error first, then a response error,
       then a mask error, and the lowest ``SOURCE`` within a class. Each
       error is counted as in release 1.0.
   * - Two or more sets of one clear token in one cycle (release 1.1)
     - The set from the lowest ``SOURCE`` sets the bit, and each other set is
       an error as in release 1.0. With ``VALID`` clear, ``ERROR_CAPTURE``
       takes the second lowest with the token ID, unless a set of another
       token from a lower ``SOURCE`` fails in the same cycle.
   * - Error found while ``VALID`` is set (release 1.1)
     - Counted and its ``STATUS`` bit set. ``ERROR_CAPTURE`` is unchanged.
   * - Clear of ``VALID`` at the edge from which a new error is held
       (release 1.1)
     - ``VALID`` stays set and the other fields take the new error.
   * - Load with an illegal mask that waits in its channel request buffer
       (release 1.1)
     - ``ERROR_CAPTURE`` can hold the error before ``MASK_ERRORS`` counts it
       and before ``MASK_ERROR`` is set. If a core reset comes before the
       acceptance, the load is lost and never counted, and the reset clears
       ``ERROR_CAPTURE`` too.
   * - ``rst_n`` alone with ``VALID`` set (release 1.1)
     - Every field reads 0 after the reset.
   * - ``presetn`` alone with ``VALID`` set (release 1.1)
     - ``ERROR_CAPTURE`` is unchanged. A read waits for the reload and then
       returns the held error.
   * - APB access to ``ERROR_CAPTURE`` during a core reset (release 1.1)
     - As for ``STATUS``. The access waits, and a read returns the value
       before or after the reset.
