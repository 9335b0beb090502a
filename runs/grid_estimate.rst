Supply grid estimate before the first placement
===============================================

We solved a resistive model of the grid of ``flow/pdn.tcl`` with
``make grid-estimate`` (``scripts/grid_estimate.py``) before the first
placement, because single-point bump feeds at this power density were expected
to come close to the specification's drop limit. No layout was used, and the
figures are estimates that rest on the typical-only register file model.

Model
-----

- Load: 60 mW peak times 1.25, at the kit's nominal 0.7 V (107 mA on each
  net). The twelve macros take 2.5 mW each, injected on M5 over their
  footprint. The other 30 mW is spread evenly over the rows outside the
  macros. The limit is 3% of 0.7 V, 21 mV, on each net.
- Sheet resistance: the platform's per-length resistance times the tech LEF's
  minimum width (M1 1.268, M2 0.832, M5 0.463, M6 0.380, M7 0.401 ohm a
  square). The tech LEF states none, and the kit gives M8 and M9 none, so they
  take M7's 0.401. Cut resistance is the platform's (V2 to V3 17.2, V4 and V5
  11.8, V6 and V7 8.2, V8 6.3 ohm a cut).
- Geometry: straps as written in the grid script, on the outline of
  ``flow/config.mk``. Rails, M5, M6 and M8 are smeared into anisotropic sheets.
  M7 and M9 straps are kept as discrete columns on a 1.08 um mesh. The second
  M5 and M7 sets stop below the north band. Inside a macro, M5 takes the
  macro grid's 2.16 um pitch.
- Bumps: VDD and VSS alternate on a 50 um checkerboard from the die's
  lower-left corner. Each bump holds at 0 V every M9 strap of its net under
  the part of its 16 um pad that lies on the die.

Results
-------

On the outline of the first synthesis with ``INGRESS_DEPTH`` 2 (die
250.0 x 116.64 um, core 245.59 x 112.32 um):

=====  ======================  =========  ========  =============
net    grid and feed           rails mV   rails %   macro pins mV
=====  ======================  =========  ========  =============
VDD    3 M9 pairs, whole pad   12.2       1.75      16.4
VSS    3 M9 pairs, whole pad   12.0       1.71      16.6
VDD    3 M9 pairs, pad centre  19.9       2.84      23.0
VSS    3 M9 pairs, pad centre  18.7       2.67      23.0
VDD    1 M9 pair, whole pad    15.0       2.15      18.7
VSS    1 M9 pair, whole pad    14.0       2.00      18.3
=====  ======================  =========  ========  =============

- On the planned 204 x 104 um outline, one M9 pair per bump column read
  2.90% (VDD rails) and 24.2 mV at the north macro pins, over the limit.
  About 14 mV of it lay on M9 and M8. Three pairs under each pad, which still
  fit in the 16 um pad (14.6 um), brought that outline to 2.19% and 19.4 mV,
  so the grid keeps three pairs.
- A die 240 um wide, the width that 2:1 at 53% first gave, leaves its east
  strip 40 um from the nearest bump column. It read 3.59% on the VSS rails and
  38.8 mV at the east macros. The die is therefore 250 um wide, with bump
  columns on both edges, and the core is 112.32 um tall (52.8% utilization,
  2.19:1).
- Feeding each bump at its pad centre only, the design review's case, reads
  2.8% on this outline, against 1.75% over the whole pad. The sign-off run
  must give the bumps as feeds over their pads, not as single points.

The worst rails lie at the top of the north band, between bump columns
(x = 146 um for VDD, 208 um for VSS), under the lighter M5 and M7. The north
macro pins carry the least margin, about 21%.

Not covered
-----------

- The drop inside a macro, and the real distribution of cell current, which
  follows the placement and the workload's activity. Sign-off's ir check on
  the routed layout replaces these figures.
- Via arrays are counted from the strap widths and cut pitches, not read from
  the generated grid, and pdngen cuts core M5 straps at macros, which the
  model replaces by the macro grid's density.
