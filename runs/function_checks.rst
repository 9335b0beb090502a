Bench, coverage and mutants on the RTL
======================================

``signoff run signoff/mou.toml --only design,bench,coverage,mutants`` ran on
the RTL with ``INGRESS_DEPTH`` 2, last at the commit that registers the
consumer-port deliveries before counting them.

Figures
-------

=================================  ======  =============
figure                             value   limit
=================================  ======  =============
``bench_issue_rate``               4.000   at least 3.95
``bench_response_rate``            3.998   at least 3.95
``bench_mixed_issue_rate``         4.000   at least 3.95
``bench_token_turnaround_cycles``  5       at most 5
``bench_load_latency_cycles``      5       at most 7
=================================  ======  =============

The twelve runs take about 7 s of simulation together. Coverage passed its
bar of 90% of lines and branches with no exclusion. Mutants passed both bars
with 2 survivors of 50 after the last change below.

What the bench found
--------------------

- An APB access whose setup phase fell in the two pclk cycles after
  ``presetn`` rose never got ``apb_pready`` (``apb_reset`` run, cycle 4481).
  The access flag was cleared by the internal reset one edge after it was
  captured. It now clears in reset only while ``apb_psel`` is low.
- A reorder buffer with 127 of its 128 slots in use never took a 128th load
  (``backpressure`` run, cycle 8756), because the free flag assumed an
  allocation at every edge. The flag now selects between the two limits with
  the late allocation.

Before the second fix the mutants left 9 survivors. The bench was then made
to fill every completion bank and reorder ring to its limit, to check strict
round robin on each channel, and to try all 28 same-token port pairs, which
caught 7 of them.

Survivors
---------

- ``mou_write_pool.sv`` line 168, one bit of the OR over lower pool entries
  stuck at 0. At most one entry is picked at a time, because plain picks take
  the lowest entry and head picks match one slot, which no two entries share.
  The OR input is therefore always 0 unless a channel breaks the channel
  rules. The prover gave up on it.
- ``mou_issue.sv`` line 333, ``woken_won`` stuck at 1 in the anti-starvation
  count. Ranks form a strict order, so a channel with any request grants
  exactly one head. If a non-woken head waited and none won, a woken head
  won, and the mutated term equals the original.

A third survivor, the reorder free flag after an allocation stuck at 0 in
``mou_reorder.sv``, halves the rate of one port streaming loads alone. The
latency run now streams 96 independent loads from port 0 and fails below 42
issued in any 64 cycles, which catches it (32 with the mutant). A first
version of that check asked for 60 and failed on the design: with ``DEPTH``
2 and a registered ready, one port alone sustains two operations in three
cycles (42 of 64). The specification states only the rate of four a cycle
over all ports, so it now gives the single-port rate, and this is listed as
a weakness of the depth that was chosen for area.

With that check the mutants leave 2 survivors of 50, both reasoned above.

Coverage and mutants at RTL freeze
----------------------------------

The RTL is frozen at commit 45fbaf0, the last change to ``rtl/``. From there an
RTL change needs a reason from a report, a review or a failing test. ``make
function`` on the frozen RTL gave:

=====================  ==============================  ===========
item                   result                          bar
=====================  ==============================  ===========
lines                  100% (760 of 760)               90%
branches               99.56% (227 of 228)             90%
mutants, all           29 of 30 caught                 26 of 30
mutants, control       19 of 20 caught                 14 of 20
=====================  ==============================  ===========

No coverage exclusion is used. The one branch not reached is the increment
arm of ``advance`` in ``mou_ingress.sv`` line 66. With ``INGRESS_DEPTH`` 2 the
storage behind the head has one entry, so the pointer always wraps to 0 and
that arm cannot be reached. The two survivors are the two described above.

Reload with a pending write, after release 1.0
----------------------------------------------

The design review lists, among the cases that held, both ``INTERLEAVE``
copies equal after ``rst_n`` during the reload that follows ``presetn``, with
a write pending or in flight. The bench at release 1.0 reset each domain
during a write in flight and pulsed ``rst_n`` during a reload, but it never
reset the APB side while the core held a written value pending, so the reload
of a pending value was not shown. The ``reset_min`` run now ends with these
steps (``reload_with_pending_write`` in the bench): an operation waits for a
token that is not sent, so the unit is not empty and a written value stays
pending in the core; then ``presetn`` alone, after which the register must
read the pending value; ``rst_n`` 0, 2, 4 or 6 ``pclk`` cycles into the
reload, after which the register must read the pending value or the reset
value 6; and the same with a further write started in the first ``pclk``
cycle after ``presetn``, which waits for the reload and must be the value
read. Each step ends with traffic routed by the value read and with
``STATUS`` as expected.

On the bad input, a copy of the RTL whose reload answers with the applied
value in place of the newest received one (``mou_apb.sv``, the
``INDEX_INTERLEAVE`` arm of the snapshot), the bench at release 1.0 passed
all twelve runs, and with these steps ``reset_min`` fails with two errors::

   ERROR at 80341.0 ns, cycle 72314: INTERLEAVE reads 0000000b, expected 00000009
   ERROR at 84090.0 ns, cycle 75689: rst_n 6 APB cycles into the reload (variant 1): INTERLEAVE reads 9, pending value was 11
   BENCH FAIL: 2 errors in test reset_min

