Detailed route with clock-gate copies
=====================================

This run rebuilt the design from synthesis on a new machine with the flow of
commit c1a27ce, which copies a clock gate for each group of its registers that
lies more than 40 um from the rest (``flow/detail_place.tcl``). It ran
``make grt`` at 8 threads, ``make route`` at 12, the ECO stage of commit
f0e693b, which did not finish, and ``make final SKIP_ECO=1`` with a sign-off
run at commit f0e693b (``signoff run signoff/mou.toml --record``, which wrote
``runs/signoff.csv``). The RTL is the one before the write-pool fix of R16.
Figures through the register files rest on their typical-only view and are
estimates.

.. image:: img/routed.png

The picture is the detailed route (``5_2_route.odb``, no fill) drawn by
``scripts/layout_image.tcl`` without the supply wiring and reduced to 640
pixels.

Placement, tree and global route
--------------------------------

Synthesis to the end of the tree took about 30 minutes. The detailed placement made
65 gate copies for 459 far registers, as in the trial of the earlier run. The
tree's own repair started from 41 setup endpoints and 5,553 hold endpoints,
and it stopped short on hold (RSZ-0064) as before.

Global routing needed 24 extra iterations and ended with no overflow at the
platform's 25% adjustment::

   M2              638245        335203           52.52%             0 /  0 /  0
   M3              889655        517917           58.22%             0 /  0 /  0
   M4              687446        274581           39.94%             0 /  0 /  0
   M5              694305        296816           42.75%             0 /  0 /  0
   M6              474874        172919           36.41%             0 /  0 /  0
   M7              486521         99263           20.40%             0 /  0 /  0
   Total          3871046       1696699           43.83%             0 /  0 /  0

Setup started at -215.2 ps. For a while repair sat at -110.9 ps on
``u_completion.g_bank[0].free_slot_reg[1]``, whose path from
``write_slot_reg[5]`` carried two hold buffers of 120 ps each from the tree's
hold repair. Repair then removed 40 buffers and ended at +0.2 ps. Hold repair
started from 1,618 endpoints at -70.1 ps and stopped at -51.7 ps (TNS
-1,257 ps), mostly on scan links into ingress queues 4 to 6. The stage took
55 minutes and 4.1 GB.

The port registers of ``clk`` at the global-route estimate, read by
``scripts/clock_report.tcl`` with global-route parasitics, now lie within
57.0 ps of the mean at SS (earliest ``u_issue.ch3_req_data[25]``) and 54.3 ps
at FF (latest ``u_reorder6.skid_data_reg[60]``). The same figures were 196.0
and 165.6 ps without the copies.

Detailed route
--------------

At 12 threads the router converged to zero markers in 14 iterations, in
2 h 45 min and 38.1 GB at its peak (the earlier route took 10 iterations and
2 h 17 min):

=========  ========
iteration  markers
=========  ========
0          53,424
1          14,270
2          12,245
3          1,031
4          224
5          43
6          18
7          15
8          12
9          12
10         7
11         4
12         4
13         0
=========  ========

ECO stage
---------

The ECO's repair session read the routed database with its own extraction::

   before setup  -176.8 ps (96 endpoints), hold   -66.8 ps (509 endpoints), slew 766 pins
   eco.tcl: 9 clock sinks far from their drivers moved to 2 new buffers
   eco.tcl: 4352 port registers, 192 over 40 ps early moved to 31 new buffers,
            314 over 40 ps late behind 13 clock gates, 13 of which moved up one level
   repair setup     1.5 ps (0 endpoints), hold     5.0 ps (0 endpoints), slew 207 pins
   eco.tcl: 2627 cells added, 105 resized (37 threshold swaps), 0 removed

The setup figure equals sign-off's, as in the earlier run. Two new clock
steps came before the repair. Port registers more than 40 ps early at either
corner get a buffer between their leaf and their clock pins, and a clock gate
whose port registers come more than 40 ps late moves from its leaf net to the
net that feeds the leaf buffer, where none of its port registers would then
be over 35 ps early. Outlier buffers now serve plain registers only. In a
trial on the global-route database they had also buffered tree buffers 40 um
from their drivers, which made the write-pool entries about 30 ps later. At the
global-route estimate the steps took the widest port register from 57.0 to
52.7 ps.

