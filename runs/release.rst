Release run from a clean checkout
=================================

The release run is ``make signoff`` in a fresh clone of the repository with
an empty ``build/``, as a new user would start it. It needs two full detailed
routes, so it was run at stage boundaries: ``make grt`` at commit eff6115,
``make route`` at b589af4 and ``make eco`` at f2c5438. The commits between
them change only the ECO's repair script and documents, and each stage's key
shows which inputs it read. ``make final``, sign-off and the views follow in
a later session. Figures through the register files rest on their
typical-only view and are estimates.

Route
-----

The route stage had the key of the earlier build's route (``9a2ba401``), and
at 12 threads it wrote a database identical byte for byte to that build's
``5_2_route.odb`` (same SHA-1). Its markers went 61,209, 14,892, 13,068, 765,
116, 15, 5, 4, 4, 0 in 2 h 54 min, with a peak of 36.1 GB::

   [INFO DRT-0267] cpu time = 30:36:37, elapsed time = 02:50:21, memory = 28964.50 (MB), peak = 36109.88 (MB)

ECO
---

The repair, with the slew, capacitance and setup margins of
``flow/eco.tcl``, gave the same lines as the scratch run of
``runs/routed_eco.rst``::

   [INFO FLW-0701] before setup    -9.6 ps (2 endpoints), hold     3.2 ps (0 endpoints), slew 27 pins, capacitance 0 pins
   [INFO FLW-0701] repair setup     8.4 ps (0 endpoints), hold     5.9 ps (0 endpoints), slew 0 pins, capacitance 0 pins
   [INFO FLW-0702] eco.tcl: 18 cells added, 2 resized (1 threshold swaps), 0 removed
   [INFO FLW-0704] eco.tcl: 42 nets changed, 0 of them still had wires

The whole design was then routed again within the new guides, 12 threads.
Its markers went 61,580, 15,372, 12,724, 809, 139, 15, 11, 11, 1, 0 in
2 h 38 min, with a peak of 35.6 GB and 991,476 um of wire. The stage check,
on its own extraction at the slow and fast corners::

   [INFO FLW-0701] after  setup     3.6 ps (0 endpoints), hold     2.8 ps (0 endpoints), slew 0 pins, capacitance 0 pins
   [INFO FLW-0709] eco_check.tcl: 18 cells added, 2 resized (1 threshold swaps), 0 removed, 42 nets routed again, 0 router markers

.. list-table::
   :header-rows: 1

   * - figure (stage check)
     - ECO of ``runs/routed_eco.rst``
     - this ECO, with margins
   * - setup at the slow corner
     - +0.5 ps
     - +3.6 ps
   * - hold at the fast corner
     - +3.3 ps
     - +2.8 ps
   * - slew misses
     - 16 pins
     - 0 pins
   * - router markers
     - 0 in 10 iterations, 2 h 43 min
     - 0 in 10 iterations, 2 h 38 min

.. image:: img/release_eco.png

The picture is this route (``5_4_eco.odb`` of the release clone), drawn by
``scripts/layout_image.tcl`` without the supply wiring and reduced to 640
pixels.

The slew miss of the earlier ECO is gone at the stage check, which judges
the fast corner that sign-off missed it at. Sign-off has not judged this
route yet.

Not run yet
-----------

``make final``, the sign-off run, the own checks, ``make views``, the
``--release`` run and the tag.