On the design, ``make function`` (sign-off's design, bench, coverage and
mutants checks) passes: the twelve runs pass, lines 100% (720 of 720),
branches 99.54% (216 of 217, the ``mou_ingress.sv`` line 66 arm above),
mutants 30 of 30 and control mutants 19 of 20 caught, with survivor 97 the
``woken_won`` case above. ``reset_min`` runs 80,369 ``clk`` cycles, 8 us of
simulated time more than before. Sign-off's ``gatesim`` check with the new
bench also passes on the release run's synthesized and final netlists
(24 of 24 runs, each from four initial states). The bench figures are
unchanged.

Error capture bench, release 1.1
--------------------------------

The bench of release 1.1 is ``eco/error_capture/tb.patch`` on the release
bench and the four-state reset testbench, applied with the RTL patch to a copy
in ``build/error_capture/src``. It keeps the twelve runs and checks every read
of ``ERROR_CAPTURE`` against a model of the register (specification, section
Test plan). We ran the checks below at commit 55d6366, on the RTL patch of
commit 8d2d203.

=================================  ===========================================
run                                result
=================================  ===========================================
``make error-capture-function``    design, bench, coverage and mutants pass.
                                   The twelve runs pass in 8.3 s together.
                                   Lines 100% (796 of 796), branches 99.58%
                                   (239 of 240, the ``mou_ingress.sv`` line 66
                                   arm above). Mutants 30 of 30 and control
                                   mutants 19 of 20 caught. Survivor 98 is the
                                   ``woken_won`` case above under a new number
``make function``                  passes on the release RTL and bench, which
                                   are unchanged. Lines 720 of 720, branches
                                   216 of 217, mutants 30 of 30, control 19 of
                                   20 (survivor 97)
``make error-capture-reset-x``     fails. Icarus rejects line 52 of the patched
                                   ``mou_error_capture.sv``, a part-select
                                   ``response_tag[c][9:7]`` with a loop index
=================================  ===========================================

The lock group was not applicable in that checkout, which had no locked
files to compare with; ``signoff lock`` passes in the project's own
checkout. The four-state reset simulation ran on a copy in
which line 52 reads ``(response_tag[c] >> 7) == 10'd0``, given with
``--replace``. All five runs passed, and the patched testbench read
``ERROR_CAPTURE`` as 0 after both resets. With the reset of ``VALID`` also
removed from that copy, all five failed::

   ERROR: 505.300 ns ERROR_CAPTURE reads X0000000 with apb_pslverr 0 after reset, expected 00000000
   RESET X FAIL 5 of 5 runs (minimum, rst_n longer, presetn longer, late pclk, X payloads)

Commit 8549caa then changed line 52 of the RTL patch to that form, which has
the same function, and we ran the checks again on it. ``make
error-capture-function`` passed with the same figures (lines 796 of 796,
branches 239 of 240, mutants 30 of 30, control 19 of 20, survivor 98), and
``make error-capture-reset-x`` passed all five runs with ``ERROR_CAPTURE``
read as 0 after reset.

Each step of the new bench failed on at least one bad copy of the patched
RTL, made in ``build/`` and never committed. Every copy below made at least
one run fail, and the table names the step that caught it.

========================================  ===============================  ===============================================================
bad copy                                  runs failed                      step that caught it
========================================  ===============================  ===============================================================
token ``SOURCE`` with the releases first  tokens, errors, apb, core_reset  classes: double set from tok0, read as SOURCE 4
response ``DETAIL[15]`` inverted          errors                           classes: bad tag on ch0
requested mask after its swap to FF       8 of 12                          classes: bad mask from port 0
consumer queue of ports 4 to 7 as 0 to 3  random (both), errors, apb       classes: bad mask from port 4
dropped tag from the stage before         errors                           classes: bad tag with the slot's own response in the next cycle
response class before token class         errors                           one edge: double release on ch3 and bad tag on ch0
highest response channel first            errors                           one edge: responses on ch3 and ch1
highest token source first                errors                           one edge: double sets on tok0 and tok1
token ID of the highest failing source    errors                           one edge: double sets on tok0 and tok1
highest mask channel first                errors                           one edge: bad masks on ch3 and ch1
mask before response                      errors                           one edge: bad mask on ch0 and bad tag on ch2
mask stage one edge late                  random seed 1, errors            one edge apart: bad mask, then a double set
clear wins over a new error               errors                           error 1 edge after a clear's core edge
fields' gate without the clear term       errors                           error 1 edge after a clear's core edge
fields loaded by every error              9 of 12                          capture and clear: second error with VALID set
write with bit 31 clear clears            errors, apb                      capture and clear: write with bit 31 clear
``VALID`` behind the fields' gate         random (both), errors, apb       classes: first read after a clear
``VALID`` read from its next state        errors                           read racing a capture 4 edges after its start
``VALID`` without reset                   core_reset, reset_min            rst_n alone: read started in the reset
fields' gate without the reset term       core_reset, reset_min            rst_n alone: read started in the reset
register reset by ``presetn`` too         apb_reset                        presetn alone: read in the first pclk cycle
``STATUS`` write of bit 31 clears         apb                              write rules: STATUS write of 80000000
write of 0x02C clears sticky bits         apb                              write rules: STATUS after a write of 7FFFFFFF
========================================  ===============================  ===============================================================

