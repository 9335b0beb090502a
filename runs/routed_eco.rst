ECO on the detailed route of the RTL with the write-pool fix
=============================================================

This run took the detailed route of ``runs/routed_head.rst`` (RTL of commit
495a8d5, flow of 3b5797d) through ``make eco`` at 12 threads. The repair
came from ``flow/eco.tcl`` with the extraction in a session of its own
(commit b4ec63c); the route of the repaired database first kept the other
wires and then, from commit eff6115, routed the whole design again within the
new guides. Figures through the register files rest on their typical-only
view and are estimates.

.. image:: img/routed.png

Repair
------

``make eco`` extracted the routed database (``5_4_0_eco_extract``) and
repaired it on that extraction (``5_4_1_eco_repair``) with the same figures as
the session before::

   [INFO FLW-0701] before setup    -9.6 ps (2 endpoints), hold     3.2 ps (0 endpoints), slew 27 pins, capacitance 0 pins
   [INFO FLW-0711] clock_steps.tcl: 4355 port registers, 3 over 40 ps early moved to 1 new buffers, ...
   [INFO FLW-0714] eco.tcl: 2 leaf buffers and dummy loads moved to the middle of their registers
   [INFO FLW-0701] repair setup     1.2 ps (0 endpoints), hold     5.9 ps (0 endpoints), slew 0 pins, capacitance 0 pins
   [INFO FLW-0702] eco.tcl: 5 cells added, 1 resized (1 threshold swaps), 0 removed
   [INFO FLW-0704] eco.tcl: 14 nets changed, 0 of them still had wires

The changed cells, read from the repaired database against the route:

.. list-table::
   :header-rows: 1

   * - cell
     - change
   * - ``place16443``
     - BUFx2 from L to SL threshold
   * - leaf ``clkbuf_4_15_0_g_ingress[5]...entry_clk`` and ``clkload1107``
     - moved from (144.1, 98.3) to (164.3, 108.5) um, the middle of the
       ingress 5 registers
   * - ``clkbuf_early_eco_0`` (BUFx4)
     - new clock buffer for three port registers clocked over 40 ps early
   * - ``load_slew26144`` (BUFx16f)
     - new buffer on the 64-load select net of reorder buffer 6
   * - ``hold26145`` to ``hold26147`` (BUFx2)
     - hold buffers

Route with the other wires kept
-------------------------------

With 14 changed nets, ``eco_route.tcl`` of commit b4ec63c kept every other
wire. The extraction no longer reorders them, and the first pass stayed at 0
markers up to 20%, where the earlier routes had run away; but the router
stopped there::

   [ERROR DRT-1231] Pin u_issue.match_head_next\[14\]$_DFF_P_/SE does not have access point
   Error: eco_route.tcl, 43 DRT-1231

The scan flop stands at (67.6, 57.0) um, far from every changed cell, and
its pin has a preferred access point in the routed database. The router's
pin access in the ECO session found the same figures as in the first route
(684 unique instances, 19,241 access points generated, 16,162 valid by via,
no pin without one). As read in the router's source, a pass that keeps
wires takes a pin from the ends of the net's kept wire in the window being
routed, and stops with DRT-1231 when none of that pin's access points lies in
the window. The routed database shows such a case at this pin, whose SE
shape includes an M2 bar from x = 67.819 to 68.837 um. The kept wire of its
net (``net19160``) reaches that bar on M2 with two ends 3 nm apart::

   M2 box 67752 57186 67830 57204 pt 67830 57195
   M2 box 67821 57186 67833 57204 pt 67833 57195

A window whose edge falls between the two ends holds one end of the wire but
not the access point beside the other. The second pin is of the same kind:
the D pin of ``u_reorder0.rsp_data[56]`` has its preferred access point at
(17.109, 104.643) um, and its net's kept wire ends there and also 9 nm
before it, at 17.100 um.

A scratch count on the routed database (a script outside the flow) took every
wire vertex on M1 or M2 that lies within one of its own net's pins and is
not that pin's preferred access point, and kept those with a global-routing
cell edge (every 0.57 um) between the vertex and the access point. That
flagged 20,451 of the 90,423 routed nets, both nets above among them. The
count uses only preferred access points, since the other access points of a
pin are not reachable from the database's Tcl or Python interface here, so
it overstates the nets at risk; it was not used in the flow.

