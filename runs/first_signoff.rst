First complete sign-off run
===========================

``signoff run signoff/mou.toml`` ran on the routed GDS of the first full pass:
the flow at 12 threads with ``DRT_ITERATIONS=1`` (``make signoff THREADS=12
DRT_ITERATIONS=1``), so the detailed route stopped after its first repair
iteration with its markers open. Both modes, ``func`` and ``shift``, were
timed at SS, TT and FF with extracted parasitics. The run took 27 minutes,
and was made twice on the same database: once with the old pending list, and
once with ``--record`` after the list was brought up to date, which wrote
runs/signoff.csv. The second gave::

   SIGNOFF FAIL mou (not signed off): 21 passed; failed: record; open: routing,
   ir, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna,
   rebuilt, levels, faults

Its one failure was the pending row for the record, which the recorded run
itself made obsolete, and the row has since been removed.
The block is one flat level, so flat timing across a hierarchy does not
apply (the levels check is not applicable). Figures through the register
files, and the power and IR figures, rest on the macro's typical-only view
and are estimates.

What passed
-----------

Lock, design, bench, gatesim (synthesized and final netlists), coverage,
mutants, size, equiv, rtl, structure, crossings, placement, macros, grid,
power, corners, parasitics, sdc, constrained, exceptions and goals pass.
Antenna is not applicable, because the kit has no antenna rules. The first of
the two runs failed these only because the pending list still held rows for
them.

What is open
------------

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - routing
     - 14,538 router markers
     - detailed routing stopped after its first repair iteration
   * - drc
     - 374 rule markers beyond a stock block's
     - the same unfinished spots (M4 bends and spacing, via spacing)
   * - lvs
     - 733 shorts
     - the same unfinished spots
   * - slack
     - setup -27.3 ps at SS (9 endpoints), hold -5.3 ps at FF (1 endpoint)
     - register-file write data after detours, one ingress hold path
   * - electrical
     - slew over 0.32 ns on 768 pins at SS
     - nets detoured by the unfinished route
   * - clocks
     - port skew 56.2 ps against 55.5 at SS, clock-pin slew 182 ps against 60
       at TT on 79 pins
     - late reorder output registers, long leaf wires in the ingress gated trees
   * - ir
     - 5.35% VSS, 5.12% VDD against 2.4%
     - 129.5 mW, of which 89.9 mW in the macros

The worst paths as the run reported them::

   setup/func/SS: -0.02728 ns, u_response1.result_queue[2]$_DFF_P_/QN to
     u_reorder0.u_buffer.u_macro/wdata_in[5]; 9 of 26552 endpoints miss
   hold/func/FF: -0.005269 ns, g_ingress[6].u_ingress.entry[42]$_DFF_P_/QN to
     g_ingress[6].u_ingress.head_data[16]$_DFF_P_/D; 1 of 26539 endpoints miss
   drop/VSS: 5.3467 % (at most 2.4), 37.4 mV at u_reorder3.u_buffer.u_macro
   drop/VDD: 5.1231 % (at most 2.4), 35.9 mV at u_fill.fill_out[79]$_DFF_P_

Power and the register files
----------------------------

The workload is the mixed phase of the workload run (2,078.7 to 4,300.7 ns),
with all ports issuing loads and stores at full channel rate and random fill
data. The run read 129.5 mW. Each register file counts 7.5 mW: about 5.0 mW
from its Liberty view at this activity (4.85 mW internal, 0.13 mW leakage),
plus the 2.5 mW of the limits' ``macro_mw``, which sign-off adds to each
instance. The specification takes each macro at 2.5 mW. The twelve macros
thus give 89.9 mW, against the 30 mW the grid estimate assumed, and the worst
VSS drop sits at a reorder macro. The standard cells read about 40 mW, of
which 11.9 mW is the clock network. The limit file cannot be changed in the
project, so the item stays in the pending list with this reason.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - placed cells (taps and fill aside)
     - 95,082
   * - cell area
     - 13,172.7 um2
   * - utilization
     - 60.44%
   * - wire length
     - 1,026,833 um (M2 152,690, M3 306,862, M4 196,529, M5 168,706, M6 124,272, M7 77,774)
   * - vias
     - 1,235,336
   * - mean clock arrival, clk
     - 362 ps at SS, 274 at TT, 227 at FF
   * - clock skew, clk
     - 86.5 ps
   * - setup slack, shift mode
     - +669.6 ps at SS
   * - SLVT share (own cell report)
     - 9.20%

Own checks on the same database
-------------------------------

``make own-checks`` ran after the sign-off run. The scan shift simulation
passed through all 33 chains (12,829 flops), the four-state reset simulation
passed its five runs, the cell report passed (SLVT 9.20%), and the clock
report recorded 45.2 ps as the largest distance of a port register from the
mean at FF.

Next
----

- Finish the detailed route. The markers gather below the north macro row
  at x 150 to 200 um, around the write-pool clock nets, so the write pool's
  placement and its data paths into the reorder macros come first.
- Rework the grid or the macro power figure once the macro power question is
  settled. At the specification's 2.5 mW a macro, the total would be near
  70 mW.
- Repair the remaining setup and hold misses by a scripted ECO on the
  routed database, after the route is clean.