The double set in the first cycle after ``rst_n`` failed on the first copy
(read as ``SOURCE`` 5). Two lines from the copy whose clear wins::

   ERROR at 13645.0 ns, cycle 12282: ERROR_CAPTURE reads 2200013f (VALID 0 CLASS 2 SOURCE 2 DETAIL 013f) after an error 1 edges after a clear's core edge, expected
   ERROR at 13645.0 ns, cycle 12282: an error 1 edges after a clear's core edge leaves 2200013f (VALID 0 CLASS 2 SOURCE 2 DETAIL 013f), expected a200013f (VALID 1 CLASS 2 SOURCE 2 DETAIL 013f)

The reads racing a capture found the core edge 4 ``clk`` edges after the
access's second ``pclk`` edge. A first version took its times from
``$realtime`` inside an integer cast, which Verilator truncates to whole
nanoseconds, and planned the timed accesses one ``clk`` edge off on some
seeds. It passed the twelve listed runs. Seeds 21 to 40 of the errors run
found it, and the bench now takes the time through a real variable.
Seeds 21 to 40 of the errors, core_reset, apb_reset, random, apb and tokens
runs, and 21 to 24 of reset_min, backpressure, turnaround and workload, then
passed on the patched RTL. They are not among the listed runs.

A second mutant draw (``--seed 2``) caught all five mutants in the new logic.
It left two survivors in release 1.0 logic, ``head_reg[1]`` stuck at 0 in
``drained`` (``mou_reorder.sv`` line 105) and ``next_wait_token[5]``
inverted in ``match_next`` (``mou_issue.sv`` line 237). Changes with the
same descriptions survived the draw at ca1b21d as mutants 3 and 20, which
names line 226 for the second; they are analysed in section Mutant draw with
seed 2, and the bench steps of 800a89a catch them. Sign-off's ``gatesim``
check was not run with the new bench.

Core reset just after the reload answer
---------------------------------------

After ``presetn`` the APB side reloads ``INTERLEAVE`` from the core.
``reload_finish`` is registered, so ``reload_pending`` clears one ``pclk``
cycle after the snapshot is captured. Normally ``acknowledge_synced`` is still
high in that cycle. When ``rst_n`` falls just after the core has answered, the
acknowledge is cut short and ``pclk`` sees it for one cycle only, so the
handshake was idle with ``reload_pending`` still set and ``start_reload``
started a second reload at the edge at which the first one finished. A read
between the two reloads returned 9, the second reload copied the core's reset
value 6, and the resend then gave the core 6. In ``mou_apb.sv``
``start_reload`` now also requires ``reload_finish`` low, so the resend that
follows sends 9.

We read both sides of the handshake for the same kind of fault and found no
other. ``start_resend``, ``start_access`` and the local read finish all need
``reload_pending`` low, which still holds in the ``reload_finish`` cycle. The
``INTERLEAVE`` copy changes only at a capture edge (``request`` high, so
nothing starts), at ``reload_finish`` or in reset. ``access`` is cleared at
the capture edge itself, and no start term uses the registered
``apb_pready``. On the ``clk`` side ``accept`` needs ``command_valid`` low,
and ``acknowledge`` and ``config_request`` both change at the
``command_valid`` edge.

The ``reset_min`` run now ends with a sweep (``core_reset_after_reload`` in
the bench). Each case writes 9 with the unit idle and waits until it is
applied, holds ``presetn`` low for 4 ``pclk`` cycles and releases it 0, 3 or
6 ``clk`` cycles after a falling edge of ``pclk``, and pulls ``rst_n`` low for
40 ``clk`` cycles from 30 to 45 ``clk`` cycles after ``presetn`` rises, which
gives 48 cases. The six ``INTERLEAVE`` reads that follow, with no write, must
agree and be 9 or 6. Traffic on every port must then be routed by that value,
and a further read must return it. The phase of ``pclk`` within a ``clk``
cycle is not varied, because at the rated clocks a ``pclk`` cycle is 9.0009
``clk`` cycles and the order of the edges in the window is the same at every
phase. Delaying ``pclk`` by quarters of a ``clk`` cycle gave the same failing
cases.

On the bad input, a copy of ``rtl/`` and ``tb/`` outside the repository with
``mou_apb.sv`` as it was before the fix, built as sign-off builds the bench
and run with ``+test=reset_min +seed=12 +period_ns=1.111``, the run fails in
21 of the 48 cases and in no other step::

   ERROR at 89240.0 ns, cycle 80324: rst_n 30 clk cycles after presetn rose, 0 after pclk fell: INTERLEAVE reads 9, 6, 6, 6, 6, 6 with no write
   ERROR at 102431.0 ns, cycle 92197: rst_n 31 clk cycles after presetn rose, 3 after pclk fell: INTERLEAVE reads 9, 6, 6, 6, 6, 6 with no write
   ERROR at 122841.0 ns, cycle 110568: rst_n 41 clk cycles after presetn rose, 6 after pclk fell: INTERLEAVE reads 9, 6, 6, 6, 6, 6 with no write
   BENCH FAIL: 21 errors in test reset_min

