.. ---------------------------------------------------------------------------
.. s11_release_1_3.rst    Release 1.3: clean sign-off and release runs
.. ---------------------------------------------------------------------------

=================================================
S11 to S14: release 1.3, sign-off and release runs
=================================================

Release 1.3 is commit 149ddac. It holds the layouts and flow of run S9
with three changes: the change's timing models are written with the inputs
of a gate timed one by one (run K1), its picture is drawn anew, and the
bench's collision run judges the flag at every access, with a third planted
RTL fault. No file that the layouts of the five levels are built from
changed. The Makefile and flow/views.tcl changed for the views, and the
views of the earlier levels rebuilt byte-equal (their rebuilt checks).

The clean run S11 was made at 4e9f27b. The release runs of the base then
failed twice on the configuration of its two release faults (S12 and S13),
and the two commits after 4e9f27b change only those two fault entries in
signoff/gbr_165_spare.toml (their commands and one expected message). A
run that is not a release run does not use them, so S11 stands for 149ddac
as well. It was not repeated at 149ddac for want of time in the session.

S11: clean sign-off
===================

Run S11 was ``make signoff`` on a fresh checkout of 4e9f27b, with an empty
build folder, on 15 cores. It rebuilt all five levels to GDS and views, and
ran the whole sign-off, the own checks and the hand-off set of each. It
took 137 minutes, left 20 GB in the build folder, used at most 13.6 GB of
the machine's memory, and the make target ended with exit 0. A rehearsal of
the continuous integration (``.ci/run`` with an empty HOME, its flow steps
on cores 12 to 14) ran beside it for its first eight minutes and passed in
482 s.

================  ===========================  ==========================================
Level             Sign-off                     Own checks
================  ===========================  ==========================================
``gbr``           SIGNOFF PASS, 32 passed      all passed
``gbr_dose_max``  SIGNOFF PASS, 33 passed      all passed, floorplan check included
``gbr_165``       SIGNOFF PASS, 33 passed      all passed, pin script unchanged
``gbr_165_spare`` SIGNOFF PASS, 31 passed      all passed, spare check included
``gbr_165_metal`` SIGNOFF PASS, 33 passed      all passed, view timing (1,536 figures)
                                               and spare check included
================  ===========================  ==========================================

Each level's count includes its lock and record checks. At
``gbr_165_spare`` the rebuilt and faults checks have nothing to judge
outside a release run, and no level has a hardened block for the levels
check. The final equivalence proof (eqcheck, exit 0) passed at all five
levels, and every view timing check passed all 1,536 figures.

Checksums
=========

The 165 MHz grade and both levels of release 1.3 rebuilt equal to runs S9,
B3 and C3: final DEFs 1091bab7 (grade), 2fb1082a (base) and a6815ae8
(change), and the views of the grade equal its manifest (GDS 417492bd).
The change's views are listed below (sha256, first 16 digits). GDS, LEF,
netlist, parasitics and constraints equal run C3's, and the four timing
models are those of run K1, equal to the copies in views/gbr_165_metal/.

====================  ================  ==========================
View                  S11               Against
====================  ================  ==========================
gbr.gds               2710e29b08f1fc54  C3, equal
gbr.lef               e3bb83b9d6b82060  C3 and committed, equal
gbr_slow.lib          dc5b5c24fa26bfdd  committed (K1), equal
gbr_fast.lib          5ebe229ed7f5830d  committed (K1), equal
gbr_shift_slow.lib    1643f22d8a0f3530  committed (K1), equal
gbr_shift_fast.lib    5e58e7aa55a68a2c  committed (K1), equal
gbr.v                 65751b4a60fb1d2f  C3, equal
gbr_slow.spef         50cb727ee3ad4384  C3, equal
gbr_fast.spef         5e0c9025a3533073  C3, equal
gbr_func.sdc          797cf8190fe21e3f  C3, equal
gbr_shift.sdc         aa66069f121b0a6c  C3, equal
====================  ================  ==========================

Release 1.0's detailed route came out as route B of run D2
(``5_route.odb`` b844db06), not the released route A (9f88d1fb), as in
run S4 and on the other machine of run D2. The route (03:22:01 to
03:22:10) ran in the first minutes of the integration rehearsal, whose
sign-off bench runs were not pinned, so its cores were not all free, the
condition in which run D2 saw route B come up. The final DEFs of releases 1.0
and 1.1 are therefore e732bdc5 and 4eea5544, their GDS f4fbcf77 and
b3f7168d, and their SPEF differ from the manifests, while their netlists,
LEFs, timing models and constraints equal the released ones (their rebuilt
checks passed) and both levels passed the whole sign-off. The GDS and SPEF
of releases 1.0 and 1.1 that go to the chip stay those of their manifests
(integration notes, section 13).

