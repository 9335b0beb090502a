ECO stage on the routed database
================================

``make eco`` runs between ``route`` and ``final`` and repairs slew, setup
and hold on the routed database with extracted parasitics, then routes the
changed nets again. It runs in three OpenROAD sessions:

.. list-table::
   :header-rows: 1

   * - session
     - script
     - what it does
   * - repair
     - ``flow/eco.tcl``
     - timing before, ``repair_design``, ``repair_timing -setup`` and
       ``-hold``, legalization, incremental global route
   * - route
     - ``flow/eco_route.tcl``
     - every signal wire removed, detailed route with the flow's
       arguments, fill cells, ``global_connect``
   * - check
     - ``flow/eco_check.tcl``
     - timing after, and the checks that fail the stage

``flow/eco_timing.tcl`` holds what the first and last sessions share: the
constraints, the extraction and the figures. Finishing then starts from the
ECO's database, so ``make signoff`` runs the stage.

How it works
------------

- It reads ``5_2_route.odb``, the detailed route before its fill cells. In
  this ORFS version ``5_route.odb`` is a copy of ``5_3_fillcell.odb`` and
  already holds the fill. The stage writes ``5_4_eco.odb``, and make copies
  it over ``5_route.odb``, the input of finishing. Reading the unfilled
  route means no fill has to be removed, and a rerun of the stage never
  starts from its own result.
- The constraints are ``constraints/flow.sdc`` with ``::clock_tree_built``
  set, as in the tree's repair. That file is ``func.sdc`` with ``scan_en``
  left free, so the shift paths keep their hold checks, which sign-off
  judges in both modes. The derates come from ``func.sdc`` (5% on cells and
  nets, 10% on the register files).
- Parasitics are extracted with the platform's ``rcx_patterns.rules`` and
  read for the slow and the fast corner alike, since ASAP7 has one rule set.
- ``repair_design`` repairs slew and capacitance. Setup is repaired first by
  threshold and size swaps only (``-sequence vt_swap,sizeup,swap``), and a
  second pass may buffer what is left. Hold is repaired with a 5 ps margin.
- Unchanged cells are set ``LOCKED`` around ``detailed_placement`` and
  ``PLACED`` again after it, so only new and resized cells move. The
  incremental global route runs from before the first repair to after
  legalization.
- The stage fails on any router marker, on an unconnected supply pin, on a
  negative worst slack that is lower than before, and on more violating
  endpoints or more slew or capacitance misses than before.

The figures are the worst setup slack at the slow corner, the worst hold
slack at the fast corner, violating endpoints over both corners, and slew
and capacitance misses. Fanout is not counted (see below). Figures through
the register files rest on their typical-only view and are estimates.

Test on the first-pass route
----------------------------

We copied the first pass's results into a build of our own and wrote the
stamps of the earlier stages for ``THREADS=4`` (``make route THREADS=4
DRT_ITERATIONS=0`` then reported every stage up to date), and ran::

   make eco THREADS=4 DRT_ITERATIONS=0

``DRT_ITERATIONS=0`` limits the detailed route to its first iteration. The
route has 14,538 markers, and the repair iterations would work on all of
them. The run on the current RTL later showed that the router routes every
net again in its first iteration, wired or not (runs/routed_current.rst), so
the stage now removes every signal wire before it routes.

The timing before the repair matches the sign-off run of the same database,
except that the flow's constraints count one more setup endpoint than
sign-off's functional mode::

   [INFO FLW-0701] before setup   -27.3 ps (10 endpoints), hold    -5.3 ps (1 endpoints), slew 768 pins, capacitance 0 pins

The repair session then reported::

   [INFO RSZ-0034] Found 160 slew violations.
   [INFO RSZ-0039] Resized 14 instances.
   [INFO RSZ-0038] Inserted 135 buffers in 160 nets.
   [INFO RSZ-0094] Found 5 endpoints with setup violations.
   [INFO RSZ-0051] Resized 7 instances: 3 up, 0 up match, 0 down, 4 VT
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 13 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 14 hold buffers.
   [INFO FLW-0701] repair setup     4.9 ps (0 endpoints), hold     5.1 ps (0 endpoints), slew 69 pins, capacitance 0 pins
   [INFO FLW-0702] eco.tcl: 149 cells added, 21 resized (4 threshold swaps), 0 removed
   [INFO FLW-0704] eco.tcl: 333 nets changed, 0 of them still had wires

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after repair, estimated
   * - worst setup at SS
     - -27.3 ps
     - +4.9 ps
   * - setup endpoints violating
     - 10
     - 0
   * - worst hold at FF
     - -5.3 ps
     - +5.1 ps
   * - hold endpoints violating
     - 1
     - 0
   * - pins over the slew limit
     - 768
     - 69
   * - pins over the capacitance limit
     - 0
     - 0
   * - cells added
     -
     - 149 (135 slew buffers, 14 hold buffers)
   * - cells resized
     -
     - 21 (4 of them threshold swaps)

