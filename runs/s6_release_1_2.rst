.. ---------------------------------------------------------------------------
.. s6_release_1_2.rst    Clean sign-off and release runs of release 1.2
.. ---------------------------------------------------------------------------

==============================================
S6 and S7: sign-off and release of release 1.2
==============================================

Run S6 was ``make signoff`` on a fresh checkout of commit f2e245a, with an
empty build folder. It rebuilt release 1.0, the dose ceiling ECO of release
1.1 and the 165 MHz grade to GDS and views, and ran the whole sign-off, the
own checks and the hand-off set of each level. It took 71 minutes and ended
without an error. Run S7 then ran ``signoff run ... --release`` on S6's
build for each of the three configurations.

Verdicts
========

The verdicts of both runs at each level are given below.

================  ========================================  ==========================================
Level             S6, ``make signoff``                      S7, ``--release``
================  ========================================  ==========================================
``gbr``           SIGNOFF PASS, 32 passed                   SIGNOFF PASS, 32 passed, faults 7 of 7
``gbr_dose_max``  SIGNOFF PASS, 33 passed                   SIGNOFF PASS, 33 passed, faults 3 of 3
``gbr_165``       SIGNOFF PASS, 33 passed                   SIGNOFF PASS, 33 passed, faults 2 of 2
================  ========================================  ==========================================

Every own check passed on each layout: scan shift, four-state, insertion
delay, idle power, IR from bumps, final equivalence (eqcheck, exit 0),
view timing (1,536 figures, both modes and corners) and the floorplan
check. ``make grade-pins`` wrote the pin script again from the rebuilt
release 1.1 DEF and found no difference.

Released layouts unchanged
==========================

The tools' synthesis script and make include and the Makefile changed for
the grade, so the rebuilt release files were compared with those of run
S5 (commit 084c8ab) by checksum. Every one is equal.

====================================  ==================
File (build/)                         sha256 (start)
====================================  ==================
flow/synth/gbr.v                      29a4bc0dbeaec499
flow/results/3_place.odb              850a954590cf0c40
flow/results/4_cts.odb                4662be688d18c7b9
flow/results/5_1_grt.odb              bd830afd44f9d6aa
flow/results/5_route.odb              9f88d1fb57a7c453
flow/eco/results/6_final.v            5467ab048ae00b3d
flow/eco/results/6_final.def          f072767e58336147
dose_max/synth/gbr.v                  51343962765f5963
dose_max/eco/results/6_final.v        865d57d74d0b4990
dose_max/eco/results/6_final.def      3f74aa5b311986ff
====================================  ==================

The views of release 1.0 (gbr.gds 890f8d0c...) and release 1.1 (gbr.gds
330d869b...) equal their earlier manifests file by file.

The 165 MHz grade
=================

The grade's layout is that of run G1b byte for byte (final DEF 1091bab7...,
GDS 417492bd...), so its figures are those of the G1b record. Its
hand-off manifest (build/gbr_165/views/MANIFEST.txt) lists the views below.

==================  ==================================================================
View                sha256
==================  ==================================================================
gbr.gds             417492bda95a9fb2c28a7d6c7bb7ecf78c36736a894d868dac47227ae5a267f0
gbr.lef             592222601a2482f2ba7a74771792c74f56b2b0f7be77c73baef655cf21826b60
gbr_slow.lib        ce237f58894eef88d07225dbc735447e00d528f924560887cbd47f099081e327
gbr_fast.lib        3d39b7fc6d8d91e3135ab5b4afda2a1f79a30e0fd4bf56c7eec6e5f4f534a570
gbr_shift_slow.lib  078e6d8bb02cb12be831469df4b9e374c6e16c1de8902a2061cebefec922ebc7
gbr_shift_fast.lib  b569f00062bb4458efc04a9f5f2466fc90f4b5dfcad0204bd96c3ed2fdbaccfb
gbr.v               5af416d1aa5bd279c06e539f9cfa0b4f2ede758141f64a2acbcf67c809038241
gbr_slow.spef       78d41dc0094c4751a5dcc3f0193cf5c598b7a57cf141ad4739e0a8feb036e7c8
gbr_fast.spef       6080de03184430892b423f90165accb0b4e0cf4f6fb613e71c2e48d5d6196d13
gbr_func.sdc        5916c42891f1aef60111fdf56a00f939dc15bcca0297816ce65095e8ae7752b8
gbr_shift.sdc       80ca0cbd50d41274b287c954a994d9112921ad3c445d1bf5bb219facd7e3b8fa
==================  ==================================================================

Lines of the S6 summaries:

.. code-block:: text

   SIGNOFF PASS gbr: 32 passed; not applicable: frozen, levels
   SIGNOFF PASS gbr_dose_max: 33 passed; not applicable: levels
   SIGNOFF PASS gbr_165: 33 passed; not applicable: levels
   INSERTION DELAY PASS: 2.511 ns at most, 0.358 ns at least, mean 2.342 ns over 4469 registers, limit 2.7 ns, 6_final.def
   IDLE POWER PASS: idle 4.056 mW is 6.9% of full load 58.648 mW, limit 15%, 6_final.v
   VIEW TIMING PASS: 1536 figures in 2 modes at 2 corners within 10 ps of sign-off, with each input's wire delay

Lines of the S7 release runs:

.. code-block:: text

   PASS  faults       2 of 2 items passed, 76 s
   SIGNOFF PASS gbr_165: 33 passed; not applicable: levels
   PASS  faults       7 of 7 items passed, 615 s
   SIGNOFF PASS gbr: 32 passed; not applicable: frozen, levels
   PASS  faults       3 of 3 items passed, 107 s
   SIGNOFF PASS gbr_dose_max: 33 passed; not applicable: levels

The grade's two faults were caught by the bench (``bench:clock/clk``: the
runs applied 7.27 ns where the level signs off 6.06 ns) and by the
floorplan check's pin places (``s_axis_tdata[0] moved``).
