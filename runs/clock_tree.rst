Clock tree and macro clocking
=============================

``make cts`` builds the tree on the detailed placement (``4_1_cts``) and then,
in a second session, clocks the register files, reads the constraints again
with the tree built and repairs setup and hold at both corners
(``flow/cts_repair.tcl``). Figures are at placement parasitics, slow corner
for setup and fast corner for hold, with a hold margin of 20 ps in the
repair. Figures through the register files are estimates, because the macro
has only a typical view.

The tree
--------

The builder sees three kinds of sinks on ``clk``: 4,007 registers on the
ungated clock, 121 clock gates, and the registers behind each gate. It builds
an H-tree for the registers and one for the gates, then a small tree below
each gate. Every buffer is ``BUFx12_ASAP7_75t_SL``. What the tool reported on
the final run::

   [INFO CTS-0098] Clock net "clk"
   [INFO CTS-0099]  Sinks 121
   [INFO CTS-0100]  Leaf buffers 31
   [INFO CTS-0102]  Path depth 4 - 4
   [INFO CTS-0098] Clock net "clk_regs"
   [INFO CTS-0099]  Sinks 4007
   [INFO CTS-0100]  Leaf buffers 309
   [INFO CTS-0102]  Path depth 5 - 6

The clock gates are clocked about 200 ps before the registers, because the
tree below each gate comes after it. The gates' enable checks therefore lose
that much, and after the tree the worst setup paths end at gate enables
(``g_ingress[7].u_ingress.u_head_gate.u_icg/ENA`` at -80 ps before repair).
Repair cleared them by sizing.

Macro clock pins
----------------

The register files are taken off ``clk`` before the tree is built, so that
the builder does not balance them on a tree of their own. The first attempt
joined each macro's clock pins to the nearest ungated leaf net after the tree.
The reorder macros stand flush with the north edge, and their nearest leaf
buffers were 18 to 25 um away, so the macros were clocked at the end of a
long leaf wire::

   clkbuf_leaf_133_clk_regs/Y  65.5 fF  25.3 ps  303.9
   u_reorder7.u_buffer.u_macro/wclk     31.1 ps  334.9
   library hold time                    50.0
   slack (VIOLATED)                            -27.1

The data came from write-pool registers behind a clock gate at 264.5 ps, so
the macro was clocked 70 ps after its source, on top of a 50 ps hold time.
The repair session also estimated clock wires with the platform's default of
51 ohm/um, because the wire setting of the tree builder's session is not kept
in the database.

The fix gives every macro a leaf buffer of its own beside its clock pins, fed
from the input net of the nearest ungated leaf buffer, and sets the clock
wire estimate to M5 in the repair session too. Both changes went into one
run, so their shares of the gain were not measured apart. A leaf buffer of
the clock-gate tree is never chosen, because those are clocked about 200 ps
early (one reorder macro was given one in a run that was stopped).

.. list-table::
   :header-rows: 1

   * - run
     - hold buffers
     - worst hold (ps)
     - worst setup (ps)
     - cells after repair
   * - pins on leaf nets
     - 3,866
     - -27.1
     - -0.9
     - 94,736
   * - own leaf buffers, M5 estimate
     - 566
     - +0.6
     - +0.5
     - 93,866
   * - same, after the west pin fix (final)
     - 1,084
     - +9.8
     - -6.2
     - 94,105

The last row is the same flow on a new floorplan (see the routing record), so
the placement and the number of hold buffers differ.

Session crash
-------------

Reading the constraints again in the tree builder's own session, as a
``POST_CTS_TCL`` hook, crashed OpenSTA (signal 11 in
``sta::Sta::delaysInvalidFromFanin``). The same constraints read cleanly in a
new session on the written database, so the repair runs in a session of its
own.

Not yet measured
----------------

Skew and insertion at the port registers after routing, at each corner, come
from ``make clock-report`` and sign-off's clocks check on the final database.
