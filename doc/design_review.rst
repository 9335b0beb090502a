=================
MOU design review
=================

The plan was reviewed against the requirements. Each finding is a failing case
worked by hand through the plan, and the plan was changed as the fix column
says. Rows R1 to R10 are the findings of that review, and rows C1 to C6 are
further failing cases found in the plan afterwards. These rows were written
before any run. The changed architecture got the same review, and rows R11 to
R15 are its findings, with the figures that the new bench steps gave on the
RTL before the fixes. Rows R16 to R18 were found later, R16 by a bench step
and R17 and R18 by working inputs through the RTL, and their fixes are in the
RTL. Row P1 comes from the power report of the first complete
sign-off run. The last column names the bench run, model run or flow run that
covers each case. All twelve listed bench runs pass on the current RTL, and
the flow results are kept in ``runs/``. Rows E1 to E3, at the end, review the
error capture change of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 33 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With a two-entry channel request buffer and grants from registered
       state, each channel grants two operations in three cycles, so the block
       issues 2.67 a cycle. Counting only held entries overflows the buffer
       when ready is low.
     - high
     - Three-entry buffer with a credit counter. A grant takes a credit and an
       acceptance returns it.
     - workload, backpressure
   * - R2
     - Four lanes finish for queue 0 in one cycle through one write port, and
       the head is written last, so ``rsp0_valid`` rises 8 cycles after
       acceptance. Random queues give about 3.3 responses a cycle.
     - high
     - A head result always wins its queue's write port, losers wait in a
       shared write pool (see C5), and the drain reads the head from the macro
       a cycle after its write.
     - latency, workload
   * - R3
     - Seven ports stream to channel 2, and the woken waiter on port 7 loses
       round robin seven times. It issues 10 cycles after its predecessor
       against a bound of 5.
     - high
     - Woken heads are granted ahead of heads that did not wait, with round
       robin inside each class. The bound is stated for one woken waiter per
       channel per cycle.
     - turnaround
   * - R4
     - A load holds slot 3 of bank 0, the core alone is reset, a new load takes
       slot 3, and the old response with tag 3 completes the new load with the
       wrong data.
     - high
     - ``rst_n`` must also reset the cache-bank side of the channels, as an
       integration rule that the channel models follow. A response to a slot
       that is not outstanding is dropped and counted. An epoch in
       ``tag[9:7]`` was not taken, because no core register survives a core
       reset to hold it.
     - core_reset, errors
   * - R5
     - With one feed point per bump, the macros alone give about 3.2% drop at
       1.25 times their power, and 4 to 5% with the logic. A single M9 strap
       through a checkerboard column would join VDD to VSS.
     - high
     - Each bump feeds every strap of its net under its pad. M9 carries VDD
       and VSS pairs beside each bump column, M8 dense straps. A resistive
       estimate of the grid is made before the first placement.
     - IR run
   * - R6
     - A store to 0x1040 goes to channel 1 under ``INTERLEAVE`` 6. The
       register changes to 7, and the waiting load to 0x1040 goes to channel
       0 and passes the store.
     - medium
     - A new value goes pending, the request ports close, and it is applied
       once the queues, channel buffers and completion banks are empty.
       Software drains posted stores first.
     - apb
   * - R7
     - After two writes the toggles of the configuration crossing are equal,
       so a core reset alone leaves the core copy at its reset value while the
       register reads back the written value.
     - medium
     - The core asks for its configuration after ``rst_n``, and the APB side
       reloads from the core after ``presetn``.
     - core_reset, apb_reset
   * - R8
     - A reserve select stage, if built, would grant a new head from the bit
       registered for the old head after a pop, so an operation could pass the
       release it waits for.
     - medium
     - The stage is not built. It may be added only after the issue-pipeline
       model covers it, with the bits of the two front entries registered and
       masking of heads whose bit was not read in place.
     - tokens
   * - R9
     - The north band needs about 5,400 um2 of rows for its cells at 53%,
       while a 33.6 um band beside eight macros has 3,400 to 4,500 um2. The
       platform's 10 um halo does not fit a 25 um slice.
     - medium
     - The band is sized from its area to about 45 um, with the ingress queues
       below and beside the macros, and halos are set explicitly below half
       the gap.
     - placement run
   * - R10
     - With one mux per channel above its slice, 976 head wires and 300 lane
       wires cross every vertical cut, about 84% of M4 and M6 in the centre
       band, while the macros block M1 to M4.
     - medium
     - Two-level crossbar with a 4-to-1 pre-mux per channel in each half, and
       M6 straps at the platform's density or lighter.
     - global route run
   * - C1
     - After a core reset alone, the request ports open while the core still
       holds the reset ``INTERLEAVE`` value, so traffic is routed with it
       before the resent value arrives.
     - high
     - ``reqN_ready`` and ``tokN_ready`` stay low until the resent
       configuration is applied (``CONFIG_VALID``).
     - core_reset
   * - C2
     - An APB reset alone resends the reset ``INTERLEAVE`` value to a running
       core and redirects its traffic.
     - high
     - Nothing is sent after ``presetn``. The APB copy is reloaded from the
       core, with ``apb_pready`` low until the reload is done.
     - apb_reset
   * - C3
     - An asynchronously asserted reset feeding synchronous reset logic is
       untimed and can clear only part of a register group.
     - high
     - Each reset is asserted and released through two plain flops of its own
       clock, and the synchronizer cycles are added to the minimum reset
       lengths.
     - reset_min
   * - C4
     - Priority for woken heads lets a steady stream of woken heads starve a
       non-woken head on the same channel for good.
     - medium
     - An anti-starvation count of 8 per channel gives the next grant to the
       non-woken class, which costs a woken waiter one cycle at most (see
       R13).
     - turnaround
   * - C5
     - A flooded consumer queue fills its write buffer, the lanes behind it
       hold, and a head load of another queue passes 7 cycles.
     - high
     - One shared write pool replaces the per-queue write buffers, and a
       credit-based ``chN_rsp_ready`` keeps every lane from holding (see R11).
     - latency
   * - C6
     - Stores are posted and return no response, so the mixed workload cannot
       reach 3.95 responses a cycle.
     - medium
     - The workload run has two measured phases, loads only for the issue and
       response rates, then mixed traffic for the issue rate and power (see
       R14).
     - workload
   * - R11
     - Lanes 0, 1 and 3 return later loads of queue 0 every cycle while its
       oldest load is outstanding, so the pool fills and the credit rule,
       which counts the whole pool, lowers every ``chN_rsp_ready``. A head
       response of queue 5 on lane 2 then waits at the channel, and it reaches
       ``rsp5`` 9 cycles after it was offered. A latency counted from the
       acceptance does not see the wait.
     - high
     - Each lane has its own share of the pool, and its ready reads only that
       share. The latency is counted from the offer.
     - latency, heads of queue 5 beside a flood of queue 0
   * - R12
     - Queue 0 holds slots 10 to 130. Slots 10, 11 and 12 come back in one
       cycle on lanes 2, 1 and 0, so 11 and 12 go into the pool, and lane 0
       returns the rest one a cycle. The pool entry with the head slot 11
       loses its write port to the lowest lane in every cycle, and ``rsp0``
       stalls for 119 cycles (latency 118).
     - high
     - A pool entry that holds its queue's head always gets its write port.
     - latency, slots 10 to 130 of queue 0
   * - R13
     - A forced grant to a plain load passes woken waiter ``W`` on port 7, and
       the woken pointer stays where it was. Waiters on ports 1 and 2, woken
       one and two cycles after ``W``, come before port 7 in the round robin,
       so ``W`` issues 6 cycles after its predecessor is accepted, and 10
       cycles with late waiters on ports 1 to 6.
     - high
     - After a forced grant the woken pointer moves to the woken head that
       lost.
     - turnaround, forced grant with late waiters. Issue-pipeline model,
       counterexample ``pointer_kept``
   * - R14
     - With ports ``p`` and ``p + 4`` on one channel, no two lanes return
       results for one queue, so the workload run never uses the write pool
       and cannot show that it is too small.
     - medium
     - A loads phase with each port's consecutive loads on consecutive
       channels. The pool holds 8 entries a lane, one of them kept back for
       an offered head (R17).
     - workload, random-queue response rate 3.997
   * - R15
     - A waiter that reaches its head in the cycle its token is set was never
       marked woken, so it competes as a plain head. Against seven streaming
       ports it issues 8 cycles after its predecessor is accepted.
     - medium
     - Every waiting head whose token is present is in the woken class, and
       the woken flags are removed.
     - turnaround, waiter reaching its head as its token is set.
       Issue-pipeline model, counterexample ``late_waiter``
   * - R16
     - Three or four lanes flood one queue with its 60 later loads while its
       oldest load is held in its channel. Once the head is let go, later
       loads that become the head reach their port 9 cycles after they are
       due (7 of 3,904 loads at seed 5). The shares of the write pool took
       the queue's port in plain turns, so the lane that still returned
       results drained its share at one turn in four, and the credit rule
       held its ready low while its head waited in the channel. The
       backpressure run failed the same way at seeds 1 and 16.
     - medium
     - Shares whose channel had a response on offer at the last edge go
       ahead of the turn.
     - latency with the flood step, backpressure
   * - R17
     - Lanes 1, 2 and 3 flood queue ``q`` with later results while its head
       waits in channel 3, then lanes 1 and 2 go on with another queue. The
       shares of lanes 1 and 2 still hold results of ``q`` and take its write
       port in turns with share 3, so the credit rule keeps ``ch3_rsp_ready``
       low for 4 edges after the head is offered, and it reaches ``rspq`` 9
       cycles after its offer. With one queue flooded on every lane, a head
       on a lane whose ready is low waits 3 or 4 cycles (latency 8 or 9). The
       bench hid the second case with an exception for a lane slowed by its
       own results, which the requirement does not have.
     - high
     - The completion bank is read at the offered tag at every edge, and an
       offered head raises its lane's ready on its own credit one edge after
       its offer. One entry of each share is kept back so that this credit
       stands while the bank keeps its offer. The share grows to 8 entries,
       which puts the starting utilization in the same die at 54.0%, and the
       exception is removed from the bench.
     - latency, a head after another lane's flood (six rounds) and one queue
       on every lane (four rounds), worst 7 cycles; 9 and 8 before the fix
       (runs/function_checks.rst)
   * - R18
     - ``rst_n`` falls just after the core answers the reload that follows
       ``presetn``. The APB side then sees the handshake idle in the cycle of
       its registered reload finish, starts a second reload at the edge that
       writes the first answer (9), and the second one returns the core's
       reset value (6). Reads return 9 and then 6 with no write, and the
       core is configured with 6.
     - high
     - No reload starts in the cycle of the reload finish.
     - reset_min, ``rst_n`` 30 to 45 cycles after ``presetn`` at three
       phases; 21 of 48 cases failed before the fix (runs/function_checks.rst)
   * - P1
     - The register-file Liberty view charges both clock pins on every edge.
       With ungated clocks the power report of the first complete sign-off
       run counted the twelve register files at about 58 mW.
     - high
     - Each port of a register file is clocked through its own clock gate,
       enabled by that port's access.
     - power report of the release run: register files 21.4 mW (1.78 mW
       each, an estimate from their typical-only view) and 61.2 mW in all at
       the mixed phase, against 58 mW and 129.5 mW in the first complete
       sign-off run (runs/routed_current.rst, runs/release.rst)

