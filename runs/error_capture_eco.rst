=================
Error capture ECO
=================

The release 1.1 change (the ``ERROR_CAPTURE`` register) is entered into the
finished release 1.0 database (``build/flow/results/6_final.odb``) by ``make
eco-error-capture``. Three trials are recorded here, the latest first.

Third trial: patches kept, crossings freed
==========================================

``make eco-error-capture`` at commit 958a09b, after the second trial's
faults were found: the splice copies each patch of the routed nets from the
wire's data (the second trial wrote all 19,140 of them as empty rectangles
at the origin, because the decoder's rectangle is not readable from Python),
the frozen copy carries the release nets' patches, nets whose wires cross a
new cell's pins or obstructions on M1, V1 or M2 are freed by geometry, and
blockers come from the last iteration of each short round. The place step
was up to date; the route and finish steps ran (2 h 11 min). Then ``signoff
run signoff/mou_error_capture.toml --record`` ran once on the result, with
the own checks and the picture.

=====  ==========  ======================  ===============  =========
round  nets        markers after 3 iter.   blockers named    time
=====  ==========  ======================  ===============  =========
1      1,813       3,288                   439              29 min
2      2,241       1,159                   78               19 min
3      2,313       876                     51               20 min
full   2,357       0 (18 iterations)       --               55 min
=====  ==========  ======================  ===============  =========

The geometric rule freed 621 unchanged nets in the first round, 15 of them
clock leaves under new cells (counted, since a frozen clock wire there would
short the cell). In all 1,165 unchanged nets were routed again (2,442 in the
second trial); 22 untouched clock nets that markers named stayed frozen. The
full route peaked at 30.6 GB at 12 threads.

Sign-off of the ECO level, this run: LVS now passes (no short, every shape
in the GDS), and the route check finds 844 markers instead of 12,327, all
corner spacing on M2 to M6: 818 between a frozen net and a routed one, 26
between two frozen nets. The router does not apply corner spacing against
the special wiring of the frozen copy, so these need a check of the spliced
database whose markers feed one more blocker round (not done). Equivalence,
frozen, bench, gate-level simulation, IR and power pass as before.

Worst slack of the endpoints that the change reaches (``make
error-capture-timing``)::

   =============================================  ==========  ==========
   endpoints                                      before ps   after ps
   =============================================  ==========  ==========
   setup at SS, select stage (token error flags)  +122.5      -30.1
   setup at SS, ingress gate enables              +1.1        -1.2
   setup at SS, response error registers          +615.2      +464.8
   setup at SS, snapshot registers                +308.5      +260.6
   setup at SS, new registers of the change       none        -286.7
   setup at SS, every endpoint                    +1.1        -286.7
   hold at FF, select stage (token error flags)   +67.2       +79.2
   hold at FF, ingress gate enables               +127.2      +124.6
   hold at FF, response error registers           +43.1       +73.6
   hold at FF, snapshot registers                 +14.8       +17.1
   hold at FF, new registers of the change        none        -89.4
   hold at FF, every endpoint                     +2.9        -89.4
   =============================================  ==========  ==========

Setup is worse than in the second trial: the select stage's end now misses
by 30.1 ps and the ingress gate enables by 1.2 ps (+1.1 ps in release 1.0),
because the rerouted neighbours and the tap's load slow the release paths
that pass them. The ECO must not take the ingress gate enables lower, so
the route has to leave those nets alone or the change needs timing repair.
A scratch session on the placed and hooked-up database of this stage (not
part of the flow) tried the repair that the stage lacks: with placement-based
parasitics it found setup at -161.6 ps and hold at -170.1 ps, and
``repair_timing`` with every release cell set untouchable stopped at once
with ODB-0370 on a release cell's input pin, so the repair needs the release
nets held too or a repair of the new cells alone.

The ``clk`` port registers see 322.7 to 390.0 ps of latency at SS (mean
356.7 ps, distance 40.4 ps), 15 ps later than release 1.0, again from
coupling on the frozen clock trunk. Own checks pass: scan shift (33 chains,
13,651 flops), four-state reset (5 runs), cell report (SLVT 9.30%), clock
report at both corners.

.. image:: img/error_capture_eco.png

The picture shows the third trial's new cells, its 2,357 routed nets and the
macros (``make error-capture-image``).
``runs/img/error_capture_eco_capture.png`` is a window of 40 um around the
capture register.

