Layout run of the mended RTL
============================

The RTL with the load-latency and ``INTERLEAVE`` reload mends is laid out by
a new run of the whole flow, ``make signoff`` in a fresh clone of the
repository with an empty ``build/``. The run started at commit a00a2e7 with
``make route`` (``THREADS`` 8, ``ROUTE_THREADS`` 12), which ran synthesis,
floorplan, placement and the clock tree. The global route did not converge
(below), and ``make route`` ran on at f47d5b6 from the global route, with
every earlier stage up to date. That run's detailed route did not converge
in one window of the centre band (below), and ``make route`` ran on at
8d99c26 from global placement, with synthesis and floorplan up to date. The
ECO stage, finishing, sign-off and the own checks follow from the finished
stages, at a commit whose flow inputs (RTL, constraints, flow scripts and
``flow/config.mk``) are those of 8d99c26, so that every stage key is
unchanged.

Synthesis and floorplan
-----------------------

The synthesis gives 79,575 cells, 13,847 flops and 165 clock gates, with
13,774 um2 of area including the macros (release 1.0: 77,129 cells, 13,467
flops, 157 clock gates, 13,452 um2). The write pool holds 2,561 flops with
shares of 8 entries. At the floorplan the design fills 54.0% of the core::

   Design area 14894 um^2 54% utilization.

Placement timing before repair
------------------------------

In a scratch session on the main build's global placement of the same RTL
(placement parasitics, ideal clocks, SS), the new paths have room: the
``chN_rsp`` ports to the completion banks' read address, read enable and read
clock gate have 278 ps or more, and the bank's read data through the head
compare to ``chN_rsp_ready`` has 142.6 ps (lane 3)::

   u_completion.g_bank[3].u_bank.u_read_gate.u_icg/ENA (ICGx4_ASAP7_75t_R) 1006.2  727.8  278.4 (MET)
   u_response3.ch_rsp_ready$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1049.3  906.7  142.6 (MET)

The worst endpoints of that placement, before any repair step, are scan
outputs and scoreboard presence bits (-126.5 ps).

Global route
------------

The first global route of the run, at a00a2e7, did not converge. After 30
congestion iterations the router disabled the non-default rule of one clock
net in the north band and began the 30 iterations again, then of a second,
and so on (``GRT-0273 Disabled NDR (to reduce congestion) for net:
clknet_0_g_ingress\[4\].u_ingress.head_clk``), and the run was stopped after
three passes and 57 minutes. Its congestion reports put the overflow in the
north band between x = 147 and 178 um, y = 83 to 114 um, on gcells of
capacity 6 with a usage of 7, among the read data of reorder buffer 4,
ingress entry clocks and ``req6_valid``. The global route of the same RTL's
global placement (``make place-report`` in the main build) ended with 64
overflowing gcells, 46 of them on M6 and 12 on M4, with M7 18% used. The
current RTL fills 54.0% of the core against 52.8% for release 1.0, and
release 1.0's global route had already needed 22 extra iterations.

At f47d5b6 global routing keeps a reserve of 0.15 on M4 and 0.10 on M6
instead of the platform's 0.25 (``flow/global_route_pre.tcl``), one more
track in each 0.57 um gcell on each layer. The ``global-route`` stage ran
again at f47d5b6 from the clock tree database of a00a2e7 (every earlier stage
up to date), and the route converged after 20 extra iterations with no
overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M4              766340        276590           36.09%             0 /  0 /  0
   M6              615907        211710           34.37%             0 /  0 /  0
   Total          4088950       1732376           42.37%             0 /  0 /  0

After the global route
----------------------

.. image:: img/release_1_0_1_grt.png

The picture is the ``grt`` stage's database, placed with its clock tree and
without the supply wiring (``scripts/layout_image.tcl``, reduced to 1,200
pixels).

The ``grt`` stage (clock steps, then repair on fresh global-route estimates)
ended with setup +15.0 ps and hold +3.8 ps at its estimate, and no slew or
capacitance pin over its limit::

   [INFO FLW-0701] before setup     2.0 ps (0 endpoints), hold    -9.2 ps (120 endpoints), slew 0 pins, capacitance 0 pins
   [INFO FLW-0711] clock_steps.tcl: 4363 port registers, 0 over 40 ps early moved to 0 new buffers, 9 over 40 ps late behind 4 clock gates, 4 of which moved up one level
   [INFO FLW-0701] clock  setup   -26.3 ps (1 endpoints), hold   -10.4 ps (63 endpoints), slew 0 pins, capacitance 0 pins
   [INFO FLW-0701] round1 setup     4.9 ps (0 endpoints), hold     3.8 ps (0 endpoints), slew 0 pins, capacitance 0 pins
   [INFO FLW-0701] after  setup    15.0 ps (0 endpoints), hold     3.8 ps (0 endpoints), slew 0 pins, capacitance 0 pins

