.. ---------------------------------------------------------------------------
.. s8_release_1_2_rebuild.rst    Clean rebuild of release 1.2 on a new machine
.. ---------------------------------------------------------------------------

===========================================
S8: clean rebuild of release 1.2 (f3bff8a)
===========================================

Run S8 was ``make signoff`` on a fresh checkout of commit f3bff8a, the
records of release 1.2, on a new machine of the same kind (15 cores), with
an empty build folder, before any file of release 1.3 existed. It took 92
minutes. The first attempt stopped at once in ``make prerequisites``, which
found pytest missing on the new machine, and ran again after it was
installed.

Every level's sign-off passed all its checks but ``lock``: the lock now also
holds the limits of the two levels of release 1.3, which that commit lacks.
Every own check passed on the three layouts, and ``make grade-pins`` found
the pin script unchanged.

================  ============================================
Level             Sign-off
================  ============================================
``gbr``           31 passed, lock failed (two files missing)
``gbr_dose_max``  32 passed, lock failed (two files missing)
``gbr_165``       32 passed, lock failed (two files missing)
================  ============================================

All released files rebuilt equal to the release by checksum, the detailed
route of release 1.0 included (``5_route.odb`` 9f88d1fb), and so did every
view of the three manifests.

====================================  ==================
File (build/)                         sha256 (start)
====================================  ==================
flow/synth/gbr.v                      29a4bc0dbeaec499
flow/results/5_1_grt.odb              bd830afd44f9d6aa
flow/results/5_route.odb              9f88d1fb57a7c453
flow/eco/results/6_final.def          f072767e58336147
dose_max/eco/results/6_final.def      3f74aa5b311986ff
gbr_165/flow/eco/results/6_final.def  1091bab7a6d44ed3
views/gbr.gds                         890f8d0ce58d48b8
dose_max/views/gbr.gds                330d869b60d4002a
gbr_165/views/gbr.gds                 417492bda95a9fb2
====================================  ==================

Another clean build of the same commit on another machine gave release 1.0
a different detailed route (``5_route.odb`` b844db06), and with it other
final DEFs, GDS and SPEF for releases 1.0 and 1.1. Run D2 explains it.