S12 and S13: release runs
=========================

On S11's build, ``signoff run signoff/NAME.toml --release`` ran for each
level, three at a time, each on five cores of its own (``-j 5``). In run
S12, at 4e9f27b, four levels passed and the base failed:

.. code-block:: text

   SIGNOFF PASS gbr: 32 passed; not applicable: frozen, levels
   SIGNOFF PASS gbr_dose_max: 33 passed; not applicable: levels
   SIGNOFF PASS gbr_165: 33 passed; not applicable: levels
   SIGNOFF PASS gbr_165_metal: 33 passed; not applicable: levels
   ERROR faults       0 of 2 items passed, 1 s
           error spare_moved: the command fails without the fault: make: *** [Makefile:860: spare-check] Error 1
   SIGNOFF FAIL gbr_165_spare (not signed off): 31 passed; failed: faults; not applicable: rebuilt, levels

The faults check first runs a fault's command on a clean copy, where it
must pass. The base's two commands named the fault's own DEF, which only
the fault's build writes, so the clean run found no DEF. They had been seen
to fail on the faulty DEF by hand, but never run without it. In 9ac9bb6
each command reads the fault's DEF if there is one and the final DEF
otherwise, as the release levels' commands do. By hand, the spare check
then passed on the final DEF and failed on each faulty one (the moved
``spare_00_nand2_0`` and its input on ``rst_n``).

Run S13 ran the release runs again on S11's build, with the checkout
brought to 9ac9bb6. ``gbr_dose_max`` passed again (3 of 3 faults), and the
base failed once more:

.. code-block:: text

   ERROR faults       1 of 2 items passed, 13 s
           error spare_input_untied: the command prints 'tied inputs' without the fault too
   SIGNOFF FAIL gbr_165_spare (not signed off): 31 passed; failed: faults; not applicable: rebuilt, levels

The fault's expected message was the name of a row of the spare check's
table, which every run prints. In 149ddac it is the faulty input itself
(``spare_00_nand2_0 A: on rst_n``), which the check prints only when that
input is off its tie cell; by hand the clean run did not print it and the
faulty run did. The runs of S13 that had not ended were stopped, and run
S14 ran all five release runs again at 149ddac.

Run S14 took 26 minutes, and every level gave **SIGNOFF PASS** with every
planted fault caught. The counts include the lock, record, rebuilt (where
it applies) and faults checks.

================  ===========================  ==================================================
Level             Release run                  Faults caught
================  ===========================  ==================================================
``gbr``           SIGNOFF PASS, 32 passed      7 of 7: reset removed and broken scan link (own
                                               four-state and scan shift checks), pin on the
                                               wrong edge (floorplan check), clock chain
                                               (insertion delay), single-stage request
                                               (crossings), stop ignored (bench), dose register
                                               ahead (slack)
``gbr_dose_max``  SIGNOFF PASS, 33 passed      3 of 3: flop out of its chain (floorplan check),
                                               clamp ahead of rounding and ceiling ignored
                                               (bench)
``gbr_165``       SIGNOFF PASS, 33 passed      2 of 2: pin moved (floorplan check), bench at
                                               the old period (bench's clock)
``gbr_165_spare`` SIGNOFF PASS, 32 passed      2 of 2: spare moved and spare input untied
                                               (spare check)
``gbr_165_metal`` SIGNOFF PASS, 33 passed      5 of 5: new cell for a used spare and wire moved
                                               on Metal5 (frozen), DONE and flag late and clear
                                               over an event (collision run), flag at the
                                               ceiling (bench run ``warp``)
================  ===========================  ==================================================

Lines of the S14 summaries:

.. code-block:: text

   SIGNOFF PASS gbr: 32 passed; not applicable: frozen, levels
   SIGNOFF PASS gbr_dose_max: 33 passed; not applicable: levels
   SIGNOFF PASS gbr_165: 33 passed; not applicable: levels
   SIGNOFF PASS gbr_165_spare: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS gbr_165_metal: 33 passed; not applicable: levels

The release runs wrote their reports into the sign-off folders of S11,
which they empty first, so S11's own reports of the five levels remain only
as the copies in each level's hand-off set (signoff_report.json beside the
views).

Not done
========

The clean run was not repeated at 149ddac, as said above. For releases 1.0
and 1.1, the LEF and models were compared with the release by their
rebuilt checks, and the netlist and constraints by this build's manifests
against those of run S9, where they are equal; their GDS and SPEF differ,
as said above.