Synthesis to the end of the ``grt`` stage took 1 h 55 min of wall time, 57
minutes of it in the global route that did not converge. The detailed route
then started at 12 threads.

Detailed route
--------------

The first detailed route (12 threads, 36.4 GB at its peak) converges more
slowly than release 1.0's. Its markers went 60,016, 17,582, 15,787, 3,460,
2,063, 1,658 and 1,106 over the initial route and the first six repair
iterations in 2 h 40 min (release 1.0: 61,209, 14,892, 13,068, 765, 116, 15,
5, 4, 4, 0 in 2 h 54 min). The iteration-5 report
(``5_route_drc.rpt-5.rpt``) puts 1,477 of its 1,658 markers in one window
of the centre band, x = 125 to 150 um and y = 60 to 80 um, and most of the
rest just north of it, with the densest 4 um squares at x = 136 to 148 um, y
= 72 to 80 um. They are shorts, end-of-line keep-outs and spacing on M2 to
M4 (535 on M2, 434 on M3, 371 on M4, 95 on M5, 33 on M6). The window holds
1,468 cells at 55% of its area, among them the ingress queues and launch
registers of ports 5 to 7, share 0 of the write pool and the fill bus. The
nets named most often in its markers are select nets of fanout 35 to 61
(``net15722``, ``net15781``, ``net15818``) that drive the ``AO221`` cells of
the write pool's port data selects, which choose among the lane results
(``result_data``) and pool entries for each reorder buffer. So the fault is
the pin and wire demand of that select logic rather than the cell density of
the window.

The seventh repair iteration left 989 markers, and the run was stopped in
the eighth, before it wrote ``5_2_route.odb``.

Why the window does not route
-----------------------------

``scripts/guide_density.tcl`` counts the global route's guides per layer in
5 um squares (a guide counts once in each 0.57 um gcell that it covers). On
the global route of f47d5b6 (``5_1_grt_stock.odb``) the window x = 128 to
152 um, y = 62 to 80 um holds the largest squares of the die on M3 to M7 and
the second largest on M2, all at x = 130 to 155 um, y = 65 to 85 um::

   M2 window 18327; largest (15,35) 1342, (145,70) 1323, (20,35) 1291, ...
   M3 window 18927; largest (145,70) 1210, (135,80) 1200, (130,65) 1185, ...
   M4 window 13427; largest (145,70) 925, (150,70) 876, (145,75) 876, ...
   M5 window 10808; largest (145,70) 696, (145,75) 690, (115,70) 682, ...
   M6 window 8316; largest (150,75) 577, (150,70) 562, (150,80) 559, ...

That is the mouth of the centre channel, where the channel between reorder
buffers 3 and 4 (x = 125 to 147 um) meets the centre band under the north
macro row (y = 80.9 um), so no layer there had tracks to spare for the
wires that the detailed route had to move. The window's cells are
not denser than elsewhere, and their pins not more crowded: in a scratch
count on the placement and ``grt`` databases of f47d5b6, they fill 55.0% of
its area (54.9% in a window of the same height at x = 60 to 100 um), and no 5
um square there has more than 468 signal pins, against 533 in the most
pin-dense square of the die. The placer had no room to thin it: its timing-driven repair raised the
target density to the movable cells' share of the free area (0.584), and the
routability mode then inflated 0.3% of the cell area or less in each round,
which was all the filler area left. Whether the reduced M4 and M6 reserve
added to the demand there was not tested on its own; the reserve is kept,
since the north band needs it.

Second placement
----------------

At 8d99c26 global placement takes a partial blockage over the window
(``flow/place_pre.tcl``: x = 128 to 152 um, y = 62 to 79.8 um, half of its
sites free), which ``flow/place.tcl`` removes before detailed placement
(specification, Placement density). Two trials ran from the floorplan of the
run in a scratch build at ``THREADS`` 8, one with 65% of the sites free and
one with 50%. The first was still in extra iteration 25 of 30 of the global
route when it was stopped, the second converged after 9, so the second was
taken. The run's own global placement repeated the second trial exactly
(the same placement, clock-tree, global-route and repair figures in the
logs).

