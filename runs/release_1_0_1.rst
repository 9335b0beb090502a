Layout run of the mended RTL
============================

The RTL with the load-latency and ``INTERLEAVE`` reload mends is laid out by
a new run of the whole flow, ``make signoff`` in a fresh clone of the
repository with an empty ``build/``. The run started at commit a00a2e7 with
``make route`` (``THREADS`` 8, ``ROUTE_THREADS`` 12). The ECO stage,
finishing, sign-off and the own checks follow in a later session from the
finished stages, at a commit whose flow inputs (RTL, constraints, flow
scripts and ``flow/config.mk``) are those of a00a2e7, so that every stage key
is unchanged.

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