The route of the changed nets failed twice:

- With every unchanged net's wires kept and its guides removed, so that only
  the 4,353 changed nets were routed, the router's first pass counted
  1,956,048 markers at 30% and 4,339,752 at 80%, and the machine ran out of
  memory at 44.5 GB. The markers lay on old wires of unchanged nets
  (``net19497``, ``net19525``, each with wires and no guides).
- A first attempt also rerouted every net with a pin within 3 um of a changed
  net's pin. That took in 67,591 nets, almost a full route, and it was
  stopped. A reach of 1 um around new cells would still have taken in 23,641.

With the guides kept, the earlier run had counted about two million markers
as well, so old wires in this router's session are the common cause, not the
guides. On the platform's small example design the same ECO route reached
zero markers with the guides kept and stopped at 8 with them removed. The stage therefore routes every net again
(``flow/eco_route.tcl``), which takes as long as the detailed route, and that
has not been run. ``make final SKIP_ECO=1`` finished the route as it stands.

Sign-off
--------

The sign-off run with ``--record`` at commit f0e693b took 31 minutes::

   SIGNOFF OPEN mou (not signed off): 25 passed; open: slack, clocks, electrical

   fail setup/func/SS: -0.17677 ns, u_response3.result_data[43]$_DFF_P_/QN
        to u_reorder0.u_buffer.u_macro/wdata_in[43]; 95 of 27915 endpoints miss
   fail hold/func/FF: -0.065903 ns, g_ingress[4].u_ingress.entry[53]$_DFF_P_/QN
        to g_ingress[4].u_ingress.head_data[27]$_DFF_P_/D; 482 of 27902 endpoints miss
   fail slew/func/SS: 748 pins over; worst _093871_/A1 0.9667 ns (at most 0.32)
   fail port_skew/func/SS/clk: 0.05978 ns (at most 0.05555),
        g_ingress[6].u_ingress.entry[130]$_DFF_P_/CLK at 0.4229, mean 0.3631; 32 of 4194 over
   fail port_skew/func/FF/clk: 0.060511 ns, g_ingress[4].u_ingress.head_addr[24]$_DFF_P_/CLK; 10 over
   fail slew/func/TT: 147.2 ps (at most 60), u_reorder5.rsp_data[46]$_DFF_P_/CLK; 7 of 13467 pins over

========================  =============================  =============================
item                      earlier route (48c2823)        this route (f0e693b)
========================  =============================  =============================
setup at SS, func         -149.6 ps, 152 endpoints       -176.8 ps, 95 endpoints
hold at FF                -59.9 ps, 82 endpoints         -65.9 ps, 482 endpoints
slew over 0.32 ns at SS   711 pins, worst 0.573 ns       748 pins, worst 0.967 ns
port skew at SS           164.7 ps, 135 registers        59.8 ps, 32 registers
clock-pin slew at TT      466.4 ps, 123 pins             147.2 ps, 7 pins
power at the mixed phase  60.8 mW                        61.2 mW (register files 21.4)
static IR drop            1.20% VSS, 1.12% VDD           1.44% VSS, 1.65% VDD
placed cells              92,343                         92,966
router markers, DRC, LVS  0, 0 (60 of 300 windows), ok   0, 0 (60 of 300 windows), ok
========================  =============================  =============================

The own checks after the run passed: scan shift through 33 chains and 13,462
flops, the four-state reset runs, SLVT share 8.39%, and the clock report,
whose widest port registers (59.8 ps at SS, 60.5 ps at FF) equal sign-off's.

The copies brought the port skew to within 4.3 ps of the limit and the
clock-pin slew to 7 pins. The ECO's clock steps address the rest but have not
been through routing. The worst drop lies at the clock buffers of the issue
stage's launch registers at (127.7, 84.0) um, and the IR map
(``img/ir_map.svg``, ``ir_worst.csv``) was drawn again from this run's
voltage files.

Not run
-------

The ECO's full reroute, ``make views`` on this database, and the hand-off
release. The RTL fix of R16 came after this run and has not been through
synthesis or layout.