The window's cells fill 31.5% of its area after detailed placement and 35.2%
after the global route's repair (55.0% before, the same scratch count on the
trial's databases), and the global route converged after 9 extra iterations (20 before) with no
overflow and 1,174,772 um of wire (1,184,943 before)::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              635987        335356           52.73%             0 /  0 /  0
   M3              889655        532043           59.80%             0 /  0 /  0
   M4              766340        277776           36.25%             0 /  0 /  0
   M5              694305        293897           42.33%             0 /  0 /  0
   M6              615907        204997           33.28%             0 /  0 /  0
   M7              486521         77822           16.00%             0 /  0 /  0
   Total          4088715       1721891           42.11%             0 /  0 /  0

The window's guides fell by 34% on M2, 26% on M3, 30% on M4, 20% on M5, 21%
on M6 and 35% on M7. The largest squares are now spread over x = 150 to 180
um and the west end, and none is above the old window's largest on the same
layer::

   M2 window 12065; largest (165,80) 1232, (170,45) 1214, (20,30) 1206, ...
   M3 window 13996; largest (35,45) 1210, (165,80) 1189, (165,85) 1148, ...
   M4 window 9368; largest (150,70) 825, (180,70) 821, (155,70) 820, ...
   M5 window 8678; largest (125,80) 693, (125,85) 663, (155,80) 658, ...
   M6 window 6534; largest (180,70) 567, (175,70) 544, (175,60) 538, ...

.. image:: img/release_1_0_1_grt_mouth.png

The picture is the ``grt`` stage's database of 8d99c26, without the supply
wiring (``scripts/layout_image.tcl``, reduced to 1,200 pixels); the thinned
window is below the fourth and fifth north macros from the west.

The ``grt`` stage ended with setup +29.0 ps and hold +5.1 ps at its
estimate, and no slew or capacitance pin over its limit. No port register
was more than 40 ps early or late, so the clock steps changed nothing::

   [INFO FLW-0701] before setup     1.6 ps (0 endpoints), hold    -2.5 ps (22 endpoints), slew 0 pins, capacitance 0 pins
   [INFO FLW-0711] clock_steps.tcl: 4368 port registers, 0 over 40 ps early moved to 0 new buffers, 0 over 40 ps late behind 0 clock gates, 0 of which moved up one level
   [INFO FLW-0701] round1 setup    -5.1 ps (1 endpoints), hold    -9.9 ps (1 endpoints), slew 3 pins, capacitance 0 pins
   [INFO FLW-0701] after  setup    29.0 ps (0 endpoints), hold     5.1 ps (0 endpoints), slew 0 pins, capacitance 0 pins

Global placement to the end of the ``grt`` stage took 46 minutes of wall
time (17:56 to 18:42). The detailed route then started at 12 threads.

Second detailed route
---------------------

The detailed route of 8d99c26 (12 threads) converged to no markers after 21
repair iterations, in 3 h 13 min with a peak of 36.3 GB, 1,004,474 um of
wire and 1,202,913 vias. ``make route`` then placed the fill cells and
wrote ``5_route.odb`` (18:42 to 22:00 in all, a clean checkout's own
``.ci/run`` running beside it for the first 36 minutes)::

   [INFO DRT-0267] cpu time = 30:22:14, elapsed time = 03:12:42, memory = 28543.11 (MB), peak = 36329.45 (MB)

==========  ===============  =================  ==============
iteration   this route       first route        release 1.0
==========  ===============  =================  ==============
initial     56,216           60,016             61,209
1           14,851           17,582             14,892
2           12,361           15,787             13,068
3           1,438            3,460              765
4           553              2,063              116
5           279              1,658              15
6           136              1,106              5
7           122              989                4
8           104              stopped            4
9           38                                  0
10          11
11          11
12 to 20    1
21          0
==========  ===============  =================  ==============

Of the 279 iteration-5 markers (``5_route_drc.rpt-5.rpt``), 239 lie at x =
150 to 170 um, y = 60 to 80 um, just east of the thinned window, where the
second placement's largest M2 to M4 squares are; they are end-of-line
keep-outs, spacing and shorts on M2 to M4 as before, and the router cleared
them in later iterations.

.. image:: img/release_1_0_1_route.png