==============  =========================================
release offset  ``rst_n`` delays that fail before the fix
==============  =========================================
0               30 to 32, 34 to 38
3               31 to 35
6               33 to 35, 37 to 41
==============  =========================================

With the fix the same copy passes. ``signoff run signoff/mou.toml --only
lock,design,bench --out build/signoff/apb_bench`` on the working tree passes
lock, design and bench (``SIGNOFF PARTIAL``, 16 of 16 bench items).

==========================================  ==========  ==========
``reset_min`` run                           before      after
==========================================  ==========  ==========
``clk`` cycles                              80,369      113,934
simulated time (watchdog 200 us)            89 us       127 us
wall time                                   2.6 s       3.6 s
==========================================  ==========  ==========

Both patches of release 1.1 apply to the fixed ``mou_apb.sv`` and the new
bench, with line offsets only. ``signoff run signoff/mou_error_capture.toml
--only lock,design,bench --out build/signoff/apb_ec_bench`` on the patched
copy passes lock, design and bench (``SIGNOFF PARTIAL``, 16 of 16 bench items,
``reset_min`` 126 us). That copy was made from the committed files with
this fix alone. The function groups with both fixes are given at the end of
this record.

Load latency with no exception
------------------------------

The bench no longer eases the latency bound for a lane slowed by its own
results. Until now a head whose lane had offered later results of a queue,
while the four lanes together had offered that queue later results in more
than 8 lane cycles of the last 8 edges, was counted from its acceptance, and
its wait for ``chN_rsp_ready`` was left out. We removed that rule
(``lane_slowed``, ``latency_deferred``, ``deferred_samples``,
``longest_lane_wait``, ``lane_offers``, ``LANE_WINDOW`` and the line that
reported the deferred heads). Every head is now measured from its first offer
as the MOU specification, section Latency bound, defines it. The rule that
drops a measurement in which ``rspN_ready`` is low before ``rspN_valid``
rises is kept, and so is ``FIGURE load_latency_cycles``.

The start edge did not match that definition either. The bench made a load
the oldest owed at the edge that transfers the result before it on ``rspN``,
one edge early, which gave one cycle too many to a head whose response was
already on offer or accepted. It now starts at the next edge (``last_delivery``
of each port). A result that follows the one before it without a gap is valid
before its load becomes the oldest, so it gives no measurement. These were
the 0-cycle samples, and the latency run now measures 1,292 heads in place of
8,878.

Two steps were added to the latency run, with every ``rspN_ready`` high:

- ``latency_earlier_flood``, 6 rounds with a random queue q. Port q sends 96
  loads, the i-th to channel (i + 3) mod 4, so its head goes to channel 3, and
  port q + 1 sends 48 loads to channels 1 and 2 in turn. The banks hold every
  response until all 144 loads are accepted, and 20 idle cycles follow. Lanes
  1, 2 and 3 then offer later loads of q, each its oldest not yet returned,
  for 16 to 18 cycles in the first round and 5 more in each round after it,
  up to 43. For the next 8 cycles lanes 1 and 2 offer loads of q + 1 while its
  oldest stays held, and lane 3 goes on with q. Lane 3 then offers the head of
  q until it is taken. The rest returns one lane at a time after the shares
  have emptied.
- ``latency_every_lane_flood``, 4 trials with a random queue q. Port q sends
  128 loads, the i-th to channel i mod 4. The banks hold them until all are
  accepted, and each bank then returns its 32 responses in random order, each
  1 to 40 cycles after the release.

Each step prints its worst latency, and a head over 7 cycles is an error
through ``record_latency``. Both steps end with every response returned and
the unit idle.

The bad input is the committed RTL at 331dd94, without the changes of the
write pool and the response lanes. We exported every file of ``rtl/`` with
``git show HEAD:rtl/FILE`` into a scratch folder outside the repository,
copied ``sim/`` and the new bench beside it, and built and ran the bench with
the commands of the ``build.log.cmd``, ``compile.log.cmd`` and run ``.cmd``
files that ``signoff run signoff/mou.toml --only bench --out
build/signoff/lat_bench`` leaves, with the paths moved to the copy. Both new
steps fail. In four of the six rounds of ``latency_earlier_flood``
``ch3_rsp_ready`` is low at the head's first offer and for 3 more edges, and
the head reaches its port 9 cycles after that offer. The other two rounds
give 7. Every trial of ``latency_every_lane_flood`` gives 8::

   ERROR at 24166.0 ns, cycle 21752: op 4996 (port 7 load addr f7bdf05fdf mask ff): head result due since cycle 21743 (response offered at cycle 21743) has not reached rsp7 after 8 cycles
   queue 7 head on lane 3 after 16 cycles of flood: taken 4 cycles after its offer, latency 9 cycles
   heads behind another lane's earlier flood: worst latency 9 cycles over 6 rounds
   ERROR at 26906.0 ns, cycle 24218: op 5860 (port 7 load addr b7293e6a37 mask 40): load latency 8 cycles from cycle 24209 (response offered at cycle 24209, taken at cycle 24212), the limit is 7
   queues flooded on every lane: worst latency 8 cycles over 4 trials
   BENCH FAIL: 40 errors in test latency

