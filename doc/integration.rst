=======================
MOU integration notes
=======================

The MOU is one flat ASAP7 block of 250.00 x 116.64 um, placed at the south
edge of a compute-array quadrant with its long edges north and south. Array
ports sit on the north edge, the cache-bank channels and ``fill_in`` on the
south edge, and APB, both clocks, both resets and scan on the west edge. The
position of every pin is listed in the *MOU pin order* document, and the
function behind the ports in the *MOU interface* document. These notes give
what the quadrant has to provide and what it receives.

Clocks
======

- ``clk`` is the core clock at 1.111 ns (900 MHz). Every port except APB is
  sampled on its rising edge.
- ``pclk`` is the APB clock at 10 ns (100 MHz), asynchronous to ``clk``.
- In the shift mode both clocks run at 10 ns.

Each clock tree starts at its pin on the west edge. The insertion delay of
each tree at each corner is in the Liberty models (``min_clock_tree_path`` and
``max_clock_tree_path`` of ``clk`` and ``pclk``).

Resets
======

``rst_n`` resets the core and ``presetn`` the APB side. Both are active low
and asynchronous, and each passes through two flops of its own clock for
assertion and release. The logic enters reset at the third ``clk`` edge after
``rst_n`` falls (R3), and a transfer completed at any of the first three edges
is lost. After the pin rises, R3 is the first edge at which the logic runs.

Each reset must be held low for every term of its row:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Minimum length
   * - ``rst_n``
     - 40 ``clk`` cycles, and 4 ``pclk`` cycles
   * - ``presetn``
     - 4 ``pclk`` cycles, and 3 ``pclk`` cycles plus 5 ``clk`` cycles

The sum in the ``presetn`` row lets a command cut by the reset be
acknowledged before the APB side leaves reset (*MOU specification*, section
Minimum reset lengths). At the rated clocks ``presetn`` needs 4 ``pclk``
cycles, and in the ``shift`` mode, with both clocks at 10 ns, 8 cycles.

The quadrant must reset the cache-bank side of all four channels with
``rst_n`` as well, because the unit cannot tell a response to a request sent
before the reset from one sent after it.

While ``rst_n`` alone is low, every ready and valid output of the core ports
is low after R3, and all tokens and operations in flight are lost, so the
array must restart its graph. The fill bus keeps passing data. The APB side
keeps its registers and completes reads of ``ID`` and ``INTERLEAVE``, and
every access that needs the core waits until the core has left reset.

While ``presetn`` alone is low, the core runs on and its ports behave as if
nothing happened. ``apb_pready`` stays low, and after the reset it stays low
until the APB side has reloaded ``INTERLEAVE`` from the core.

``CONFIG_VALID`` is set after the later of the two resets ends, within 16
``pclk`` cycles at the rated clocks, and ``reqN_ready`` and ``tokN_ready``
stay low until then. Each
port's behaviour during and after each reset is tabulated in the *MOU
interface* document, section Ports in reset.

Port budgets
============

The budgets below are the delays that the quadrant may take outside the
block, as the mode SDCs set them. Every minimum is 0. They count from the
mean clock arrival at the block's registers (a reference pin in the SDC).
Every port is timed with a ``BUFx4_ASAP7_75t_R`` driver and a
5 fF load, with 33 ps of setup and 8 ps of hold uncertainty on both clocks.

.. list-table::
   :header-rows: 1
   :widths: 30 14 18 18 20

   * - Interface
     - Clock
     - Input, max (ps)
     - Output, max (ps)
     - Shift mode
   * - Array ports (``req*``, ``tok*``, ``rsp*``)
     - ``clk``
     - 445
     - 445
     - same
   * - Cache-bank channels (``ch*``)
     - ``clk``
     - 610
     - 610
     - same
   * - Fill bus (``fill_in``, ``fill_out``)
     - ``clk``
     - 555
     - 555
     - same
   * - APB (``apb_*``)
     - ``pclk``
     - 4,500
     - 4,500
     - same
   * - ``scan_in[31:0]``, ``scan_out[31:0]``
     - ``clk``
     - 555
     - 555
     - 5,000
   * - ``scan_in[32]``, ``scan_out[32]``
     - ``pclk``
     - 5,000
     - 5,000
     - same

``rst_n`` and ``presetn`` each enter only the first flop of their
synchronizer. Their wires are bounded to 1,111 ps without clock latency and
have no hold check. ``scan_en`` is held at 0 in the functional mode and at 1
in the shift mode, so it has no budget. How the budgets divide the cycle is
derived in the *MOU specification*, section Timing budgets.

Supply and bumps
================

The block has one supply, ``VDD`` and ``VSS``, at 0.70 V nominal. Its supply
pins are the M9 straps, 44 of each net, alternating across the whole core.
M8 and M9 carry nothing but the supply, and signals use M1 to M7.

VDD and VSS bumps alternate on a 50 um grid aligned to the die's lower-left
corner, as a checkerboard with VDD at that corner (VDD where the sum of the
column and row indices is even). Every site inside or on the outline is a
bump of this block, with its pad taken as 16 um square. The quadrant must
place the block with its lower-left corner on a VDD site of that grid.

The specification's limit on static IR drop is 3% of VDD on each rail at 1.25
times the peak workload's power, or 2.4% at the measured peak, counted from
the bumps. The drop of the quadrant's own grid adds to ours, because the
limit is shared out between the levels.

Fill bus
========