``eco_route.tcl`` then removed the wire of such a net and routed again in the
same session. The second try passed its first pass (1,614 markers) and its
second (1,432), and stopped early in the third, whose windows are offset, on
another unchanged net::

   [INFO DRT-0199]   Number of violations = 1614.
   [INFO DRT-0199]   Number of violations = 1432.
   [INFO DRT-0195] Start 2nd optimization iteration.
   [ERROR DRT-1231] Pin u_reorder0.rsp_data\[56\]$_DFF_P_/D does not have access point
   [INFO FLW-0715] eco_route.tcl: pin u_reorder0.rsp_data\[56\]$_DFF_P_/D without access point; wire of _017320_ removed, route started again

Each try costs about 35 minutes to the end of its second pass, and the third
pass had stopped within its first fifth, so more such pins were likely. The
M1 and M2 spacing markers also stayed nearly as they were from the first pass
to the second (501 and 915, then 501 and 909). The third try was stopped in
its first pass. The retry stays in ``eco_route.tcl`` for the mode that keeps
wires (``ECO_INCREMENTAL_NETS``), which is no longer the default.

Route of the whole design again
-------------------------------

``eco_route.tcl`` of commit eff6115 removed the wires of all 90,423 routed
nets and routed the design again within the guides of the ECO's incremental
global route, at 12 threads. It was run by hand with the command of
``make eco``'s route step, since that stage's extraction and repair, whose
scripts had not changed, had already run; ``eco_check.tcl`` followed in the
same way, and the stage's stamp was written with the key that ``make eco``
computes. The route converged as the first one did::

   [INFO DRT-0199]   Number of violations = 61632.
   [INFO DRT-0199]   Number of violations = 15090.
   [INFO DRT-0199]   Number of violations = 13420.
   [INFO DRT-0199]   Number of violations = 875.
   [INFO DRT-0199]   Number of violations = 138.
   [INFO DRT-0199]   Number of violations = 12.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 29:35:47, elapsed time = 02:42:35, memory = 30371.43 (MB), peak = 36076.49 (MB)

Wire length is 991,999 um (991,827 before). The stage's check, on its own
extraction of the new route::

   [INFO FLW-0701] before setup    -9.6 ps (2 endpoints), hold     3.2 ps (0 endpoints), slew 27 pins, capacitance 0 pins
   [INFO FLW-0701] after  setup     0.5 ps (0 endpoints), hold     3.3 ps (0 endpoints), slew 16 pins, capacitance 0 pins
   [INFO FLW-0707] eco_check.tcl: no router marker and no timing loss

The repair had cleared slew on placement estimates; on the new wires 16
pins are over again, fewer than before, so the check, which fails only on a
figure that grows, passed.

