Detailed route of the RTL with the write-pool fix
=================================================

This run took the RTL of commit 495a8d5, which holds the write-pool fix of
R16, through the flow of commit 3b5797d: placement at a density of 0.56,
``make grt`` (``runs/grt_repair.rst``), ``make route`` at 12 threads and
``make final SKIP_ECO=1``. Sign-off ran twice on the result, once from
``make signoff SKIP_ECO=1`` and once with ``--record``, which wrote
``runs/signoff.csv``. The ECO stage's route was started and stopped (below). Figures through the register
files rest on their typical-only view and are estimates.

.. image:: img/routed.png

The picture is the detailed route (``5_2_route.odb``, no fill) drawn by
``scripts/layout_image.tcl`` without the supply wiring and reduced to 640
pixels.

Detailed route
--------------

The router started from the database of ``make grt`` (+55.9 ps setup, +9.3 ps
hold and no slew miss on a fresh estimate) and converged to zero markers in
10 iterations, in 2 h 40 min and 36.3 GB at its peak. The route of commit
f0e693b had needed 14 iterations::

   [INFO DRT-0199]   Number of violations = 61209.
   [INFO DRT-0199]   Number of violations = 14892.
   [INFO DRT-0199]   Number of violations = 13068.
   [INFO DRT-0199]   Number of violations = 765.
   [INFO DRT-0199]   Number of violations = 116.
   [INFO DRT-0199]   Number of violations = 15.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 29:06:49, elapsed time = 02:40:23, memory = 28979.94 (MB), peak = 36289.50 (MB)

Wire length is 991,827 um, of which 43,736 um on M7 and none on M8 or M9.

Sign-off
--------

::

   SIGNOFF FAIL mou (not signed off): 25 passed; failed: record; open: slack, clocks, electrical
   fail setup/func/SS: -0.010125 ns (at least 0), req7_valid to
        g_ingress[7].u_ingress.g_entry[0].u_gate.u_icg/ENA; 4 of 27925 endpoints miss, by 0.03145 ns in all
   fail slew/func/SS: 21 pins over; worst _095847_/A1 0.3324 ns (at most 0.32)
   fail slew/func/FF: 27 pins over; worst _095847_/A1 0.3503 ns (at most 0.32)
   fail slew/func/TT: 82.378 ps (at most 60), g_ingress[5].u_ingress.entry[84]$_DFF_P_/CLK; 11 of 13471 pins over

The record check failed only because ``runs/signoff.csv`` still held the
figures of f0e693b. The ``--record`` run that followed, with the pending list
brought up to date, wrote them again and took 43 minutes beside other work::

   SIGNOFF OPEN mou (not signed off): 25 passed; open: slack, clocks, electrical
Hold passes at FF in both modes (+4.3 ps, ``g_ingress[0].u_ingress.head_data[4]``
to ``u_issue.g_launch[0].value[22]``), and so does port skew (40.2 ps at SS
against 55.5, 30.2 ps at TT, 27.8 ps at FF).

=========================  ==============================  ==============================
item                       route of f0e693b, no ECO        this route (3b5797d), no ECO
=========================  ==============================  ==============================
setup at SS, func          -176.8 ps, 95 endpoints         -10.1 ps, 4 endpoints
hold at FF                 -65.9 ps, 482 endpoints         +4.3 ps
slew over 0.32 ns          748 pins at SS, worst 0.967 ns  21 at SS, 27 at FF, worst 0.350 ns
port skew at SS            59.8 ps, 32 registers           40.2 ps, none over
clock-pin slew at TT       147.2 ps, 7 pins                82.4 ps, 11 pins
router iterations          14                              10
power at the mixed phase   61.2 mW (register files 21.4)   61.2 mW (register files 21.4)
static IR drop             1.44% VSS, 1.65% VDD            1.30% VSS, 1.30% VDD
placed cells (taps in)     92,966                          93,555
SLVT share                 8.39%                           9.38%
router markers, DRC, LVS   0, 0 (60 of 300 windows), ok    0, 0 (60 of 300 windows), ok
=========================  ==============================  ==============================

The own checks after the run passed: scan shift through 33 chains and 13,466
flops, the four-state reset runs, the SLVT share and the clock report, whose
widest port registers (40.2 ps at SS, 27.8 ps at FF from the mean) equal
sign-off's.

The three misses
----------------

Each is local, and each was read on the final database with its extracted
parasitics at SS.