The picture is ``5_2_route.odb`` (no fill) of this route, drawn by
``scripts/layout_image.tcl`` without the supply wiring and reduced to 1,200
pixels.

Routed timing
-------------

``make eco`` was started on this route to read its timing and stopped in the
stage's detailed route, which does not finish within the session; its stamp
was not written, so the stage runs again in full. Its extraction and repair
sessions, on the routed database at the slow and fast corners, read::

   [INFO FLW-0701] before setup   -32.6 ps (3 endpoints), hold    -1.7 ps (1 endpoints), slew 3 pins, capacitance 0 pins
   [INFO FLW-0701] repair setup     5.6 ps (0 endpoints), hold     5.3 ps (0 endpoints), slew 3 pins, capacitance 0 pins
   [INFO FLW-0702] eco.tcl: 35 cells added, 4 resized (1 threshold swaps), 0 removed
   [INFO FLW-0704] eco.tcl: 81 nets changed, 0 of them still had wires

The setup misses before the repair are write data into the register files
of reorder buffers 4 and 3, whose arrival rests on the register file's
typical-only view and is an estimate::

   u_reorder4.u_buffer.u_macro/wdata_in[46] (fakeregfile_128x64) 1496.25 1528.88  -32.63 (VIOLATED)
   u_reorder4.u_buffer.u_macro/wdata_in[55] (fakeregfile_128x64) 1496.25 1526.06  -29.81 (VIOLATED)
   u_reorder3.u_buffer.u_macro/wdata_in[37] (fakeregfile_128x64) 1476.17 1481.34   -5.17 (VIOLATED)
   g_ingress[5].u_ingress.entry[57]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  283.76  282.11   -1.65 (VIOLATED)

The last line is the one hold miss, at the fast corner. Three pins stay over
the slew limit after ``repair_design``; which pins they are was not read.

ECO stage
---------

``make signoff`` then ran in the clean clone at 7331586, whose flow inputs
are those of 8d99c26, so every stage up to the route was up to date and the
ECO stage ran in full (23:50 to 04:12, 12 threads). Its extraction and
repair repeated the stopped start exactly. The three pins over the slew limit
after its repair were not read, and none was left after its route. With 81
nets changed, the stage removed every wire and routed the whole design again
within the new guides::

   [INFO FLW-0701] before setup   -32.6 ps (3 endpoints), hold    -1.7 ps (1 endpoints), slew 3 pins, capacitance 0 pins
   [INFO FLW-0701] repair setup     5.6 ps (0 endpoints), hold     5.3 ps (0 endpoints), slew 3 pins, capacitance 0 pins
   [INFO FLW-0705] eco_route.tcl: 0 router markers
   [INFO FLW-0701] after  setup     7.5 ps (0 endpoints), hold     4.4 ps (0 endpoints), slew 0 pins, capacitance 0 pins
   [INFO FLW-0707] eco_check.tcl: no router marker and no timing loss

The route converged to no markers after 21 repair iterations, as the first
route of 8d99c26 did, in 3 h 55 min with a peak of 35.8 GB and 1,004,113 um
of wire. Iterations 2 and 3 took 6 min longer each than in the first route,
while the clean-clone CI and bench work ran beside them, and iterations 8 and
9 took 14 min each with about 80 markers left. The reports of iterations 5
and 10 put 205 of 230 and 31 of 33 markers at x = 150 to 170 um, y = 60 to
80 um, where the first route's iteration-5 markers were too:

==========  ===============  =================
iteration   ECO route        first route
==========  ===============  =================
initial     56,534           56,216
1           14,146           14,851
2           11,845           12,361
3           1,373            1,438
4           583              553
5           230              279
6 to 10     153 to 33        136 to 11
11 to 15    18 to 10         11 to 1
16 to 21    2 to 0           1 to 0
==========  ===============  =================

The worst setup endpoint after the route is again register-file write data
(an estimate, on the typical-only view), and the ingress gate enables, the
tightest paths of release 1.0, come next::

   u_reorder1.u_buffer.u_macro/wdata_in[42] (fakeregfile_128x64) 1476.40 1468.90    7.51 (MET)
   g_ingress[7].u_ingress.u_head_gate.u_icg_clone33/ENA (ICGx1_ASAP7_75t_R) 1294.97 1281.21   13.76 (MET)
   u_completion.g_bank[2].u_bank.u_macro/raddr_in[0] (fakeregfile_128x64)  340.08  344.47    4.39 (MET)