``make final`` followed, then one sign-off run with ``--record``
(``build/signoff/mou-record``, 36 minutes), which wrote ``runs/signoff.csv``::

   SIGNOFF FAIL mou (not signed off): 25 passed; failed: slack, clocks; open: electrical; ...
   FAIL  slack   fail pending/*: nothing fails under the pending row mou:slack: remove the row
   FAIL  clocks  fail pending/*: nothing fails under the pending row mou:clocks: remove the row
   OPEN  electrical
         fail slew/func/FF: 16 pins over; worst _096364_/A 0.3303 ns (at most 0.32), _096346_/A 0.3303 ns (at most 0.32)

Slack and clocks failed only because their rows were still in
``signoff/pending``; every item under them passed, and the rows are removed.
Against the route without the ECO (``runs/routed_head.rst``):

.. list-table::
   :header-rows: 1

   * - item
     - without ECO
     - with ECO
   * - setup at SS, func
     - -10.1 ps on 4 endpoints
     - +0.1 ps, the same clock gate's enable from ``req7_valid``
   * - hold at FF, both modes
     - +4.3 ps
     - +3.3 ps
   * - slew over 0.32 ns
     - 21 pins at SS and TT, 27 at FF, worst 0.350 ns
     - 16 pins at FF only, worst 0.330 ns (SS 0.308, TT 0.312 pass)
   * - clock-pin slew at TT
     - 82.4 ps on 11 pins
     - 44.6 ps, none over 60
   * - port skew at SS
     - 40.2 ps
     - 38.4 ps (limit 55.5)
   * - IR drop (estimate)
     - 1.30% / 1.30%
     - 1.30% VSS, 1.30% VDD
   * - power (estimate)
     - 61.16 mW
     - 61.18 mW
   * - wire length
     - 991,828 um
     - 992,000 um

Routing, DRC, LVS, IR, power, the bench, coverage, mutants, equivalence,
crossings, structure and goals pass.

The remaining slew is on ``net14429``, driven by ``place14431`` (BUFx10) at
(192.0, 58.9) um, whose 63 loads, OR3 gates among them, reach 40 um north to
(199.3, 98.3) um: a select of reorder buffer 6's write-data multiplexer, the
neighbour of the net that the repair split with ``load_slew26144``. On the
route that the repair read, sign-off put every slew miss on the neighbouring
``net14430``, so this net was under the limit at every corner there; the new
wires took it to 0.330 ns at FF. Its fix is the same split, which needs another
ECO round and another route of the whole design (about 3 hours), not run.

The picture above (``img/routed.png``) is this route (``5_4_eco.odb``),
drawn by ``scripts/layout_image.tcl`` without the supply wiring and reduced
to 640 pixels. ``make ir-map`` redrew ``img/ir_map.svg`` and
``ir_worst.csv`` from this run, and ``make pin-order`` rewrote
``doc/pin_order.rst`` (pins unchanged, new database hash).

Repair with margins
-------------------

The select net ``net14429`` read 307 ps at FF on the route that the repair
read (4% under the 320 ps limit; ``report_check_types -max_slew`` in a
scratch session on ``5_2_route.odb`` with the ECO's extraction) and 330 ps
once the whole design was routed again. Setup, repaired to +1.2 ps on the
estimate, read +0.5 ps after that route and +0.1 ps at sign-off.
``flow/eco.tcl`` therefore repairs slew and capacitance with a margin of 10%
(``repair_design -slew_margin 10 -cap_margin 10``), so nets above 288 ps are
repaired before the route, and setup to a margin of 5 ps
(``repair_timing -setup -setup_margin 5``). The repair step alone was run on
the same route and extraction in a scratch folder at 4 threads, first with
the slew margin alone (commit cc54261: setup +2.0 ps, 18 cells, 40 nets) and
then with both margins::

   [INFO FLW-0701] before setup    -9.6 ps (2 endpoints), hold     3.2 ps (0 endpoints), slew 27 pins, capacitance 0 pins
   [INFO RSZ-0034] Found 25 slew violations.
   [INFO RSZ-0038] Inserted 14 buffers in 25 nets.
   [INFO RSZ-0094] Found 3 endpoints with setup violations.
   [INFO RSZ-0051] Resized 2 instances: 0 up, 0 up match, 0 down, 2 VT
   [INFO RSZ-0032] Inserted 3 hold buffers.
   [INFO FLW-0701] repair setup     8.4 ps (0 endpoints), hold     5.9 ps (0 endpoints), slew 0 pins, capacitance 0 pins
   [INFO FLW-0702] eco.tcl: 18 cells added, 2 resized (1 threshold swaps), 0 removed
   [INFO FLW-0704] eco.tcl: 42 nets changed, 0 of them still had wires

Read from the repaired database of the first of these runs: ``net14429``
keeps 4 loads, and a BUFx16f at (193.5, 61.0) um drives its 62 far loads; its
neighbour ``net14430`` is split the same way; the other new buffers are
single-load repeaters on long nets and one BUFx24 load split of 57 loads at
(132.1, 49.4) um. The routed result of this repair comes from the release
run; it was not routed in the scratch folder, since the route needs the
machine's memory alone.

Not run
-------

A second ECO round for ``net14429``; ``make signoff`` from a clean checkout
and the release run. ``make views VIEWS_ONLY=1
SIGNOFF_OUT=build/signoff/mou-record`` was run on this route after the
sign-off run and built every view; its abstract check passed.