The run stops at 40 errors inside the head-into-flood step that follows, so
it prints no ``FIGURE`` line. A copy of the bench that does not stop gave
``FIGURE load_latency_cycles 9``. Seeds 21 to 26 of the latency run fail in
the same way (9 and 8 cycles).

==================  ==================  ====================  ====================
run on the bad RTL  bench before        exception removed     with the new steps
==================  ==================  ====================  ====================
latency             pass, worst 6       29 errors, worst 9    40 errors, worst 9
backpressure        pass                8 errors, worst 8     8 errors, worst 8
nine other runs     pass                pass                  pass
==================  ==================  ====================  ====================

With the exception removed, the errors of the latency run all come from the
head-into-flood step, and those of the backpressure run are heads taken 3
cycles after their offer::

   ERROR at 3820.0 ns, cycle 3439: op 4553 (port 2 load addr 5238a02122 mask ff): load latency 8 cycles from cycle 3430 (response offered at cycle 3430, taken at cycle 3433), the limit is 7

The ``reset_min`` run also fails on the bad RTL in every column, in its
sweep of ``rst_n`` just after the reload answer (21 errors, each ``INTERLEAVE
reads 9, 6, 6, 6, 6, 6 with no write``), which needs the ``mou_apb.sv`` fix
above and shows no latency error.

On the working tree with the new write pool and response lanes, ``signoff run
signoff/mou.toml --only lock,design,bench --out build/signoff/lat_bench``
passes lock, design and bench (``SIGNOFF PARTIAL``, 16 of 16 bench items,
``bench_load_latency_cycles=7``). The worst latency is 7 cycles in
``latency_earlier_flood``, in ``latency_every_lane_flood`` and in the
head-into-flood step, and 5 in the shared-credit step. Seeds 21 to 26 of the
latency run also pass with a worst of 7. The twelve runs take 9.9 s of
simulation together.

==========================  ==========  ==========
latency run, current RTL    before      after
==========================  ==========  ==========
``clk`` cycles              36,378      40,536
wall time, best of 5        1.13 s      1.31 s
heads measured              8,878       1,292
``load_latency_cycles``     6           7
==========================  ==========  ==========

Function groups with both fixes
-------------------------------

``make function`` on the RTL with both fixes and the bench above passes lock,
design, bench (16 of 16), coverage and mutants. The figures are
``bench_issue_rate`` 4, ``bench_response_rate`` 3.998,
``bench_random_queue_response_rate`` 3.997, ``bench_token_turnaround_cycles``
4 and ``bench_load_latency_cycles`` 7. The mutant draw leaves three
survivors: 97, the known equivalent ``woken_won[2]`` case, and two new ones,
1 (bit 0 of ``head_following`` stuck at 1 in ``after_head_next`` of share 0,
``mou_write_pool.sv``) and 7 (``ch_rsp_valid & ~ready_reg`` stuck at 1 in
``waiting_reg`` of lane 3, ``mou_response.sv``).

The release 1.1 RTL patch was made again so that it applies to the new
``mou.sv`` (the ``mou_response`` instances gained ports), with the same
change. ``make error-capture-function`` then passes lock, design, bench,
coverage and mutants (survivors 8, the ``waiting_reg`` case, and 98, the
``woken_won[2]`` case), and ``make reset-x`` passes 5 runs.

``signoff run signoff/mou.toml --only gatesim --out build/signoff/gatesim_synth``
on the synthesized netlist of the same RTL (``make synth`` in the main build,
same key as the layout run's) passes its 12 runs on that netlist. The check
ends in ERROR only because the final netlist does not exist yet (``files.odb:
there is no file build/flow/results/6_final.odb``), so gate-level simulation
of the final netlist has not run.

Survivors 1 and 7 of the load-latency change
--------------------------------------------

The mutant check in ``build/signoff/function`` left survivors 1 and 7 beside
survivor 97.

Survivor 7 sets ``waiting_reg`` of ``u_response3`` whenever the tag upper bits
are 0, so the head credit also applies after a head has been taken. It changes
``ch3_rsp_ready`` only in a cycle in which the free entries of share 3 equal
the demand, and the credit rule of the MOU specification, section Shared write
pool, gives the value there. We added ``latency_kept_entry`` to the latency run
to build such a cycle with every count known:

- Lane 0 returns the oldest loads of queues 0 and 1 in turn, one a cycle, so
  each is a head and each queue takes its port every other cycle.
- Beside the first two heads, lane 3 returns a later load of queues 0 and 1,
  and beside lane 1 a later load of queue 2. The three entries stay in
  share 3, because the share offers only its entries of queues 0 and 1, each in
  a cycle in which a head takes that port. Share 3 has 5 free entries.
- Lane 3 then takes two later loads of queue 2 and the only load of queue 5
  back to back. In the next cycle the demand is 5 and nothing is on offer, so
  ``ch3_rsp_ready`` must read 1, 0, 1 from the edge that takes the head of
  queue 5.

The step also checks that each pair was taken at one edge and the last three
at consecutive edges. A probe in a scratch copy showed share 3 with entries 0
to 2 valid, the offered entry not sure to leave, 5 free and a demand of 5 in
that cycle. The bad input is a copy of ``rtl/`` and ``sim/`` outside the
repository in which ``u_response3`` instantiates a copy of ``mou_response``
whose ``waiting_reg`` takes ``1'b1 & (ch_rsp_tag[9:7] == 3'b000)``, built and run
with the commands of sign-off's ``.cmd`` files with the paths moved to the copy.
The latency run fails there, also with seeds 21 and 22, and passes on the
design::

   ERROR at 6426.0 ns, cycle 5784: ch3_rsp_ready 111 from the edge that took op 1335 (port 5 load addr 454f6f37e5 mask 01), with 5 free entries in share 3 and a demand of 5 after it; expected 101
   BENCH FAIL: 1 errors in test latency

