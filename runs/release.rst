Release run from a clean checkout
=================================

The release run is ``make signoff`` in a fresh clone of the repository with
an empty ``build/``, as a new user would start it. Its two full detailed
routes take about five hours, so it was run at stage boundaries, and each
stage's key shows which inputs it read: ``make grt`` at commit eff6115,
``make route`` at b589af4, a first ``make eco`` at f2c5438 whose sign-off
failed (below), and ``make signoff`` at df4490f, which ran the ECO stage
again with its corrected timing sessions, finishing, sign-off and the own
checks. The commits between these change only the ECO stage's scripts and
recipe, the pending list and documents. The run ends with SIGNOFF PASS for ``mou``, and the
``--release`` run on the same database also passes. Release 1.0 is this
run, at commit df4490f, with its records at 55a4d1b (runs/releases.rst). Figures through the register files rest on their
typical-only view and are estimates.

Route
-----

The route stage had the key of the earlier build's route (``9a2ba401``), and
at 12 threads it wrote a database identical byte for byte to that build's
``5_2_route.odb`` (same SHA-1). Its markers went 61,209, 14,892, 13,068, 765,
116, 15, 5, 4, 4, 0 in 2 h 54 min, with a peak of 36.1 GB::

   [INFO DRT-0267] cpu time = 30:36:37, elapsed time = 02:50:21, memory = 28964.50 (MB), peak = 36109.88 (MB)

First ECO
---------

The repair at f2c5438, with the slew, capacitance and setup margins of
``flow/eco.tcl``, gave the same lines as the scratch run of
``runs/routed_eco.rst``::

   [INFO FLW-0701] before setup    -9.6 ps (2 endpoints), hold     3.2 ps (0 endpoints), slew 27 pins, capacitance 0 pins
   [INFO FLW-0701] repair setup     8.4 ps (0 endpoints), hold     5.9 ps (0 endpoints), slew 0 pins, capacitance 0 pins
   [INFO FLW-0702] eco.tcl: 18 cells added, 2 resized (1 threshold swaps), 0 removed
   [INFO FLW-0704] eco.tcl: 42 nets changed, 0 of them still had wires

The whole design was then routed again within the new guides, 12 threads.
Its markers went 61,580, 15,372, 12,724, 809, 139, 15, 11, 11, 1, 0 in
2 h 38 min, with a peak of 35.6 GB and 991,476 um of wire. The stage check,
on its own extraction at the slow and fast corners::

   [INFO FLW-0701] after  setup     3.6 ps (0 endpoints), hold     2.8 ps (0 endpoints), slew 0 pins, capacitance 0 pins
   [INFO FLW-0709] eco_check.tcl: 18 cells added, 2 resized (1 threshold swaps), 0 removed, 42 nets routed again, 0 router markers

.. list-table::
   :header-rows: 1

   * - figure (stage check)
     - ECO of ``runs/routed_eco.rst``
     - this ECO, with margins
   * - setup at the slow corner
     - +0.5 ps
     - +3.6 ps
   * - hold at the fast corner
     - +3.3 ps
     - +2.8 ps
   * - slew misses
     - 16 pins
     - 0 pins
   * - router markers
     - 0 in 10 iterations, 2 h 43 min
     - 0 in 10 iterations, 2 h 38 min

.. image:: img/release_eco.png

The picture is this route (``5_4_eco.odb`` of the release clone), drawn by
``scripts/layout_image.tcl`` without the supply wiring and reduced to 640
pixels.

The slew miss of the earlier ECO is gone at the stage check, which judges
the fast corner that sign-off missed it at.

Finishing and sign-off at a535ab4
---------------------------------