Cases that held
---------------

The review of the changed architecture also worked these cases through it,
and they held.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Case
     - Covered by
   * - No response is lost or written twice under the per-lane credits.
     - backpressure, latency
   * - ``chN_rsp_ready`` never deadlocks against the banks.
     - backpressure
   * - Both ``INTERLEAVE`` copies are equal after each reset alone, after
       both together, and after ``rst_n`` during the reload that follows
       ``presetn``, with a write in flight across the clocks when the reset
       comes, with a written value held pending in the core, or with a write
       that waits for the reload.
     - core_reset, apb_reset, reset_min (the steps with a pending value or a
       waiting write were added after the release run;
       runs/function_checks.rst)
   * - The minimum reset lengths clear every clock, pipeline and handshake.
     - reset_min
   * - Four operations issue a cycle with ``DEPTH`` 2 ingress queues.
     - workload, issue rate 4.000

Error capture change
--------------------

The plan of release 1.1, the ``ERROR_CAPTURE`` register made as an ECO on the
release 1.0 database, got the same kind of review. Rows E1 to E3 are its
findings. A further case, a clock-pin slew miss on the capture gate's few
loads, was not kept because it could not be shown.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 33 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - With ``VALID`` behind the same clock gate as the fields, enabled by an
       error while ``VALID`` is clear, a written clear never opens the gate,
       so ``VALID`` stays 1 and nothing is captured again. The synchronous
       ``rst_n`` cannot clear it either, a part that leaves scan with
       ``VALID`` set keeps it, and an error at the edge of a clear is lost.
     - high
     - ``VALID`` is an ungated flop with its reset and clear. The fields are
       gated by the reset, or by an error while ``VALID`` is clear or being
       cleared.
     - errors run (capture, clear and a second capture; an error at the edge
       of a clear), core_reset (``rst_n`` alone with ``VALID`` set and an
       access in the first cycle after), ``make error-capture-reset-x``
       (register read after reset, no X); each step failed on a bad RTL copy
       (runs/function_checks.rst)
   * - E2
     - Cones copied from a fresh synthesis reach back to registers, so the
       token record builds a second 256-to-1 presence read for each of six
       sources and each lane a second slot check, and every token bit's net
       gains load on the select stage. About 2,000 cells instead of 600.
     - high
     - The new logic taps the release nets that carry each error term, found
       by instance and pin name in the database.
     - ECO record: cells added by unit, nets tapped, select-stage slack at SS
       before and after, equivalence of the ECO netlist with the patched RTL
       (runs/error_capture_eco.rst)
   * - E3
     - Routing in place moves neighbouring wires and clock trunks, so the
       APB and counter registers get new clock latencies, port skew and the
       timing views change, and the rerouted-net count exceeds its goal.
     - medium
     - The changed nets are routed with every other net frozen as special
       wiring, and their wires are spliced back. Unchanged nets are routed
       again only where they block a new cell, and they are counted.
     - ECO record: nets routed against changed nets, port-register skew and
       clock latency at SS before and after (runs/error_capture_eco.rst)
