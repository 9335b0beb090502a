Repair after global routing, judged on fresh estimates
======================================================

The detailed route of commit f0e693b (``routed_copies.rst``) read -176.8 ps
of setup and 748 slew misses at sign-off, where its global-route stage had
reported +0.2 ps. This record finds why, and describes the two steps that now
follow the flow's global route (``flow/grt_clock.tcl`` and
``flow/grt_repair.tcl``, run by ``make grt``), with their trials on that
route's global-route database and the runs that followed. Figures through the
register files rest on their typical-only view and are estimates.

The global-route report was stale
---------------------------------

The flow's own repair after global routing (``5_1_grt.log`` of that run)
reported its last setup figure, +0.164 ps, before hold repair, legalization and
the incremental route that follow it. Hold repair then inserted 355 buffers,
legalization moved cells up to 10.4 um, and the stage ended without another
timing report. The same database, read again in a session of its own with the
flow's constraints and a global-route estimate, gives::

   setup -114.0 ps (11 endpoints), hold -60.6 ps (439 endpoints), slew 105 pins

The worst path, ``u_response3.result_data[43]`` to the write data of
``u_reorder0``'s register file, carries two hold buffers (190 ps at SS) and a
BUFx2 driving 69 fF, whose far pin sees 870 ps of slew. The detailed route read
the same path at -176.8 ps: the route adds 44 to 63 ps on such long write-data
paths, and the slew misses grew from 105 to 748 pins.

Hold repair on global-route parasitics stopped at -51.7 ps after 355 buffers
(RSZ-0064) on scan links into ingress queues 4 to 6, whose capture clocks come
96 ps after their launch clocks at FF. The same command on placement estimates
cleared 883 endpoints of the routed database in the ECO of that run.

The slew misses that remain after repair are the 24 register-file clock pins
and the outputs of their gates: an ICGx1 drives the macro's 26 fF clock pin
with 392 ps at SS, against the Liberty limit of 320 ps. Sign-off counted them
among its 748.

Steps after the flow's global route
-----------------------------------

``make global-route`` runs the flow's global route and its repair and keeps
the result as ``5_1_grt_stock.odb``. ``make grt`` then runs, each in a
session of its own:

1. ``grt_clock.tcl``: the 24 register-file clock gates become ICGx4, and the
   clock steps of ``clock_steps.tcl`` (shared with the ECO) buffer registers
   far from their clock drivers and balance the port registers: early ones get
   a buffer, the gates of late ones move up one level. The changes are
   legalized and routed incrementally. In one session with the repair,
   ``repair_design`` stopped on the estimate's state (EST-0104), hence the
   separate session.
2. ``grt_repair.tcl``: from a fresh estimate, ``repair_design`` with 25% slew
   and 10% capacitance margins, ``repair_timing -setup`` to a 60 ps margin,
   hold repair to 10 ps on placement estimates, legalization and incremental
   routing; then a second round on a new fresh estimate with a 40 ps setup
   margin, keeping the hold buffers. The result is judged on a fresh estimate
   and written as ``5_1_grt.odb``.

Trials on the database of commit f0e693b
----------------------------------------

Each trial read that run's ``5_1_grt.odb`` (the flow's stock result, RTL
before the write-pool fix of R16) at 4 threads. Figures are worst setup at SS,
worst hold at FF with violating endpoints, and slew misses, each on a fresh
global-route estimate.

=============================================  ==================  =================  ====
state                                          setup               hold               slew
=============================================  ==================  =================  ====
stock result, read again                       -114.0 ps (11)      -60.6 ps (439)     105
trial 1 (no clock changes; margins 40/20 ps)   +2.6 ps (0)         +5.2 ps (0)        24
trial 4, after the clock changes               -223.4 ps (327)     -18.5 ps (216)     81
trial 4, after round 1                         -9.9 ps (1)         -4.8 ps (3)        1
trial 4, after round 2                         -9.9 ps (2)         +9.6 ps (0)        0
=============================================  ==================  =================  ====

In trial 1 the repair's own last figure was +22.5 ps and the fresh estimate
after legalization +2.6 ps; the margins of trial 4 allow for that. The larger
gates take about 110 ps out of the register files' write clocks, and the
write-data paths then start from -223.4 ps; round 1 brought them back
(setup repair of 878 endpoints in 13 minutes, 894 cells resized, 705 of them
by threshold; 1,146 hold buffers, +1.2% area). The clock steps moved 167
early port registers behind 26 new buffers and 12 gates of 300 late ones up
one level. The two endpoints left are the enables of the clock gates
``g_ingress[7].u_ingress.g_entry[0].u_gate.u_icg`` (-9.9 ps) and
``u_response0.u_input_gate.u_icg`` (-5.1 ps), which repair could not reach
(RSZ-0062); the next endpoint has 18.3 ps and the rest of the clk group 46 ps
or more. Trials 2 and 3 stopped on EST-0104 and led to the separate clock
session.

Global route of the RTL with the fix of R16
-------------------------------------------

The flow was run from synthesis on the RTL of commit 495a8d5 (the write-pool
fix of R16) at 8 threads. Synthesis to the end of the tree took 16 minutes;
the tree's hold repair inserted 1,117 buffers for 5,120 endpoints. The global
route did not converge at the platform's 25% adjustment. Its congestion
reports counted gcells with overflow every five extra iterations::

   round 1 (30 extra iterations):  1,247  1,024  935  779  747
   NDR taken off clknet_0_g_ingress[4].u_ingress.head_clk (GRT-0273)
   round 2:                        1,084  909  805  667  819