Survivor 1 is narrower than its text suggests. Yosys unrolls the entry loop, and
in ``mutated.v`` the mutant compares the slot register of
``g_share[0].g_entry[7]`` alone. Entry 7 is loaded only while entries 0 to 6
hold results that do not leave in that cycle, so all 8 entries of share 0 are
in use. A probe on that entry in a scratch copy found it valid in no cycle of
the latency, backpressure, workload and both random runs. With a source that
holds its offer the credit rule never uses the eighth entry. The plain credit
needs more free entries than the demand, and the head credit admits only a
response read as a head, which never loses its port. The entry can be reached
by a channel that changes its offer after the head credit has raised the ready,
which the MOU interface, section Valid and ready, allows. The later load that
replaces the head loses its port and is loaded into entry 7. The mutant then
acts when the head of that entry's queue moves to an even slot s. Entry 7 at
slot s is offered one cycle late as the pool head, which leaves a gap of 4
cycles on ``rspN`` (``STALL_LIMIT`` is 3). Entry 7 at slot s + 1 is offered as
a head and counted free, and a lane 0 result loaded in that cycle while a lane
head of the queue takes the port overwrites it. The channel models of the
bench never change an offer, so a test needs a channel mode that does. It has
not been written, and survivor 1 remains.

``signoff run signoff/mou.toml --only lock,design,bench,coverage,mutants --out
build/signoff/mutants_check`` on the working tree passes all five groups
(``SIGNOFF PARTIAL``). Coverage is 100% of lines and 99.54% of branches.
Mutant 7 is caught by the latency run with the error above, and the survivors
are 1 and 97.

=========================================  ==========  ==========
latency run and mutants                    before      after
=========================================  ==========  ==========
``clk`` cycles of the latency run          40,536      40,626
simulation of the twelve runs (sign-off)   9.3 s       9.2 s
mutants caught, all                        93.3%       96.7%
mutants caught, control                    95%         95%
=========================================  ==========  ==========

The machine was shared, so the wall time of the latency run alone varied
between 1.4 s and 2.2 s in both versions. Gate-level simulation was not run
with the new step.

Swapped offer at the kept entry
-------------------------------

The channel models gained a swap mode. A step names an offer (``swap_target``)
and its replacement (``swap_with``, or none to withdraw the offer). At the
falling edge after an edge that refused the named offer, once
``chN_rsp_ready`` has risen, the model puts the replacement on the channel for
the next edge, or drops ``chN_rsp_valid``, and returns the named response to
the head of its order. The named response is offered again later, and its
latency is not judged. The checks "payload changed while ready was low" and
"valid fell before ready" skip that one edge of that channel only. They apply
unchanged to every other offer and step. A copy of the bench in which the swap
does not mark the edge fails the latency run (20 errors), with ``ch0_rsp
payload changed while ch0_rsp_ready was low`` and ``ch0_rsp_valid fell before
ch0_rsp_ready``.

The mode is used only by ``latency_swapped_head`` in the latency run, after
``latency_kept_entry``. Each round fills the share of lane N to its kept entry:

- Lane S returns 16 heads each of queues 0 and 1 in turn, and lane N returns
  one later load of each beside the first two. Each of these entries is
  offered in a cycle in which a head of its queue takes the port, so both stay.
- Lane N then returns five later loads of two queues C and D, one a cycle,
  beside their heads on lanes U and V. The share always offers an entry of
  queue 0 or 1 first, so all five stay, 7 entries are in use and the ready
  falls with one entry free.
- Lane N offers the only load of queue R. When its own credit raises the ready,
  the channel replaces it by a later load of queue Q, taken at the edge that
  takes the oldest load of Q on lane U. The later load loses its port to that
  head and goes into the eighth entry.

This is the case of the MOU specification, section Shared write pool, in which
a source swaps its offer after the read and must still find an entry. For
every lane N there are four rounds: the oldest load of Q at an even or odd
slot, and the later load 1 or 2 slots after it, with a held load of Q between
them at distance 2. A fifth round withdraws the offer of R for one edge
instead. The queues C, D, Q and R are drawn at random from 2 to 7. The step
checks every planned acceptance edge, and at distance 1 that the later load
leaves ``rspQ`` within ``STALL_LIMIT`` (3) cycles of the load before it. All
results must arrive in order with correct data through the bench's usual
checks.