The "after repair" column is the repair's own view: unchanged nets with
their extracted parasitics, changed nets estimated from their placement.
Legalization moved the 170 new and resized cells by 253 um in all and
8.7 um at most, and moved 4 of the resized cells off their old sites.

Setup was repaired without new buffers on its paths. After the slew
repair 5 endpoints still missed, worst -26.8 ps at ``u_reorder0``'s write
data as before, and three size and four threshold swaps cleared them. The
faster paths then left 13 endpoints inside the 5 ps hold margin (worst
-5.4 ps at ``u_reorder4``'s write data), which 14 hold buffers repaired.

The 69 remaining slew misses sit on nets that the unfinished route detoured,
most of them driven by ``BUFx2`` placement buffers (``place17188`` drives
``_089884_/B2`` at 432.7 ps, the same as before). ``repair_design`` buffers
a net along its placement estimate, which is far shorter than the detour, so
it leaves these nets alone. We expect a clean route to have few of them.

Run times
---------

At 4 threads on the shared machine:

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - repair session in all
     - 5 min 18 s to 5 min 39 s
   * - extraction
     - 47 to 62 s
   * - SPEF written and read for both corners
     - 60 to 70 s
   * - ``repair_design``
     - 25 to 27 s
   * - setup, sizing pass
     - 42 to 52 s
   * - setup, second pass, hold, legalization, global route
     - under 10 s each
   * - detailed route, pin access
     - 13 min
   * - detailed route, first iteration
     - stopped at 20% after 14 min (see below)
   * - route session without the detailed route (fill, supplies)
     - 49 s
   * - check session
     - 3 min

What failed
-----------

The detailed route did not finish. In its first iteration the router's
memory rose to 17.3 GB at 10% and 32.8 GB at 20%, against 11.9 and 19.8 GB
in the first pass's initial route at 12 threads. A watchdog of ours stopped
it when the machine had 3 GB left. In an earlier attempt, with the timer's
parasitics in the same session, the process held 33.5 GB at 10% of that
iteration, which is why the route now runs in a session of its own. The
stage's detailed route therefore needs the machine's memory to itself, like
the flow's own route (37.4 GB at its peak).

To exercise the rest of the stage, we ran the route session on a copy with
the detailed route skipped and the first pass's marker count in place of the
router's, then the check session. Fill placed 95,845 cells, every supply pin
was connected, and the stage failed as it must::

   [INFO FLW-0701] after  setup     6.4 ps (0 endpoints), hold   -29.9 ps (48 endpoints), slew 48 pins, capacitance 0 pins
   [ERROR FLW-0706] eco_check.tcl: 14538 router markers, hold slack fell from -5.3 to -29.9 ps, hold_endpoints rose from 1 to 48

These figures are not a result: the 333 changed nets had no wires on that
copy, so they carried no parasitics and hold looked worse. On such a failure
``5_route.odb`` keeps the route's database, because make copies the ECO's
result only after the check passes.

Three runs of the repair session at 4 threads wrote byte-identical
``5_4_eco_repair.odb`` files and identical figures.

Tool traps
----------

- Without a parasitics source the repairs estimate changed nets by wire
  load models (``EST-0027``), which hid the new buffers' wires. Hold then
  read -26.7 ps at the start of the hold repair instead of -5.4 ps.
- ``repair_timing`` selects estimates from the global route whenever every
  net has wires. With that source ``repair_design`` builds buffer trees from
  the global route: without the routes loaded it crashed in
  ``GlobalRouter::getPinGridPositions``, and with the guides of this
  database loaded it stopped with ``RSZ-0074`` (route to 20 pins of 21 for
  ``net18343``). The stage sets placement estimates before each repair.
  Sizing and hold buffers under the global-route source, nested in our
  incremental global route, worked in a separate trial.
- ``grt::have_routes`` loads the global route from the guides, as the
  flow's detailed route does, and the incremental global route needs it.
- The incremental global route removes the wires of every net it routes
  again, so the explicit removal found none left.
- ``sta::max_fanout_violation_count`` crashes (signal 11 in
  ``CheckFanouts::check``). No Liberty file or SDC of the design sets a
  fanout limit, so fanout is not counted.
- Extraction is kept in the database and added 70 MB to it. The repair
  session destroys the parasitics before it writes.

Later runs
----------

On the route with clock-gate copies the stage also balances the port
registers' clocks before its repair, and its route of the changed nets alone,
with the other nets' wires held, ran out of memory at 4.3 million markers.
The stage now routes every net again (runs/routed_copies.rst).

Not checked
-----------

- The detailed route and the timing after it, so the router's marker count
  and the final slack of the repair are unknown.
- Sign-off on the ECO's result.
- A run with ``DRT_ITERATIONS`` set fails the stage whenever the route keeps
  markers, since the check admits none.