- **Setup.** The enable of ingress 7's entry-0 clock gate, and of one of its
  copies, comes from ``req7_valid`` through an AND5 and eight buffers, because
  the gate sits with its registers away from the north pin. The gate's clock
  arrives at 258.5 ps, 110 ps ahead of the registers that set the port
  budget's reference, so the path gets 110 ps less than a register's. The
  gate is ``ICGx1_ASAP7_75t_R``. In a trial in a scratch session, the same
  gate in SLVT met with +7.4 ps, but its faster clock output then took the
  worst setup elsewhere to -9.6 ps, so a threshold swap alone does not close
  it.
- **Slew.** ``place14432`` (``BUFx10_ASAP7_75t_L`` at (192, 58) um) drives
  one select of reorder buffer 6's 64-bit write-data multiplexer: 64 AO32
  inputs over 41 um up to y = 99 um, 24.4 fF of wire and 47 to 56 fF in all.
  The far inputs see 0.332 ns at SS. The same buffer in SLVT left 18 of the
  21 pins over (0.326 ns), since the wire sets most of the slew. The net has
  to be split.
- **Clock-pin slew.** The leaf buffer
  ``clkbuf_4_15_0_g_ingress[5].u_ingress.g_entry[0].entry_clk`` (BUFx12 in
  SLVT) stands at (145, 98) um beside its dummy load, while its 11 registers
  lie at (161 to 167, 106 to 112) um, 34 um away, with 16.7 fF of wire. That
  is inside the 40 um at which the clock steps move far sinks to a new
  buffer, so none of them caught it.

ECO stage
---------

``make eco`` then ran on this route at 12 threads. Its repair session, with
its own extraction, read the same misses and repaired them on placement
estimates::

   before setup    -9.6 ps (2 endpoints), hold     3.2 ps (0 endpoints), slew 27 pins, capacitance 0 pins
   clock_steps.tcl: 4355 port registers, 3 over 40 ps early moved to 1 new buffers, ...
   eco.tcl: 2 leaf buffers and dummy loads moved to the middle of their registers
   repair setup     1.2 ps (0 endpoints), hold     5.9 ps (0 endpoints), slew 0 pins, capacitance 0 pins
   eco.tcl: 5 cells added, 1 resized (1 threshold swaps), 0 removed
   eco.tcl: 14 nets changed, 0 of them still had wires

The step that moves leaf buffers is new in ``flow/eco.tcl``: a leaf buffer
with a register over 55 ps of clock slew at the slow corner, and no branch
of the tree below it, moves with its dummy loads to the middle of its
registers. Its first version also moved ``clkbuf_2_3_0_clk``, a buffer of
the trunk, because two clock gates on its net read over 55 ps, and it was
stopped before routing. The version that branches exclude moved only the
leaf of ingress 5 and its dummy load.

With 14 changed nets, ``eco_route.tcl`` kept every other wire and guide, and
the router ran away as in the full ECO of the earlier route::

   Completing 20% with 0 violations.
   Completing 30% with 2070665 violations.
   elapsed time = 00:12:15, memory = 42053.78 (MB).

It was stopped there, with 2 GB of the machine left. The ECO's database, its
route and its figures after routing are therefore not recorded, and
``make eco`` did not write its stamp.

The trial of 78 changed nets that had stayed bounded (1,331 markers at 90%)
ran no extraction. The repair session here extracts the routed database
before it writes ``5_4_eco_repair.odb``, and extraction reorders wires. A
comparison of the two databases, net by net, shows it::

   90423 common nets; length differs 90423; count differs 90423; ordered flag differs 90423
   5_2_route.odb       _000000_  241 entries, 112 shapes, not ordered
   5_4_eco_repair.odb  _000000_  106 entries,  23 shapes, ordered

Every unchanged net reached the router with its wire rewritten, which would
explain markers on the old wires of unchanged nets, as in both earlier ECO
routes. The extraction now runs in a session of its own
(``flow/eco_extract.tcl``), which writes only the SPEF that the repair
session reads. With that change the repair session gave the same figures
as before (``before setup -9.6 ps``, ``hold 3.2 ps``, ``slew 27 pins``, then
``repair setup 1.2 ps``, ``hold 5.9 ps``, ``slew 0 pins``, 14 nets changed),
and the same comparison found no unchanged net whose wire differs::

   90423 common nets; length differs 0; count differs 0; ordered flag differs 0

The route of the ECO with this change has not been run.

Not run
-------

The ECO stage's route to the end (stopped as above), ``make signoff`` from a
clean checkout and the release run. ``make views VIEWS_ONLY=1`` built every view from this database; its
IR map step failed on the first try because the sign-off run had not yet
written its report, and ``make ir-map`` then drew it from the ``--record``
run (``img/ir_map.svg``, ``ir_worst.csv``).