A probe in a scratch copy of the RTL showed entry 7 loaded 16 times in the
latency run, 4 times in each share, always with all 8 entries valid. In the
round of share 0 with the oldest load at odd slot 23, entry 7 held slot 24
when the head moved to 24. In the distance 2 round with parity 1, it held
slot 19 when the head moved to 18.

The bad input is survivor 1 as sign-off applies it. We copied ``mutated.v``,
``nets.v``, ``rtl14.sv`` and ``models.sv`` from
``build/signoff/mutants_check/mutants`` into a scratch folder outside the
repository and built the new bench there with the commands of its
``build.log.cmd`` and ``compile.log.cmd``, with the paths moved to the copy.
The latency run with ``+signoff_mutant=1`` fails with seeds 5, 21 and 22, each
in the share 0 round at distance 1 with the oldest load at an odd slot::

   ERROR at 6795.0 ns, cycle 6116: rsp7 stalled for 4 cycles before op 1434 (port 7 load addr 171cd37537 mask 01), which a swapped offer put in the eighth entry of share 0
   heads swapped out at a share's kept entry: longest gap 4 cycles before a load from the eighth entry
   BENCH FAIL: 1 errors in test latency

The same build passes with no mutant selected, and so does the design, with a
longest gap of 3 cycles in seeds 5 and 21 to 26. The rounds with the entry at
slot s + 1 do not separate the mutant. With the probe on an RTL copy that
carries the mutant's change, the entry at slot 43 left the share one cycle
after the head moved to 42, so it was written early into its own slot, which
is harmless. An overwrite would need a lane 0 result loaded in that cycle, and
lane 0 has none in flight then because its ready is low. No design fault was
found.

``signoff run signoff/mou.toml --only lock,design,bench,coverage,mutants --out
build/signoff/swap_check`` on the working tree passes all five groups
(``SIGNOFF PARTIAL``). Coverage is 100% of lines and 99.54% of branches.
Mutant 1 is now caught by ``test=latency,seed=5,flood``, and the only
survivor is 97, the known equivalent ``woken_won[2]`` case.

==========================================  ==========  ==========
latency run and mutants                     before      after
==========================================  ==========  ==========
``clk`` cycles of the latency run           40,626      43,579
wall time of the latency run, best of 5     1.47 s      1.61 s
simulation of the twelve runs (sign-off)    13.1 s      10.3 s
mutants caught, all                         96.7%       100%
mutants caught, control                     95%         95%
==========================================  ==========  ==========

The twelve-run figures are the sums of the simulators' wall times in the
bench logs of ``mutants_check`` and ``swap_check``, taken on a shared machine.
Gate-level simulation was not run with the new step.

At 35e3520, with both steps above, ``make function`` passes with survivor 97
alone, and ``make error-capture-function`` passes with survivor 98 alone, the
same ``woken_won[2]`` case in the patched copy.

Mutant draw with seed 2
-----------------------

``signoff run signoff/mou.toml --only mutants --seed 2 -j 3`` at ca1b21d
caught 27 of 30 mutants over all modules (90.0%) and 19 of 20 in control
logic (95.0%). Both bars held, and four mutants survived:

======  =======  =============================================================
number  draw     change
======  =======  =============================================================
3       all      ``u_reorder4.head_reg[1]`` stuck at 0 in the compare of slot
                 32 in ``drained``
14      all      bit 1 of queue 0's ``head_slot`` stuck at 1 in
                 ``u_response3.head_offered``
20      all      bit 5 of port 2's ``next_wait_token`` inverted in
                 ``match_next[2][3]``
107     control  reset of ``u_response0.align_valid_reg`` lost
======  =======  =============================================================

Each one was applied by hand to a scratch copy of the RTL (for 3, 14 and 107
a copy of the module for that instance alone) and the bench was built there
with the commands of sign-off's bench build. All twelve runs passed on each
copy with the old bench.

Mutant 3 clears slot 32 of reorder buffer 4 also when the head reads slot 34.
That matters only while slot 32 of the next lap already holds a result, 126
slots ahead of the head, which no run reached. The backpressure run now fills
every reorder buffer with its consumer stalled and then lets each consumer
take one result at a time, 128 times. Each result taken lets the buffer read
one slot and admit one more load, and the next result is taken only after
that load's result is written, so every slot is read while the other 127 hold
results. On the mutated copy the head of queue 4 stops at slot 32::

   ERROR at 18283.0 ns, cycle 16457: op 7927 (port 4 load addr 8412c42ebc mask c0): head result due since cycle 16448 (response offered at cycle 14195) has not reached rsp4 after 8 cycles
   ERROR at 19475.0 ns, cycle 17529: op 8007 (port 4 load addr b42f135f8c mask 40) not delivered in 1000 cycles:
   BENCH FAIL: 2 errors in test backpressure

