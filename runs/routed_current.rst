Detailed route of the current RTL
=================================

This run took the current RTL (macro clock gates, per-lane pool shares) from
its placement at ``PLACE_DENSITY`` 0.58 on the rebuilt grid to a routed
database and a sign-off run. It is the flow of commit b7f1024 with
``make grt`` at 8 threads, then ``make route`` and the later stages at 12.
Timing figures before sign-off are the flow's own. Those through the
register files rest on their typical-only view and are estimates.

.. image:: img/routed.png

The picture is the detailed route (``5_2_route.odb``, no fill) drawn by
``scripts/layout_image.tcl`` without the supply wiring and reduced to 640
pixels.

Global route on the rebuilt grid
--------------------------------

The grid rebuilt after the IR analysis doubles the M6 straps, which cut the
M6 resources of the global router from 746,045 to 702,090 (6%). The design
still routed globally at the platform's 25% adjustment with no overflow, after
21 extra iterations::

   M2              638344        336834           52.77%             0 /  0 /  0
   M3              889655        523757           58.87%             0 /  0 /  0
   M4              687446        279435           40.65%             0 /  0 /  0
   M5              694305        295359           42.54%             0 /  0 /  0
   M6              474874        166101           34.98%             0 /  0 /  0
   M7              486521         99185           20.39%             0 /  0 /  0
   Total          3871145       1700671           43.93%             0 /  0 /  0

Setup was repaired to +0.2 ps. Hold repair started from 1,296 endpoints at
-129.5 ps and stopped at -64.3 ps (TNS -1,166 ps), all on registers of the
ingress queues 6 and 7, whose clocks come late (see below). The stage took
45 minutes and 4.1 GB.

Detailed route
--------------

The router converged to zero markers in its normal iterations at 12 threads,
in 2 h 17 min and 36.7 GB at its peak:

=========  ========
iteration  markers
=========  ========
0          53,669
1          13,841
2          11,745
3          875
4          176
5          44
6          13
7          4
8          4
9          0
=========  ========

The first pass started from 57,347 markers with a 20% adjustment and had
14,538 left when it was stopped. With the adjustment back at 25% and the
lower density, iteration 3 already cleared the M2 and M3 pin-access markers
that the first pass never resolved.

ECO stage
---------

The ECO's repair session read the routed database with its own extraction:
setup -149.6 ps (147 endpoints, writes of the reorder buffers' register
files), hold -59.9 ps (89 endpoints, ingress queue 6 and 7 scan links) and
775 slew misses. It buffered 197 clock sinks that stand more than 40 um from
their drivers (60 buffers), repaired setup to +0.2 ps and hold to +5.0 ps,
and left 241 slew misses on clock pins, which ``repair_design`` does not
touch. It added 469 cells and resized 76.

Its detailed route did not finish. Nine minutes into the first pass over the
changed nets it counted 1,991,952 markers at 42 GB of the machine's 47, and
it was stopped. The routed wires of the unchanged nets were in the database
(93,187 nets with wires, 1,294 without), but the router's track assignment
counted 469,418 vertical and 348,700 horizontal wires, as many as the full
route's 469,362 and 349,101. The router therefore routed every net within its
guide again, and its new wires met the old ones. ``flow/eco_route.tcl`` now
removes every signal wire before it routes, which makes the ECO's route a
full detailed route (about 2 h 20 min and 37 GB at 12 threads). That change
has not been run. Sign-off therefore judged the detailed route without the
ECO (``make signoff SKIP_ECO=1``).

Clock gates late at routed parasitics
-------------------------------------

At the flow's global-route estimate the port registers of ``clk`` spread
from 214.7 to 408.0 ps at the fast corner, 165.6 ps from the mean of all
registers, against 48.9 ps at placement estimates after the tree. The late
ones are all in the gated trees of ingress queues 6 and 7. The trees of
queue 7 show why:

- its registers lie on both sides of the north register file at x 176 to
  184 um (10% to 90% of them between x 196 and 229 um), and its clock gate
  stands at (144, 94.5) um, near the logic of its enable
- the trunk from (175.5, 98.7) um to eight buffers across the register file
  has 16 fF at placement estimates and 38.5 fF at global route, where the
  clock layers M4 to M7 are scarce over the register files
- the tree builder put ``next_wait_token[6]``, placed at (68.7, 78.2) um
  beside its readers, on a leaf at (175.5, 114.3) um. That net has 68.4 fF,
  142.8 ps of wire delay and 429 ps of slew at the fast corner.

Sinks more than 40 um from their drivers number 197 on 50 clock nets, and
all but three of those nets are in the gated trees of ingress queues 4 to 7.
Two fixes were tried on this database and judged at the global-route
estimate:

===============================================  ===========  ===========
fix                                              fast (ps)    slow (ps)
===============================================  ===========  ===========
none                                             165.6        196.0
clock gates moved to the median of their sinks   164.0        169.4
buffers for sinks over 40 um away (ECO)          171.3        188.0
copies of the gate for sinks over 40 um away     54.0         73.0
===============================================  ===========  ===========

The figure is the largest distance of a port register's arrival from the
mean of all registers. The first two fixes leave the cause, a tree stretched
over registers that lie apart from their queue, and moving the gates also
cost 351 ps of setup at the slow corner before repair, so it was not kept.
The outlier buffers are kept in the ECO stage for the clock-pin slew.

