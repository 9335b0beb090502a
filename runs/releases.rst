Releases
========

A release is named by commits of the main branch: the commit at which its
sign-off run was made, and the commit whose README and records match that
run.

=======  ==========  ===============  ============================  ==========================
release  run commit  records commit   record                        verdict
=======  ==========  ===============  ============================  ==========================
1.0      df4490f     55a4d1b          runs/release.rst              SIGNOFF PASS for ``mou``
1.0.1    7331586     2a25229          runs/release_1_0_1.rst        SIGNOFF PASS for ``mou``
1.1      none yet    none yet         runs/error_capture_eco.rst    not signed off
=======  ==========  ===============  ============================  ==========================

Release 1.0 is ``make signoff`` from a clean checkout, run at stage
boundaries at commits eff6115, b589af4, f2c5438 and df4490f; its sign-off
stage and the own checks ran at df4490f (runs/release.rst). Release 1.0.1 is
release 1.0 with the load-latency and ``INTERLEAVE`` reload mends, laid out by
a new run of the whole flow that started at a00a2e7, ran on from the global
route at f47d5b6 and from global placement at 8d99c26. Its ECO stage,
finishing and sign-off ran in a clean clone at 7331586, whose flow inputs are
those of 8d99c26. Its pass is the verdict of the ``--record`` run on that
database; the plain run failed only the record check, whose figures were
release 1.0's. A ``--release`` run on the same database, at f14489d with the
current bench and that record, also ended with ``SIGNOFF PASS`` for ``mou``,
and ``make signoff`` at a032694, with every stage up to date, exited 0.
Release 1.1
adds
the ``ERROR_CAPTURE`` register as a functional ECO on the release 1.0
database; its ``make signoff`` has not run at one commit, and its ECO level
``mou_error_capture`` has not passed sign-off.