``make signoff`` then finished this route and ran sign-off and the own
checks, 47 min in all, at commit a535ab4, whose commits after f2c5438 change
only documents. Sign-off failed on two items
and on the stale pending row::

   FAIL  electrical   13 of 14 items passed, 352 s
           fail pending/*: nothing fails under the pending row mou:electrical: remove the row
   FAIL  slack        35 of 36 items passed, 358 s
           fail setup/func/SS: -0.01169 ns (at least 0), req7_valid to g_ingress[7].u_ingress.g_entry[0].u_gate.u_icg/ENA; 2 of 27925 endpoints miss, by 0.01762 ns in all
   FAIL  routing      5 of 6 items passed, 1322 s
           fail rules/Corner_Spacing/M3: 1 in build/signoff/mou/routing/violations.txt: _006523_ and net19299 at 151.875 20.490 um
   SIGNOFF FAIL mou (not signed off): 25 passed; failed: routing, slack, electrical

Every other check passed: hold +2.8 ps at FF, slew and capacitance, port
skew 38.3 ps at SS, clock-pin slew 44.1 ps at TT, DRC, LVS, IR drop 1.30%
at 61.2 mW (register files 21.4 mW, estimate), power and every function,
structure and constraint check. The own checks passed (33 chains, 13,466
flops; 5 reset runs; SLVT 9.38%; clock report at both corners).

**Setup.** The two endpoints are the enables of ingress 7's entry-0 clock
gate and its clone, from ``req7_valid``. The stage check had them at
+9.4 ps. The array ports' budgets count from the register nearest the mean
clock arrival, which ``at_mean_arrival`` picks while the SDC is read. The
ECO's sessions read the SDC written at global route and then the flow's SDC,
both before the SPEF, so the pick came from timing without the routed
parasitics. Sign-off reads the SPEF first and picked
``u_reorder5.head_moved``, whose clock arrives 0.369 ns late at SS, about
21 ps after the register of the stage check. A scratch session on the same
database and SPEF, with the SPEF read before the SDC, gave -11.55 ps setup
(2 endpoints) and +2.77 ps hold, against sign-off's -11.69 ps and +2.77 ps.
The ECO's sessions now load the database, then the extraction, then the SDC
(``flow/eco_load.tcl``), and the routed ECO database is extracted in a
session of its own before the check.

**Routing.** The router's last iteration counted 0 markers. A scratch
``check_drc`` in a 13 x 11 um box around the point finds the same corner
spacing marker on M3 in ``5_4_eco.odb`` as in ``6_final.odb``, so it comes
from the route, not from finishing. One net is the scan input of the write
pool's ``offered`` flop from the fill bus's first stage. A ``check_drc`` of
the whole die in one session reached 35 GB within 3 minutes and was stopped,
so the stage has no check of its own beyond the router's count. The ECO
that follows routes the whole design again, and sign-off judges the new
route.

ECO at df4490f
--------------

``make signoff`` at df4490f kept the route (same key) and ran the ECO stage
again from ``5_2_route.odb``. With the SDC read after the SPEF, the
repair saw the ingress gate enables::

   [INFO FLW-0701] before setup    -9.8 ps (4 endpoints), hold     4.3 ps (0 endpoints), slew 27 pins, capacitance 0 pins
   [INFO FLW-0701] repair setup     8.4 ps (0 endpoints), hold     5.9 ps (0 endpoints), slew 0 pins, capacitance 0 pins
   [INFO FLW-0702] eco.tcl: 16 cells added, 2 resized (1 threshold swaps), 0 removed
   [INFO FLW-0704] eco.tcl: 40 nets changed, 0 of them still had wires

The route of the whole design converged in 9 iterations (61,201, 14,898,
12,984, 864, 92, 15, 14, 14, 0 markers), 2 h 22 min at 12 threads, peak
35.9 GB. The stage check, now on the SPEF of its own extraction session::

   [INFO FLW-0701] after  setup     1.0 ps (0 endpoints), hold     2.9 ps (0 endpoints), slew 0 pins, capacitance 0 pins
   [INFO FLW-0707] eco_check.tcl: no router marker and no timing loss

The route took 7.4 ps of the repaired setup margin. The worst endpoint is
now ingress 6's entry-0 gate enable from ``req6_valid``, whose path crosses
from the north edge. The ECO stage and finishing took 2 h 46 min together.

Sign-off at df4490f
-------------------

::

   PASS  electrical   13 of 13 items passed, 326 s
   PASS  slack        36 of 36 items passed, 333 s
   PASS  routing      6 of 6 items passed, 1319 s
   PASS  clocks       16 of 16 items passed, 2423 s
   SIGNOFF PASS mou: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off at a535ab4 (first ECO)
     - sign-off at df4490f
   * - setup at SS, func
     - -11.7 ps (2 endpoints)
     - +1.1 ps (``req6_valid`` to ingress 6's entry-0 gate enable)
   * - hold at FF, both modes
     - +2.8 ps
     - +2.9 ps
   * - slew, worst against 0.32 ns
     - 0 pins over
     - 0 pins over, worst 0.306 ns at SS
   * - router markers (sign-off's check)
     - 1 (corner spacing, M3)
     - 0
   * - port skew at SS, clk
     - 38.3 ps
     - 39.1 ps (at most 55.6)
   * - clock-pin slew at TT
     - 44.1 ps
     - 44.0 ps (at most 60)
   * - IR drop, VDD and VSS
     - 1.30%, 1.30%
     - 1.31%, 1.30% (at most 2.4), 61.2 mW, register files 21.4 mW (estimate)
   * - DRC, LVS
     - pass
     - pass
   * - wire length
     - 991,476 um
     - 991,470 um

The own checks that ``make signoff`` runs next passed: scan shift through
33 chains and 13,466 flops, five four-state reset runs, SLVT share 9.38%
(93,571 cells with taps), and the clock report at both corners.

The setup slack of +1.1 ps rests on a route that took 7.4 ps from the
repaired estimate. The input paths to the ingress gate enables are the
block's tightest: the gate's clock pin sits higher in the tree than the
register that the budgets count from (0.26 against 0.37 ns at SS in the
path report of a535ab4), so those paths lose about 0.1 ns of the array
ports' budget. Restructuring them is left for a later release.

Release run
-----------

``signoff run signoff/mou.toml --release --out build/signoff/mou-release``
ran on the same database beside the sign-off run and gave the same verdict
and figures in 41 min::

   SIGNOFF PASS mou: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The record check of both runs passed (every main figure within 2% of
``runs/signoff.csv``). A third run with ``--record`` on the same database
then wrote the release figures into ``runs/signoff.csv`` (setup +1.1 ps,
hold +2.9 ps, 61.17 mW, 991,470 um of wire) and also ended with
``SIGNOFF PASS``.

Views
-----

``make views VIEWS_ONLY=1`` then built every view from the release
database in 7 min, and its abstract check passed::

   PASS abstract: 3720 signal pins and 88 supply shapes on M9 agree with the database and the GDS, outline 250.000 x 116.640 um obstructed on M1 to M8 and around the supply pins
   VDD: 194118 nodes, worst 9.14 mV, 1.31% against the limit of 2.4%
   VSS: 194118 nodes, worst 9.11 mV, 1.30% against the limit of 2.4%

``make pin-order`` wrote ``doc/pin_order.rst`` from the same database; only
its SHA-256 line changed, so every pin stands where it stood on the earlier
route. ``runs/img/ir_map.svg`` and ``runs/ir_worst.csv`` are the IR map of
this run, and ``runs/img/routed.png`` is its layout, drawn by
``scripts/layout_image.tcl`` without the supply wiring and reduced to 640
pixels.
