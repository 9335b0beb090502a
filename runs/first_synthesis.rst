First synthesis of the full RTL
===============================

``make synth`` ran on the first RTL that passed lint, at the slow corner
(ASAP7 SS, 0.63 V, 100 C), with ``ASAP7_USE_VT = LVT RVT SLVT``, an empty
``ADDER_MAP_FILE``, ``SYNTH_ARGS = -noabc`` and ``DFFHQx4`` held out of use.
It decided ``INGRESS_DEPTH`` and the outline.

What the tool reported
----------------------

With ``INGRESS_DEPTH`` 4::

   Chip area for module '\mou': 14555.872740
     of which used for sequential elements: 4339.591200 (29.81%)

With ``INGRESS_DEPTH`` 2::

   Chip area for module '\mou': 13494.302940
     of which used for sequential elements: 3740.061600 (27.72%)

Both areas include the twelve macros (3,370.8 um2).

Figures
-------

===================  ==========  ==========
                     depth 4     depth 2
===================  ==========  ==========
standard cells       85,275      77,915
without buffers      75,792      69,025
flip-flops           14,882      12,826
clock gates          141         125
cell area um2        11,185      10,124
SLVT share           16.8%       16.6%
===================  ==========  ==========

Flip-flops by unit at depth 4 were: ingress 4,296, issue 2,828, reorder
2,792, write pool 1,603, fill 1,152, response 873, completion 640,
scoreboard 281, counters 248, APB 165 and reset synchronizers 4. The ingress
queues, at eight ports of four entries of about 134 bits, were the largest
group, so depth 2 took 2,120 flops off.

Diagnosis and decision
----------------------

The cell area is 35% over the plan's 7,500 um2, mostly in registers. At depth
4 the core at 53% would have been 245.6 x 121.0 um. ``INGRESS_DEPTH`` was set
to 2, and the outline of ``flow/config.mk`` follows the depth-2 netlist:

- cells after scan insertion: 10,124 + 12,821 x 0.0729 (``SDFHx1`` over
  ``DFFHQNx1``) = 11,059 um2, taps about 130 um2, macros 3,371 um2;
- core 245.59 x 112.32 um and die 250.00 x 116.64 um, 53.2% after scan and
  taps at the floorplan (``Design area 14670 um^2 53% utilization``).

The width is 250 um rather than the 235.5 um that 2:1 gives, so that bump
columns stand on both edges of the die (see the grid estimate).

Not checked here
----------------

Timing was not reported at synthesis. Equivalence, structure and crossings of
this netlist were not run in this step.