It was stopped in the second round, 78 minutes after it began. The earlier
route, on the RTL before the fix, had reached no overflow after 24 extra
iterations. The overflow lies at x 110 to 160 um and y 70 to 110 um, around
and between the register files of reorder buffers 3 and 4 in the north row,
and is horizontal: long east-west nets (write data of reorder buffers 0 and
2, read data of reorder buffer 4, gated clocks of ingress queues 4 and 5)
cross the register files, where only the upper layers are free. Between
x 110 and 160 um above y 60 um, the database after the tree holds 3,852
logic cells from synthesis, 1,236 hold buffers, 597 placement buffers, 359
clock-tree cells and the registers of the issue stage, the write pool and
ingress queues 4 to 6.

Hold buffers ahead of the global route
--------------------------------------

The database after the tree of that run held 7,091 cells named ``hold*``.
The tree's hold repair reported 1,117 insertions for 5,120 endpoints and
4.7% more cell area, so most insertions placed a string of cells. Sorted by the pins that
they drive, 2,270 of them feed scan inputs directly, and 1,888 stand within
four logic levels before register-file inputs. Two causes follow from the
placement rules:

- Scan chains are stitched by location alone, so neighbouring flops of a
  chain often sit behind different clock gates. A shift link has almost no
  data delay, and the skew between two gated trees becomes a hold miss.
- The register-file clock gates were ICGx1 until the tree was built, so the
  write clocks came about 110 ps late at SS, and the tree's hold repair padded
  the write data against them. The gates become ICGx4 only after the global
  route (``grt_clock.tcl``), when the padding is already in place and then
  costs setup: the trial above started its repair from -223.4 ps.

From this run on, ``scan.tcl`` keeps the flops of one clock net together
within each chain (in the order of the chain's bands), and ``place.tcl``
makes the register-file clock gates ICGx4 where it places them beside their
macros, before the tree; ``grt_clock.tcl`` then finds none to size.

With both rules, from synthesis of the same RTL at 3 threads, the tree's hold
repair took 2,856 endpoints (5,120 before) and added 2.1% of cell area (4.7%
before), and the widest setup skew that the tree's report gives fell from 302
to 221 ps. Detailed placement made 75 gate copies for 612 far registers (65
for 459 before).

Its global route (3 threads) still overflowed, though less. Gcells with
overflow every five extra iterations::

   round 1:  846  757  605  483  361
   NDR taken off clknet_0_g_ingress[5].u_ingress.g_entry[0].entry_clk
   round 2:  669  498  369  352  276
   round 3:  708  462  392                (stopped)

Each round that follows the removal of a clock net's NDR starts higher and
ends near 270 to 360, so the route was stopped in its third round. 249 of the
276 gcells at the end of round 2 are horizontal, at x 110 to 150 um and y 70
to 115 um, over and beside the register file of reorder buffer 3. Of the
nets through them that keep a name, most are the write data of reorder
buffers 0 to 4 (139 nets), ``result_data`` (39), the read data of reorder
buffer 4 (27) and ingress queue registers. The placer put the write pool's
2,294 cells east of the middle (mean x 182.9 um; 80% of them between x 148.7
and 212.7 um), while the register files of reorder buffers 0 to 3 stand at
x 24 to 125 um: their write data run west along the north row, and every
bus to a western register file passes the cut at x 110 to 150 um, beside and
over register files whose lower layers are blocked. Centring the pool, or
holding the write-data buses below the north row, would lower the number of
buses through any cut; neither has been tried.

At a placement density of 0.56, with both placement rules, the same RTL
(again from synthesis at 3 threads) routed globally with no overflow after
22 extra iterations::

   round 1:  520  100  10  2   (then none)

   M2              638167        340573           53.37%             0 /  0 /  0
   M3              889655        535602           60.20%             0 /  0 /  0
   M4              687446        275131           40.02%             0 /  0 /  0
   M5              694305        294724           42.45%             0 /  0 /  0
   M6              474874        168211           35.42%             0 /  0 /  0
   M7              486521         90370           18.57%             0 /  0 /  0
   Total          3870968       1704611           44.04%             0 /  0 /  0

The tree's hold repair there took 2,874 endpoints with 231 insertions, and
the flow's repair after global routing ended at +0.6 ps setup (its own
figure) with 718 hold insertions and hold at +5.0 ps. ``flow/config.mk`` now
places at 0.56.

.. image:: img/global_route_056.png

The picture is that placement after ``make grt`` (``5_1_grt.odb``), drawn by
``scripts/layout_image.tcl`` without the supply wiring and reduced to 640
pixels.

``make grt`` then ran on that database at 3 threads (10 minutes). Figures
on fresh estimates::

   stock result      setup -106.2 ps (220), hold -16.0 ps (357), slew 2
   after the clock steps (4 far sinks to 2 buffers; 122 early port registers
   behind 18 buffers; 6 gates of 189 late ones moved up one level; no gate
   left to size)     setup  -45.5 ps (26),  hold -15.7 ps (78),  slew 2
   read again        setup  -36.9 ps (5),   hold -30.5 ps (334), slew 2
   round 1           setup   +9.4 ps (0),   hold  +6.9 ps (0),   slew 0
   round 2           setup  +55.9 ps (0),   hold  +9.3 ps (0),   slew 0

The stock stage had again reported its setup (+0.6 ps) before its hold
repair. The same figures read 15 ps apart on hold between the end of the
clock session and the start of the repair session, which reads the written
database; the repair judges the latter. This database (``5_1_grt.odb`` of the
RTL of commit 495a8d5 with the flow of commit d7ae1c0, which places at 0.56)
is the next detailed route's input; it has not been routed.