Second trial: a finished database
=================================

``make eco-error-capture`` ran its three stamped steps with the scripts of
commit 7240e8e: the place and route steps at 0b2bc94, whose scripts they
share with 7240e8e, and the finish step again at 7240e8e after the renaming
step was added (the first finish, without it, was stopped in its report
step). ``make eco-error-capture`` at 7240e8e reports every step up to date.
Then ``signoff run signoff/mou_error_capture.toml`` ran once on the result
(``build/signoff/mou_error_capture``), and the own checks
(``make error-capture-own-checks``) and ``make error-capture-image``.

Logic entered
-------------

As in the first trial (the same patch and tap table): 815 cells, 185 of them
flops, 299 release nets tapped, 44 pins taken over, no release cell removed;
reset pins took 21 and 3 pins of the two reset trees, scan enable 186, and 65
clock pins the nearest ``clk`` leaf; 12 scan clusters.

=============  =====  =====
unit           cells  flops
=============  =====  =====
token             84      8
response         164     80
mask             364     78
capture          128     19
snapshot          40      0
APB decode        35      0
total            815    185
=============  =====  =====

Placement
---------

Release cells were locked, 12,285 fill and decap cells in a 2 um window
around each new cell were removed, and the new cells moved at most 9.6 um.
The placement now unlocks the release cells by name: the first trial wrote
the status through the handles of fill cells that it had destroyed, which
corrupted the database's free lists, so that every later ``dbInst::create``
(``filler_placement`` and the fill script) stalled in the name table. With
that fixed, the fill step restored 11,102 release fill cells with their names
and places and put 1,055 new fill cells in the rest of the cleared sites, in
7 s.

Routing
-------

The 1,192 changed nets were routed with every other net frozen as special
wiring. Short routes of three iterations named the frozen nets beside a
routed net in any iteration's markers; these were freed and the short route
repeated. Clock nets that the change does not touch stayed frozen (29, 41
and 40 of them were named in rounds 1 to 3):

=====  ==========  ======================  ===============  =========
round  nets        markers after 3 iter.   blockers named    time
=====  ==========  ======================  ===============  =========
1      1,192       4,394                   1,070            25 min
2      2,233       641                     688              17 min
3      2,880       530                     794              17 min
full   3,634       0 (18 iterations)       --               28 min
=====  ==========  ======================  ===============  =========

The full route went from 11,230 markers after its first pass to 0 at 12
threads, 32.2 GB peak::

   [INFO FLW-0720] route.tcl: 3634 nets to route
   [INFO FLW-0721] route.tcl: 0 router markers

Its wires were spliced into the placed database; a comparison of 200 of the
spliced nets' wire paths and opcodes with the routed copy found them equal.
The rounds name more nets than needed: a blocker from any iteration counts,
and most first-pass markers are congestion that later iterations clear. So
2,442 unchanged nets were routed again, more than the 1,725 of the first
trial. The whole stage took 1 h 47 min (place and pin access 4 min, rounds
59 min, full route 28 min, finish 4 min, GDS) against the one-hour aim; the
full detailed route of release 1.0 took 2 h 54 min at 36.1 GB, so the
held-wire route itself is cheaper, but the rounds cost twice the route.

Sign-off of the ECO level
-------------------------