The last line is the worst hold endpoint, at the fast corner.

.. image:: img/release_1_0_1_final.png

The picture is ``6_final.odb`` of this run, drawn by
``scripts/layout_image.tcl`` without the supply wiring and reduced to 1,200
pixels.

Finishing and sign-off
----------------------

Finishing wrote ``6_final.odb`` and the GDS at 04:18. ``make signoff`` then
ran ``signoff run signoff/mou.toml`` on it, and a run with ``--record``
(``--out build/signoff/mou-record``) ran beside it on the same database,
because ``runs/signoff.csv`` still held release 1.0's figures (load latency 6
cycles in place of 7). Every other check passed in both runs, in 57 min::

   FAIL  record       22 of 25 items passed, 0 s
   SIGNOFF FAIL mou (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mou: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record run wrote its figures into ``runs/signoff.csv``. Both runs took
the bench of 7331586, without the steps that 800a89a adds
(runs/function_checks.rst, Mutant draw with seed 2). The ``--release`` run,
which cannot be combined with ``--record``, followed (Release run, below).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (df4490f)
     - release 1.0.1 (record run)
   * - setup at SS, func
     - +1.1 ps
     - +7.5 ps (estimate through the register files)
   * - hold at FF, both modes
     - +2.9 ps
     - +4.6 ps
   * - port skew at SS, clk
     - 39.1 ps
     - 36.1 ps
   * - clock-pin slew at TT
     - 44.0 ps
     - 45.1 ps
   * - IR drop, power
     - 1.31% VDD, 61.2 mW
     - 1.16% (8.1 mV), 61.4 mW, register files 21.4 mW (estimate)
   * - router markers, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
   * - placed cells, wire length
     - 93,571, 991,470 um
     - 89,937, 1,004,113 um

The own checks that ``make signoff`` runs next passed scan shift through 33
chains and 13,842 flops, five four-state reset runs, the cell report (SLVT
share 8.34%) and the clock report at both corners. ``make signoff`` exited
with status 2, from its plain sign-off run's record check. ``make pin-order`` on the
final database changed only the SHA-256 line of the pin table, so every pin
stands where it stood in release 1.0. ``runs/img/routed.png`` is the picture
above reduced to 640 pixels.

Release run and hand-off views
------------------------------

In the same clone, brought to commit f14489d (its RTL, constraints and flow
inputs are those of 7331586; the bench has the steps of 800a89a), ``signoff
run signoff/mou.toml --release --out build/signoff/mou-release`` ran on the
same final database, with ``runs/signoff.csv`` as the record run wrote it. It
took 46 min and ended::

   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS mou: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures are those of the record run (setup +7.5 ps at SS, hold +4.6 ps,
port skew 36.1 ps, clock-pin slew 45.1 ps, IR 1.16% at 61.4 mW, 89,937
placed cells, 1,004,113 um, 0 router markers).

After it, ``make signoff`` ran in the same clone at a032694. Every stage key
matched its stamp, so it ran the plain sign-off run and the own checks on the
same database, in 48 min, and exited 0::

   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS mou: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SCAN SHIFT PASS 33 chains, 13,842 flops
   RESET X PASS 5 runs
   PASS cell report: SLVT share 8.34%, limit 32%
   PASS clock report at slow
   PASS clock report at fast

Beside it, ``make views VIEWS_ONLY=1`` wrote the hand-off views of the same
database in 11 min: Liberty models and SPEF at SS, TT and FF, the mode SDCs,
netlists, abstract, pin table and GDS. Its abstract check passed, and the IR
map, drawn by ``scripts/ir_map.py`` from the plain sign-off run on this
database (``build/signoff/mou``), is ``runs/img/ir_map.svg`` with its worst
points in ``runs/ir_worst.csv``::

   PASS abstract: 3720 signal pins and 88 supply shapes on M9 agree with the database and the GDS, outline 250.000 x 116.640 um obstructed on M1 to M8 and around the supply pins
   VDD: 195944 nodes, worst 8.12 mV, 1.16% against the limit of 2.4%
   VSS: 195944 nodes, worst 7.88 mV, 1.13% against the limit of 2.4%

The worst VDD point is ``output3777`` at (127.4, 111.0) um, below the north
edge, and the worst VSS point is a filler at (96.9, 105.8) um. The drop rests on the
typical-only register-file view for 21.4 mW of the 61.4 mW and is an
estimate.
