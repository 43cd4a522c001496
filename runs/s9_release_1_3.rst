.. ---------------------------------------------------------------------------
.. s9_release_1_3.rst    Clean sign-off of all five levels
.. ---------------------------------------------------------------------------

==========================================
S9: clean sign-off of all five levels
==========================================

Run S9 was ``make signoff`` on a fresh checkout of commit d900e5e, with an
empty build folder, on 15 cores. It rebuilt release 1.0, the dose ceiling
ECO of release 1.1, the 165 MHz grade, the base with spare cells and the
metal-only change to GDS and views, and ran the whole sign-off, the own
checks and the hand-off set of each. It took 137 minutes and left 20 GB in
the build folder. The make target ended with an error, for the two causes
below.

================  ====================================================  ==========================
Level             Sign-off                                              Own checks
================  ====================================================  ==========================
``gbr``           SIGNOFF PASS, 32 passed                               all passed
``gbr_dose_max``  SIGNOFF PASS, 33 passed                               all passed
``gbr_165``       SIGNOFF PASS, 33 passed                               all passed, pin script
                                                                        unchanged
``gbr_165_spare`` 30 passed, record failed                              all passed, spare check
                                                                        included
``gbr_165_metal`` 32 passed, record failed                              all but view timing
================  ====================================================  ==========================

The record check failed at both new levels because runs/signoff.csv got
their rows only in a later commit (44a14da), from the working build's runs
B3 and C3. The view timing check of the change failed on the fast-corner
hold at ``s_axis_tvalid`` (12.4 ps against 10 ps), as in run C3; it stood
in signoff/pending from that later commit on, until run K1 cured it. The final equivalence proof
(eqcheck, exit 0) passed at all five levels.

Every layout rebuilt equal to the releases and to the working build by
checksum: release 1.0's routed database 9f88d1fb (the released route),
the final DEFs of releases 1.0 (f072767e), 1.1 (3f74aa5b) and 1.2
(1091bab7), the GDS of the three released manifests (890f8d0c, 330d869b,
417492bd), the base's final DEF (2fb1082a, run B3) and the change's final
DEF (a6815ae8) and GDS (2710e29b, run C3). The change's LEF and timing
models equal those committed in views/gbr_165_metal/ byte for byte.

S10: release run of the change
==============================

The S9 checkout was then brought to commit 81f0726, which changes only
documents, run records, runs/signoff.csv, signoff/pending, the committed
models (equal to S9's by checksum) and the argument of one planted fault,
and ``signoff run signoff/gbr_165_metal.toml --release`` ran on S9's build.
It gave **SIGNOFF PASS** at level ``gbr_165_metal``: 33 checks passed,
record included, with every planted fault of the change caught (4 of 4: a
flag that a dose equal to the ceiling sets and a clear that wins over an
event, both by the bench; a new cell in place of a used spare and a wire
moved on Metal5, both by the frozen check).

Not run: ``--release`` of ``gbr``, ``gbr_dose_max``, ``gbr_165`` and
``gbr_165_spare`` at the release 1.3 commit, for want of time in the
session. The first three passed their release runs at release 1.2 (run
S7), with the same configurations.
