Error capture ECO, first trial
==============================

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
  28 s on the routed database before its ECO. The cause is not known.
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

.. image:: img/error_capture_eco.png

The picture shows only the new cells, the 2,917 routed nets and the macros.
``runs/img/error_capture_eco_capture.png`` is a window of 40 um around the
capture register.