Mutant 14 keeps lane 3 from seeing a head of queue 0 whose slot has bit 1
clear, so the ready waits for a free entry of its share instead of rising on
the head's own credit. A first attempt repeated the lane 3 flood rounds of
the latency run for every queue with the head at slots 42 and 85. It did not
separate the mutant, because the share freed an entry within a cycle in every
round and the head was taken two cycles after its offer in both versions. The
kept-entry rounds of ``latency_swapped_head`` do hold the share at its last
free entry, but they draw the head's queue from 2 to 7. The step now takes
the head's queue as an input, with the two lowest other queues streaming, and
the latency run adds 64 rounds: the head of every queue on every lane, at
slots 40 + N and 87 - N on lane N, whose bits are complements. On the
mutated copy the round of queue 0 at slot 84 on lane 3 fails::

   ERROR at 10603.0 ns, cycle 9544: op 2675 (port 0 load addr 30af7961e8 mask 80): head result due since cycle 9535 (response offered at cycle 9535) has not reached rsp0 after 8 cycles
   ERROR at 10620.0 ns, cycle 9559: swapped head case on ch3: queue 0 offered at cycle 9535, replaced 1, queue 5 oldest and later taken at 9537 and 9557, planned 9535, 9537 and 9537
   BENCH FAIL: 3 errors in test latency

Mutant 20 takes two heads that arrive at one edge as waiting on one token when
their tokens differ in bit 5. It matters only when port 3's head consumes its
token at the first select edge while port 2's head keeps waiting, which then
loses its token bit. The tokens run now has every port enter an empty queue
at one edge, each on its own present token. One port has a credit and must be
granted at its first select edge, and the other seven wait on a channel with
no credit, each on a token one bit from the taker's. The bit of each port
rotates over eight rounds, and every port takes the taker's place, so each
ordered pair of ports meets each bit once. On the mutated copy (143 and 175
differ in bit 5)::

   ERROR at 9337.0 ns, cycle 8404: op 591 (port 2 store addr 72e73c91a2 mask c5 waits 143) still waits after op 588 (port 3 store addr 538198550b mask ff waits 175) consumed token 175, one bit from its own
   BENCH FAIL: 2 errors in test tokens

The second error of that run is a ``TOKEN_ERRORS`` count, from the message
that the step sends again to let the stuck head go.

Mutant 107 is equivalent under the minimum reset lengths, on two assumptions
that were read from the RTL and not proved, as the MOU specification, section
Test plan, now records. The proof ran in Yosys on a
scratch copy of ``mou_response`` with each clock gate taken as the enable of
its flops. A wrapper put the design's lane and the mutant's lane side by side
on the same inputs, assumed that the completion's hit bit is low in the cycle
after a reset edge and that the pool's credits differ only under reset, and
asserted equal outputs, ``align_valid`` outside reset, and equal registers but
``align_valid_reg``, which may differ only after a reset edge while the input
stage is empty. ``sat -tempinduct -prove-asserts -set-assumes
-set-init-zero`` gave::

   Base case for induction length 2 proven.
   Induction step proven: SUCCESS!

With resets of one edge allowed, the same run found a trace in which a
response is taken, ``reset`` is high at one edge and ``align_valid`` differs
in the next cycle::

   SAT temporal induction proof finished - model found for base case: FAIL!

The proof's model and scripts were scratch files and are not kept in the
repository, so the run cannot be repeated from the checkout.

The new steps lengthen three runs, and the others run the same cycles as
before. Wall times are from one machine, one run each, while other jobs ran
on it.

=========================================  ==========  ==========
run or figure                              before      after
=========================================  ==========  ==========
``clk`` cycles of the tokens run           6,992       11,762
``clk`` cycles of the latency run          43,579      54,605
``clk`` cycles of the backpressure run     13,130      17,099
wall time of the twelve runs, own build    10.9 s      11.5 s
mutants caught, all, seed 2                90.0%       100%
mutants caught, control, seed 2            95.0%       95%
mutants caught, all, default draw          100% (a)    100%
mutants caught, control, default draw      95% (a)     95%
=========================================  ==========  ==========

(a) From the record of the swapped offer step above, at 35e3520.

The latency run now takes 60.7 us of simulated time with ``+flood``, so its
watchdog is 60 us without the flood step and 80 us with it, as for the other
long runs.

The whole function group ran on the working tree with
``signoff run signoff/mou.toml --only lock,design,bench,coverage,mutants -j 3``
and gave ``SIGNOFF PARTIAL``, with lock not applicable because this checkout
has no lock folder beside it. Coverage is 100% of lines and 99.54% of branches,
the twelve runs simulate in 12.8 s, and the only survivor of the default draw
is 97. The draw with seed 2 on the working tree caught all 30 mutants over
all modules, 3, 14 and 20 in the backpressure, latency and tokens runs, and
19 of 20 in control logic, with 107 left (``SIGNOFF PARTIAL``).

Both patches of release 1.1 still apply, with the same offsets and fuzz as
before, and on a scratch copy the patched bench passes all twelve runs on the
patched RTL. ``make error-capture-function`` and gate-level simulation were
not run with the new steps.

At 800a89a, which holds these steps, ``make function`` passed in the clean
clone of ``.ci/run``: coverage 100% of lines and 99.54% of branches, mutants
100% and control mutants 95% with survivor 97 alone, load latency 7 cycles,
and the twelve runs simulated in 11.3 s. ``make error-capture-function``
passed in the same run, with survivor 98 alone.
