Routing
=======

``make grt`` and ``make route`` take the clocked database through global
routing with repair, detailed routing, antenna repair and fill cells. Signal
nets use M2 to M7 and clock nets M4 to M7. Timing figures are at the slow
corner for setup and the fast corner for hold, with global-route parasitics,
and those through the register files are estimates.

West pins without access
------------------------

The first global route stopped in the router's pin access::

   [ERROR DRT-0074] No access point for PIN/apb_paddr[10].
   ...
   Error: global_route.tcl, 121 DRT-0074

All 153 failures were west-edge pins (APB, clocks, resets and scan). The pin
script gave every pin a shape one wire wide along the edge and 0.24 um deep,
which is right for the vertical layers of the north and south edges but
turned the west pins on M4 and M6 on their side, so no horizontal track
reached them. ``flow/pins.tcl`` now sizes a west pin 0.24 um into the die and
one wire wide along the edge. The design was placed and clocked again from
the floorplan, and pin access on the new floorplan reported no failure.

Overflow at the platform's layer adjustment
-------------------------------------------

The next global route, with the platform's 25% layer adjustment, did not
converge in its 30 extra iterations (20 minutes)::

   M4              687755        303106           44.07%     1 /  0 /  5
   M6              504474        195138           38.68%     1 /  0 /  2
   Total          3905288       1837339           47.05%     2 /  0 /  7
   [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 20%
   [ERROR GRT-0116] Global routing finished with congestion.

The seven overflowed edges all lay around (186, 47) um in the centre band,
where cell density is about 52% in a 10 um window against peaks of 88% in the
north band, and no layer was above 62% use. The clock nets, now held to M4
and above, add their demand on M4 there. ``flow/global_route.tcl`` sets the
adjustment to 20%, and the global route then converged::

   M2              679855        340968           50.15%     0 /  0 /  0
   M3              911415        520063           57.06%     0 /  0 /  0
   M4              693635        271446           39.13%     0 /  0 /  0
   M5              698525        288084           41.24%     0 /  0 /  0
   M6              576319        209134           36.29%     0 /  0 /  0
   M7              555664        139600           25.12%     0 /  0 /  0
   Total          4115413       1769295           42.99%     0 /  0 /  0

Repair at global route
----------------------

With global-route parasitics, 74 endpoints missed setup, worst -43.5 ps at a
reorder macro's write data, and repair met them (+1.0 ps). Hold repair then
started from 566 endpoints inside the 20 ps margin, worst -15.7 ps.

Detailed routing
----------------

The detailed route of the global-routed database at 8 threads took 48
minutes for its initial route, which ended with 57,347 markers::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   CutSpcTbl            0      0      0      0    855      0    472      0
   EOL                  0   3201      0   1063      0    629      0     78
   Metal Spacing      506   1563      0   3477      0   1180      0    347
   Recheck             18   5598      0   4172      0   1475      0    346
   Short                0   5671    257   2046     40   1126     64    372
   eolKeepOut           0  15762      0   3461      0   2685      0    358

Its first repair iteration had reached 40% after 25 minutes, with 45,601
markers left, and was stopped, because at that pace the route would not
finish in time for a sign-off run. The route was started again at 12 threads
with ``DRT_ITERATIONS=1``, which ends it after that first repair iteration,
so that the first full pass reaches GDS and a complete sign-off run with the
remaining markers listed. The initial route took 35 minutes at 12 threads and
gave the same 57,347 markers.

The first repair iteration took 58 minutes at 12 threads (105 minutes for
the whole step) and left 15,733 markers::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   CutSpcTbl            0      0      0      0    406      0    198      0
   EOL                  0    934      0    382      0    265      0     42
   Metal Spacing      370    405      0   1855      0    385      0     59
   Recheck             12    363      0    343      0     58      0      1
   Short                0   1067     53    749      5    438      5     45
   eolKeepOut           0   4419      0   1220      0   1368      0    192

The markers of the router's report, counted in windows 25 um wide and 10 um
tall, gather in the centre band just below the north macro row. The worst
windows are at x 175 to 200 um and y 70 to 80 um (1,329 markers), x 150 to
175 um at the same height (644), and x 175 to 200 um, y 60 to 70 um (841).
The west end of the centre band (x 0 to 50 um, y 40 to 60 um), where the APB
registers and counters meet the west pins, has another 300 to 600 a window.
Rows of 10 um at y 0 to 30 um and 90 to 116 um have under 300 a window. Cell
density is highest in the north band between the reorder macros (80 to 88%
in 10 um windows, against about 56% over the free core), but that is not
where most markers are. The global route's one overflowed spot at (186, 47)
um lay in the same east part of the centre band.

.. image:: img/global_route.png