``signoff run signoff/mou_error_capture.toml``, one run on the database of
this trial. Passed: lock, design, bench, coverage, mutants, gatesim, equiv
(the ECO netlist against the patched RTL's synthesis), rtl, structure,
crossings, placement, macros, grid, frozen (ports, pins, pin order, outline,
placement and clock tree kept, M8 and M9 unchanged, every exception used),
parasitics, corners, power and IR. Failed:

- slack: setup at SS -243.7 ps, 13 endpoints, all ``u_scoreboard.error_id``
  bits. The path runs through the release select stage to the token error
  term (arrival 1.324 ns at the D input net of ``error_flags``) and then
  through six levels of the new priority select (317 ps) to ``error_id``.
  The method's premise, that the identity registers in the cycle where the
  error is found, leaves about 80 ps after the select stage at SS; the
  priority has to move to the capture stage a cycle later, with the
  identities registered, which changes the patched RTL (open).
- slack: hold at FF -92.3 ps, 37 endpoints (-183.5 ps, 23 at SS), all on
  scan inputs of new flops clocked by the capture register's gate, fed by
  release flops on the leaves. The stage has no hold repair yet.
- electrical: 45 pins over the slew limit at SS (worst 0.397 ns at
  ``u_issue.g_launch[7].launch_mask[5]/D``): new nets driven by x1 cells over
  long wires, and no repair step. ``apb_psel`` reaches new logic with no
  buffer between port and logic, because the decode taps the port's net.
- routing, DRC and LVS: the sign-off route check finds 12,327 markers. Most
  are on one net alone (8,916, nearly all minimum area on rerouted and
  changed nets); 304 are shorts, 158 of them between a wire and a new cell.
  DRC fails the same kinds of rule; LVS finds 130 shorts and 19,140 database
  shapes missing from the GDS, all reported at the origin (not analysed).
  ``check_drc`` in a 2 um window around one marker finds nothing in the
  routed copy and ten markers in the finished database, whose changed nets
  carry the same wires (compared path by path): release M2 wires of frozen
  nets cross the obstruction of the new flop ``capture_detail[7]``, a short
  that the router does not check in the copy, where both are fixed, and
  minimum-area markers on new nets that the copy does not show. So the
  frozen copy is judged differently from the real wiring: nets whose wires
  cross a new cell's shapes have to be freed by geometry before the route,
  and a check of the spliced database has to feed the blocker rounds. Not
  done yet.
- clocks: clock-pin slew 201.7 ps at TT (limit 60 ps) on 17 pins of the
  capture register's gated clock: one x1 gate output reaches flops placed
  from 50 to 93 um apart, with no buffer.
- record: no row in runs/signoff.csv yet; a ``--record`` run followed.

Worst slack of the endpoints that the change reaches, from the timing facts
of the release run's sign-off and this one (``make error-capture-timing``)::

   =============================================  ==========  ==========
   endpoints                                      before ps   after ps
   =============================================  ==========  ==========
   setup at SS, select stage (token error flags)  +122.5      +6.3
   setup at SS, ingress gate enables              +1.1        +1.2
   setup at SS, response error registers          +615.2      +488.7
   setup at SS, snapshot registers                +308.5      +256.8
   setup at SS, new registers of the change       none        -243.7
   setup at SS, every endpoint                    +1.1        -243.7
   hold at FF, select stage (token error flags)   +67.2       +78.7
   hold at FF, ingress gate enables               +127.2      +124.5
   hold at FF, response error registers           +43.1       +73.7
   hold at FF, snapshot registers                 +14.8       +16.6
   hold at FF, new registers of the change        none        -92.3
   hold at FF, every endpoint                     +2.9        -92.3
   =============================================  ==========  ==========

The select stage's end, the D input of ``error_flags``, keeps +6.3 ps at SS
but lost 116 ps: the tap loads the token error term's nets with the new
select and a longer wire, which E2's fix did not foresee. The ingress gate
enables keep +1.2 ps (+1.1 in release 1.0). Port-register skew at SS is
39.8 ps (39.1 before), within the clocks check.


Clock latency and skew, ``make clock-report`` at SS on the flow's
extraction, ``clk`` port registers (4,202), before (release run) and after:

==================  =======  =======
figure              before   after
==================  =======  =======
min latency ps      307.9    329.4
mean latency ps     341.1    362.6
max latency ps      375.2    396.8
distance ps         39.1     39.8
==================  =======  =======

Every register's clock arrives about 21 ps later (14 ps at FF). The clock
tree's cells and wires are unchanged; the ``clk`` port net's load went from
17.8 to 22.0 fF and the next two trunk nets' by 4 fF each, from rerouted
wires beside them: a frozen clock net keeps its wires but not the spacing of
its non-default rule, so the router packed neighbours against it.

Own checks on the ECO database: scan shift passes (33 chains, 13,651 flops,
185 more than release 1.0), cell report passes (SLVT 9.30%), clock report
passes at both corners.


First trial
===========

The release 1.1 change (the ``ERROR_CAPTURE`` register) was entered into the
finished release 1.0 database (``build/flow/results/6_final.odb`` of the
release run) by the steps of ``make eco-error-capture`` at commits fc09fa9 to
8549caa. The steps up to global pin access ran through make. The two routing
rounds, the splice and the fill ran by hand with the same scripts and
arguments while they were being corrected, so no stage stamp was written.
The ECO did not reach a finished database in this trial, and the
``mou_error_capture`` configuration has not been run past its function
groups. Figures below are from the logs in ``build/error_capture``.

Logic entered
-------------

The change's own logic (``eco/error_capture/eco_logic.v``) synthesizes to 815
cells, 185 of them flops, against about 130 flops and 600 cells in the plan.
The cells are counted by the register or output that each one feeds
(``flow/error_capture/report.py``):

=============  =====  =====
unit           cells  flops
=============  =====  =====
token             84      8
response         164     80
mask             364     78
capture          128     19
snapshot          40      0
APB decode        35      0
total            815    185
=============  =====  =====

The extra flops are the raw mask beside each launch register (64), which the
release launch register replaces with ``8'hFF`` for an illegal load, and a
second tag stage in each response lane (40). The mask unit also rebuilds the
arrival of a bad mask from the registered grants and launch bits, because no
net of the release netlist carries it. With the selection of the mask and
queue by grant, that makes up its 286 combinational cells. The token term is tapped at the D inputs of
``error_flags`` and the response term at the D inputs of ``response_error``,
so no presence read or slot check is built again and no net of the select
stage gains a load.

The tap table bound the logic to 299 release nets. The logic took 44 pins
over from their old drivers (32 snapshot D inputs, ten D inputs of APB
registers and two APB clock-gate enables), and
no release cell lost its last load, so none was removed. After placement the
reset pins took 21 and 3 pins of the two reset trees, scan enable 186 pins,
and 65 clock pins took the nearest ``clk`` leaf. The 185 flops went into the
nearest ``clk`` chains as 12 clusters.

Placement
---------

Every release cell was locked. Fill and decap cells in a window of 2 um
around each new cell were removed (12,285 cells), and the detailed placer
moved new cells at most 9.6 um from their start. No release cell moved.

Routing
-------

The change touches 1,192 nets. With every other net frozen as special wiring
the first route did not close: the new cells sit in space that the release
fill held, and release M1 and M2 wires pass over their pins. Two rules make
the unchanged nets that must move, and they are counted:

- nets with M1 or M2 wiring over a signal pin of a new cell: 1,592;
- frozen nets named in a marker beside a routed net after three iterations
  of a first route: 133.

The second route (2,917 nets, 12 threads) went from 10,406 markers after the
initial pass to 91 at iteration 17, and the stubborn-tile iterations took it
to 3, where it stayed until iteration 64 (1 h 44 min, 31 GB peak)::

   [INFO FLW-0720] route.tcl: 2917 nets to route
   [INFO FLW-0721] route.tcl: 3 router markers

The wires of the 2,917 nets were spliced into the placed database. A
comparison of every net's wire shapes found the 2,917 equal to the route's
and every other net equal to the release database's.

What failed
-----------

- 59 of the rerouted nets are clock nets that the change does not touch,
  among them the trunk ``clknet_0_clk_regs``: the pin rule and the marker
  rule both took them. That breaks the point of freezing the clock tree.
  ``freeze_nets.py`` now keeps every clock net that the change does not touch
  frozen (``--changed``), which has not been routed yet.
- Three router markers are left, two M2 shorts and one M3 spacing to the
  supply.
- Filling the cleared windows did not finish. ``filler_placement`` on the
  spliced database ran for over ten minutes in ``dbInst::create`` without
  placing a row, with or without a name prefix and with all fill removed
  first, and the script that restores the release fill instead ran for 30
  minutes before it was stopped. The release run placed 100,542 fill cells in
  28 s on the routed database before its ECO. The cause, found in the
  second trial, was the placement step writing a status through the handles
  of fill cells that it had destroyed.
- The stage took about 2 h 40 min at 12 threads against the aim of one hour,
  nearly all of it in the two routes.
- Not run: the report and GDS steps, extraction, the ``mou_error_capture``
  sign-off beyond ``lock,design,bench,coverage,mutants``, equivalence of the
  ECO netlist with the patched synthesis, setup at the select stage and the
  ingress gate enables, hold, port-register skew and clock latency after the
  change, and the goals of the ECO configuration.

Before the change, at SS with the release run's extraction (``make
clock-report``), the 4,202 ``clk`` port registers see 307.9 to 375.2 ps of
clock latency, mean 341.1 ps, and the largest distance from the mean arrival
is 39.1 ps. Setup is +1.1 ps at the ingress gate enables and hold +2.9 ps at
FF (runs/release.rst).

The pictures of this trial were replaced by those of the second trial.