The third fix gives such registers their own clock gate. After detailed
placement, ``flow/detail_place.tcl`` groups the sinks of each gate that lie
more than 40 um from the median of its registers within 30 um of each
other, and each group gets a copy of the gate (same clock, enable and test
enable) placed among its registers. It made 65 copies for 459 registers.
The gated tree of ingress queue 7 then spans its queue alone, and the
largest distance fell to 54.0 ps at the fast corner and 73.0 ps at the slow
one, now at ``g_ingress[4].u_ingress.entry[110]``. The tree's own repair read
setup -6.6 ps and hold -2.0 ps, as before. At the global-route estimate,
before the global route's repair, setup read -249.3 ps at the slow corner.
The same figure was not taken without the copies, and those paths have not
been read. The copies are now part of the flow, so the next placement is
built with them. They have not been through global or detailed routing.

Sign-off
--------

``make signoff SKIP_ECO=1`` at commit b7f1024 judged this detailed route
(18:32 to 19:01, 29 minutes). The run then listed routing, DRC, LVS and IR
as pending, and it failed them only because nothing failed under those rows,
so they were removed from ``signoff/pending``. Its ``record`` check failed on
figures of the first pass in ``runs/signoff.csv``, which a second run with
``--record`` writes again (``build/signoff/mou-record``, commit 48c2823).

========================  ==========================  =============================
item                      first pass                  this run
========================  ==========================  =============================
router markers            14,538 (route stopped)      0
DRC beyond stock classes  374                         0 (60 of 300 windows)
LVS                       733 shorts                  clean (metal traced to pins)
power at the mixed phase  129.5 mW                    60.8 mW
register files            58 mW (7.5 mW each)         21.4 mW (1.78 mW each)
static IR drop            5.35% VSS, 5.12% VDD        1.20% VSS, 1.12% VDD
setup at SS, func         -27.3 ps                    -149.6 ps, 152 endpoints
hold at FF                -5.3 ps                     -59.9 ps, 82 endpoints
slew over 0.32 ns at SS   768 pins                    711 pins
port skew at SS           56.2 ps                     164.7 ps, 135 registers
clock-pin slew at TT      182 ps                      466.4 ps, 123 pins
placed cells              95,082                      92,343
========================  ==========================  =============================

Sign-off's lines for the open items::

   fail setup/func/SS: -0.14963 ns (at least 0), u_write_pool.g_share[0].pick_reg[5]$_SDFF_PN0_/QN
        to u_reorder2.u_buffer.u_macro/wdata_in[23]; 152 of 27850 endpoints miss, by 3.137 ns in all
   fail output_setup/func/SS: -0.010292 ns (at least 0), g_ingress[7].u_ingress.head_rel_token[1]$_DFF_P_/QN
        to scan_out[26]; 1 of 1661 endpoints miss
   fail hold/func/FF: -0.059875 ns (at least 0), u_reorder5.skid_data_reg[121]$_DFF_P_/QN
        to g_ingress[6].u_ingress.entry[107]$_DFF_P_/SI; 82 of 27837 endpoints miss, by 1.243 ns in all
   fail slew/func/SS: 711 pins over; worst _092673_/B2 0.5726 ns (at most 0.32)
   fail port_skew/func/SS/clk: 0.16471 ns (at most 0.05555), g_ingress[7].u_ingress.next_wait_token[6]$_DFF_P_/CLK
        at 0.5334, mean 0.3687; 135 of 4194 port registers over
   fail slew/func/TT: 466.4 ps (at most 60), g_ingress[7].u_ingress.next_wait_token[6]$_DFF_P_/CLK; 123 of 13467 pins over

The ECO's own extraction read the same -149.6 ps of setup before its repair,
so its repaired figures (+0.2 ps setup, +5.0 ps hold) should carry over once
its route completes. The own checks after the run passed: scan shift through
33 chains and 13,462 flops, the four-state reset runs, SLVT share 8.23%, and
the clock report, whose port-register distance of 164.7 ps at the slow corner
equals sign-off's.

IR map
------

``make ir-map`` drew the static drop of each rail from this run's voltage
files. It is an estimate: the register files count 21.4 mW from their
typical-only Liberty view, against the specification's 2.5 mW each. The
picture is ``img/ir_map.svg`` and the worst points are in ``ir_worst.csv``,
both written by ``scripts/ir_map.py``::

   VDD: 195661 nodes, worst 7.87 mV, 1.12% against the limit of 2.4%
   VSS: 195661 nodes, worst 8.38 mV, 1.20% against the limit of 2.4%

The worst points lie west of the centre, around x 75 to 145 um below the north
register files, where the ingress queues' clock buffers stand.

Hand-off views
--------------

``make views VIEWS_ONLY=1`` wrote every view from this database in 5 min
20 s: GDS with the register files as the kit's abstracts, abstract LEF,
Liberty at SS, TT and FF, SPEF at each corner, both netlists, both mode SDCs,
the pin table and the IR map. Its first attempt failed the abstract check::

   FAIL abstract: M9 obstructions and supply pins leave part of the outline open

The rebuilt grid's M9 straps differ in length, and the obstruction of
``scripts/views_design.tcl`` assumed one length for all. It now obstructs
M9 slab by slab between the strap edges, and the check passes::

   PASS abstract: 3720 signal pins and 88 supply shapes on M9 agree with the database and the GDS,
        outline 250.000 x 116.640 um obstructed on M1 to M8 and around the supply pins

``make pin-order`` wrote ``doc/pin_order.rst`` from the same database.

Not run or not finished
-----------------------

- The ECO's detailed route (stopped, see above), so no database with the
  repaired timing exists. The stage with every wire removed has not run.
- A clock tree that keeps the ingress queues' gated trees off the north
  register files. The next run should place each queue's registers between
  two register files, or build those trees with sink groups that do not
  cross one.
- The DRC deck ran on 60 of the die's 300 windows, as sign-off draws them.
