First placement of the full RTL
===============================

``make ci-flow``, ``make place-report`` and ``make place`` ran on the RTL with
``INGRESS_DEPTH`` 2, with the outline of ``flow/config.mk`` (die 250.00 x
116.64 um, core 245.59 x 112.32 um). The figures below are at the slow corner
with placement parasitics and ideal clocks, and those through the register
files are estimates, because the macro has only a typical view. A rerun of
the sequence after editorial changes to the pin and scan scripts gave the
same figures. The flow checks, both mode checks and the floorplan check
(30,052 items) passed on this run.

.. image:: img/global_place.png

What the tool reported
----------------------

Floorplan, after scan insertion and taps::

   Design area 14670 um^2 53% utilization.
   [INFO FLW-0303] scan.tcl: 12821 flops swapped, 12719 on 32 clk chains,
   102 on the pclk chain, 5 first stages left out

Global placement, before any repair (``REPORT_STAGE`` 3_3_place_gp)::

   worst slack max -193.9
   tns max -337.4
   worst slack min -2.1
   scan_out[28] (output)                 523.0  716.9 -193.9 (VIOLATED)
   u_write_pool.response_count[1]$_SDFF_PN0_/D ...    1049.5 1026.6   22.9 (MET)

Detailed placement, after ``repair_design`` (``REPORT_STAGE`` 3_place)::

   [INFO RSZ-0038] Inserted 113 buffers in 42 nets.
   [INFO DPL-0311] Found 0 overlaps between adjacent cells.
   [INFO PSM-0040] All shapes on net VDD are connected.
   worst slack max 40.0
   tns max 0.0
   worst slack min -2.5

Global route of the detailed placement::

   M2              643096        308238           47.93%             0 /  0 /  0
   M3              891030        490560           55.06%             0 /  0 /  0
   M4              687755        240496           34.97%             0 /  0 /  0
   M5              692937        274157           39.56%             0 /  0 /  0
   M6              504474        173584           34.41%             0 /  0 /  0
   M7              486677        101873           20.93%             0 /  0 /  0
   Total          3905969       1588908           40.68%             0 /  0 /  0

Figures
-------

======================  ==================  ==================
                        global placement    detailed placement
======================  ==================  ==================
setup WNS, SS           -193.9 ps           +40.0 ps
setup TNS, SS           -337.4 ps           0
hold WNS, FF (ideal)    -2.1 ps             -2.5 ps
route overflow          0 (11 extra loops)  0 (13 extra loops)
cells                   83,278              83,391
area with macros        14,739 um2          14,757 um2
======================  ==================  ==================

The ten worst setup endpoints after detailed placement are all in the clk
group: ``u_write_pool.response_count[1..3]`` (40.0 to 63.2 ps),
``u_write_pool.entry_after_head_reg[10]`` (82.3 ps), the enable of
``u_completion.g_bank[3].u_free_gate`` (86.2 ps), three bits of
``u_scoreboard.present`` (94.9 to 97.0 ps) and two more of
``u_write_pool.entry_after_head_reg`` (97.5 and 97.8 ps).

Diagnosis
---------

- Before repair, every violator was a scan output in functional mode. The
  chains are cut into eight columns, so the tails of the east columns drive a
  wire of up to 200 um to the west edge unbuffered. ``repair_design`` buffers
  these long wires, and they pass after detailed placement.
- The worst path after repair starts at the port ``rsp0_ready`` (445 ps
  budget) and passes twelve gates into ``u_write_pool.response_count``. The
  plan lets an input reach a register through at most a write enable, so this
  path breaks that rule even though it meets timing here. It goes back to the
  RTL.
- The placer's own congestion estimate did not reach its target (3.6% of its
  tiles overflowed), but the global route converged to no overflow, with M3
  the fullest layer at 55%. No placement blockage was needed. The south-west
  and south-east corners hold few cells.
- Hold is read with ideal clocks and is for the tree and its repair to settle.

Sign-off's early run on the global placement (``make early``) gave::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 10 s
   PASS  exceptions   3 of 3 items passed, 110 s
   PASS  constrained  19 of 19 items passed, 110 s
   PASS  sdc          21 of 21 items passed, 113 s

Not run
-------

Clock tree synthesis, routing, parasitic extraction and sign-off's timing
were not run. No DRC count exists before routing. The scan chains were
checked for structure by ``scripts/check_floorplan.py``, not shifted in
simulation.