``fill_out`` is ``fill_in`` delayed by exactly two ``clk`` cycles in every
state of the unit, reset included. The two register stages are ours and have
no reset. Bit ``i`` has its south and north pins at the same x, and its
stage-1 register sits in the lower third of the core and its stage-2 register
in the upper third, so the bus runs straight.

Cache-bank channels
===================

Each cache bank must keep the rules of the *MOU interface* document, section
Channel rules, which the unit does not check. Two of them are easy to break
in integration:

- A bank must not return a response in the cycle in which it accepts the
  request, so the response comes at a later edge.
- ``chN_req_tag[9:7]`` is driven 0 and must come back 0 on
  ``chN_rsp_tag``. A response with those bits set is dropped and recorded in
  ``RESPONSE_ERROR`` and ``RESPONSE_ERRORS``.

Scan
====

Every register is a scan flop except the first stage of each synchronizer.
``scan_in[31:0]`` and ``scan_out[31:0]`` are the 32 chains on ``clk``, and
``scan_in[32]`` and ``scan_out[32]`` the one chain on ``pclk``, each about 400
flops, stitched in placement order. ``scan_en`` also drives the test enable of
every clock gate, so gated registers shift. The chains shift at 100 MHz.
Internal resets come from the second synchronizer flop, which is on a chain,
so the reset pins need no handling during shift. ``make scan-shift`` on the
final netlist lists every chain with its clock, length and polarity.

Views
=====

``make views`` writes the views from the routed database into
``build/views``. The views of release 1.0 come from the release run,
``make signoff`` at commit df4490f from a clean checkout, whose routed
database passed sign-off (runs/release.rst). The IR map is that run's, at
61.2 mW with the register files at 21.4 mW (an estimate).

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Contents
   * - ``mou.gds``
     - Layout of the block. Each register file is the kit's LEF abstract (its
       pins and outline), because the kit ships no layout of
       ``fakeregfile_128x64``.
   * - ``mou.lef``
     - Abstract: size, signal pins on their layers, supply pins on M9, M1 to
       M8 obstructed over the whole outline and M9 everywhere but on the
       supply pins. It is checked against the database's pins and the GDS.
   * - ``mou.v``, ``mou_physical.v``
     - Final netlist without and with fill, decap and tap cells (the second
       with supply pins)
   * - ``liberty/mou_SS.lib``, ``mou_TT.lib``, ``mou_FF.lib``
     - Timing models of the functional mode, one corner each
   * - ``spef/mou_SS.spef``, ``mou_TT.spef``, ``mou_FF.spef``
     - Parasitics extracted from the final layout at each corner
   * - ``constraints/func.sdc``, ``shift.sdc``
     - Mode constraints as sign-off applies them, with the reference pins
       named
   * - ``mou_pins.csv``
     - Pin table of the *MOU pin order* document
   * - ``ir/ir_map.svg``, ``ir/ir_worst.csv``
     - Static drop of each rail at the peak workload over the outline with
       the bump sites, and its worst points

The platform provides NLDM Liberty of every cell at three corners, and the
views are made at each:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Corner
     - Conditions
   * - SS
     - 0.63 V, 100 C
   * - TT
     - 0.70 V, 25 C
   * - FF
     - 0.77 V, 0 C

Sign-off times setup and hold at SS and FF, and takes power and IR drop at TT.
The register file has only a typical view (0.70 V, 25 C), which serves at
every corner with a 10% derate either way. The kit has one set of extraction
rules, so the three SPEF files hold the same parasitics.

Each timing model is written in a session with one corner loaded, because
with several loaded every model takes the slow clock-to-output delays. The
models come from the functional SDC without its driving cells, which
``write_timing_model`` would count into every arc, and without its 5% OCV
derates, so that the quadrant applies its own derates to the model's arcs as
it would to our cells. The 10% derate of the register file stays inside.
With ``scan_en`` held at 0, ``scan_en`` has no arc in the models.

The mode SDCs take their port budgets from sign-off's mean clock arrival. The
copies in the views name the register that it chose for each clock (the one
nearest the mean at all three corners), so they read in any SDC tool.

Estimates
=========

- Every timing figure through a register file rests on its typical-only
  Liberty view, derated by 10%, and is an estimate. This covers the models'
  arcs to and from the completion and reorder macros.
- The power of each register file is only what its Liberty view and the
  sign-off configuration state, so every power and IR drop figure is an
  estimate. The IR map states the register-file power that sign-off used
  (its ``macro_power_mw`` figure).

Release 1.1
===========

Release 1.1 adds one APB register, ``ERROR_CAPTURE`` at offset 0x02C (index
11), described in the *MOU interface* document. It holds the first token,
response or mask error recorded while its ``VALID`` bit is clear; writing 1
to bit 31 clears it. It is read through the same snapshot path as the other
core registers, so a read of it waits for the core as the ``STATUS`` read
does, and it adds no port, pin, clock or reset. Software that ignores offset
0x02C sees release 1.0's behaviour; in release 1.0 the offset is unmapped
and an access to it ends with ``apb_pslverr``.

The change is made as an ECO on the release 1.0 layout: pins, pin order,
outline and the supply layers M8 and M9 are those of release 1.0, which the
frozen checks of the ECO's sign-off confirm. Release 1.1 is not signed off
yet: its timing misses and its routing faults are listed in the README. Its
views (``make views``) come from the ECO's database once it is; until then
the views of release 1.0 (``make views VIEW_LEVEL=mou``) are the hand-off.
