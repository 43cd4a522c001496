.. ---------------------------------------------------------------------------
.. s15_release_1_4.rst    Release 1.4: final draw, sign-off, release runs
.. ---------------------------------------------------------------------------

=====================================================
W3, S15 and S16: release 1.4, final draw and sign-off
=====================================================

Release 1.4 is commit 9da2d89. It holds the RTL, design patches, layouts
and flow of release 1.3, and the bench of run W2 (commit 3539c43), whose
two patches for the dose ceiling and the flag are rebased on it. The
commits between 3539c43 and 9da2d89 change only documents, records and the
list of own proofs, apart from the rebase. Three runs were made at 9da2d89:
W3, the final draw of the mutants check; S15, a clean ``make signoff``; and
S16, the release runs of all five levels.

Bench patches
=============

The dose ceiling's bench patch (eco/dose_max_2_bench.patch) and the flag's
(eco/clamped/2_bench.patch) had been written against release 1.3's bench.
They still applied to the final bench, with offsets of up to 217 lines and
one hunk at fuzz 1. Each was made again as the difference between the
patched files of the old patch applied to the final bench and the same
files before it, so that both apply with no offset and no fuzz. The
patched copies of both levels were compared file by file with those of the
old patches and are equal, so the rebase changes no patched file.

The run list of every level was compared with that of release 1.3's
commit 149ddac: the plusargs of design.json and of the four level files in
designs/ are equal, and every test that they name is a case of the patched
bench that the level runs (9 runs at ``gbr``, 10 at ``gbr_dose_max``,
``gbr_165`` and ``gbr_165_spare``, and 12 at ``gbr_165_metal``).

W3: final draw
==============

At 9da2d89 the mutants check drew the default draw (no ``--seed``) and seeds
1 to 12 at the four levels that carry a bench, 52 draws, each with
``signoff run signoff/LEVEL.toml --only mutants [--seed N] --out
build/draws/final/LEVEL_sN`` in a checkout of its own. Two queues ran them
side by side on cores 0 to 3 (``-j 4``) and 12 to 14 (``-j 3``) while run
S15 used cores 4 to 11. A draw took 107 s to 297 s. Every draw passed its
level. The survivors per draw were these (``d`` is the default draw).

=======  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  =====
Variant  d    1    2    3    4    5    6    7    8    9    10   11   12   Total
=======  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  =====
A        0    1    3    7    2    0    2    1    4    1    5    1    2    29
B        0    1    3    7    2    0    2    1    4    1    5    1    2    29
B*       0    1    3    7    2    0    2    1    4    1    5    1    2    29
C        0    1    5    7    2    0    2    1    4    1    5    0    2    30
=======  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  =====

The same seeds before the bench's answers gave the figures below: seeds 2 to
8 at 40c6a95 (record W1, the working draws) and seeds 9 to 12 at 9156755
(record W2, the held-out draws). Seed 1 has no figure from before the first
answers, and the default draw left no survivor in any run.

=======  ===============  ===============  ===============  ===============
Variant  Seeds 2-8, W1    Seeds 2-8, W3    Seeds 9-12, W2   Seeds 9-12, W3
=======  ===============  ===============  ===============  ===============
A        33               19               17               9
B        34               19               15               9
B*       35               19               15               9
C        36               21               15               8
=======  ===============  ===============  ===============  ===============

The 117 survivors are 29 distinct mutants, each one of the survivors of
records W1 and W2 by file and change. None of them is a survivor that a
test had answered, and no survivor is new, so no check had to be mended and
no seed was drawn again. Seed 11's number 16 at variant C (survivor 53) was
judged equivalent by the command's own proof in this draw, and so is not
counted, while at 3539c43 the same proof had left it undecided.

Distinct survivors
------------------

The table gives each distinct survivor by its number in records W1 and W2,
the draws that left it (seed and number, the same at every variant unless
stated), and its state.

.. list-table::
   :header-rows: 1
   :widths: 8 24 14 54

   * - No.
     - Draws
     - State
     - Reason
   * - 9, 10
     - 7 #5 (A), #6 (B, B*, C); 8 #14
     - proof
     - own proof passes at A, B and C, with the unread count bits free
   * - 13
     - 3 #7
     - proof at A and C, listed at B
     - at A the script proves it; at C only a second engine run by hand
       (record W2); at B both are undecided
   * - 14
     - 3 #6
     - proof
     - own proof with the interface's reset length passes at A, B and C
   * - 47, 52, 53, 56
     - 10 #13, 10 #103, 11 #16, 12 #96 (A), #97 (B, B*, C)
     - proof
     - own proof passes at A, B and C; 53 was also judged equivalent by
       the command at C
   * - 2, 19, 33, 36, 40
     - 2 #6, 8 #90, 3 #100 (A), #101 (B, B*, C), 2 #12 and 10 #7, 1 #108
     - listed
     - lost resets: the flop clears on the first ``clk`` edge of a reset,
       and before it reaches only clock-gate enables and flops held in
       reset; own proof undecided
   * - 32
     - 6 #30 (A, B, B*), #31 (C), 6 #96
     - listed
     - ``running`` kept through a reset opens only the generator's clock
       gate; own proof undecided
   * - 1, 3, 4
     - 8 #6, 3 #92, 2 #100
     - listed
     - read registers of the band store load on every advancing edge, with
       data of invalid entries that the lanes never accumulate; own proof,
       two runs of the equivalence checker and ``pdr`` undecided
   * - 5
     - 4 #98
     - listed
     - an extra write of the odd count memory, which the group's own write
       replaces before it is read; the proof compares the memories' pins
   * - 16, 17, 18, 57
     - 3 #20, 2 #27 (C), 2 #15 (C), 12 #98 (A), #99 (B, B*, C)
     - listed
     - flags that only feed a lane's clock gate or are constant for lane 0,
       and the zero flag of a pass without rows; own proof undecided
   * - 26, 27, 29, 31
     - 3 #31, 8 #2, 3 #94, 4 #103
     - listed
     - reads that the advance holds back, and a weight of a pass without
       rows that a height of 0 multiplies; own proof undecided
   * - 43
     - 9 #98
     - listed
     - bit 15 of ``rows_written`` needs a strip of more than 524,000 cycles;
       own proof undecided
   * - 48
     - 10 #16
     - listed
     - bit 9 of ``lines_done`` needs 512 lines, at least 104,858 cycles, and
       no register that the host writes sets it
   * - 49
     - 10 #23
     - listed
     - a footprint width of 0 is refused at the start and while ``BUSY``;
       own proof with the interface's reset length undecided

Eight distinct survivors are answered by the own proof and 21 stay listed,
17 and 18 at variant C alone, where the command's proof is undecided.
Survivor 13 is proved at A and, by a second engine run by hand, at C, and
stays listed at B and B*.

Own proofs at this draw
-----------------------

Record W2 ran the own proof on the draws of variants A and C. Since the RTL
is unchanged, the final draw holds the same mutants at the same numbers,
and those proofs stand. Variant B, whose mutated design is also B*'s (the
two draws' mutated.v files are equal at every seed), had not been proved.
scripts/mutant_proof.py was therefore run by hand on the final draws of
``gbr_dose_max``, with the options of tests/mutant_proofs.txt and a budget
of 1,800 s, and once more on survivor 14 at C, which record W2 had left
undecided after 900 s.

=========  =======  ====  ======  =======  =========================================
Survivor   Variant  Seed  Number  Options  Verdict
=========  =======  ====  ======  =======  =========================================
9          B        7     6       counts   proved, 67 s
10         B        8     14      counts   proved, 68 s
13         B        3     7       counts   undecided, no difference in 80 steps;
                                           the second engine by hand
                                           (``&scorr -F 2`` ahead of ``dprove``)
                                           undecided after 374 s
14         B        3     6       reset    proved, 160 s
14         C        3     6       reset    proved, 1,041 s
47         B        10    13      counts   proved, 56 s
52         B        10    103     --       proved, 64 s
53         B        11    16      --       proved, 55 s
56         B        12    97      --       proved, 60 s
13         C        3     7       counts   undecided, no difference in 80 steps
=========  =======  ====  ======  =======  =========================================

These runs are not in tests/mutant_proofs.txt, which lists the proofs of
variants A and C that ``make mutant-proofs`` repeats; the list was left as
it is at the release commit.

S15: clean sign-off
===================

Run S15 was ``make signoff`` on a fresh checkout of 9da2d89, with an empty
build folder, on 15 cores (the flow and sign-off on cores 4 to 11, as the
Makefile pins them, with the draws of W3, the proofs above and a rehearsal
of the continuous integration on the other seven). It rebuilt all five
levels to GDS and views, and ran the whole sign-off, the own checks and the
hand-off set of each. It took 140 minutes (8,383 s), left 21 GB in the
build folder, and the make target ended with exit 0. The machine's memory
in use peaked at 16.1 GB, the draws included.

==================  ===========================  ===========================================
Level               Sign-off                     Own checks
==================  ===========================  ===========================================
``gbr``             SIGNOFF PASS, 32 passed      all passed
``gbr_dose_max``    SIGNOFF PASS, 33 passed      all passed, floorplan check included
``gbr_165``         SIGNOFF PASS, 33 passed      all passed, pin script unchanged
``gbr_165_spare``   SIGNOFF PASS, 31 passed      all passed, spare check included
``gbr_165_metal``   SIGNOFF PASS, 33 passed      all passed, view timing (1,536 figures)
                                                 and spare check included
==================  ===========================  ===========================================

The counts include each level's lock and record checks. At
``gbr_165_spare`` the rebuilt and faults checks have nothing to judge
outside a release run, and no level has a hardened block for the levels
check. Every figure of the record check lay within 2% of runs/signoff.csv
(21 of 21 at each level), and the workload's windows, throughput and skid
of every level are the same as in release 1.3, so the bench's growth moved
none of them. The final equivalence proof (eqcheck, exit 0) passed at all
five levels, and every view timing check passed all 1,536 figures.

The bench ran on the netlists too. The gatesim check passed every run of
each level on its synthesized and its final netlist (18 runs at ``gbr``,
20 at ``gbr_dose_max``, ``gbr_165`` and ``gbr_165_spare``, and 24 at
``gbr_165_metal``), each from four start states. The default draw of the
mutants check caught 30 of 30 mutants and 20 of 20 in control logic at every
level, with three more proved equivalent by the command. Coverage was
99.72% of lines and 99.2% of branches at every level. The simulation of all
runs of a level on the RTL took the times below, against the command's
bar of 40 s.

=================  =======================
Level              Simulation of all runs
=================  =======================
``gbr``            1.23 s
``gbr_dose_max``   1.23 s
``gbr_165``        1.11 s
``gbr_165_spare``  1.11 s
``gbr_165_metal``  1.53 s
=================  =======================

A rehearsal of the continuous integration (``.ci/run`` in a fresh clone of
9da2d89 with an empty ``HOME``, on seven cores beside S15) passed in 609 s.

Checksums
=========

The views of every level rebuilt equal to those of run S11, file for file,
so release 1.4's views are release 1.3's (sha256, first 8 digits below).

==================  ==========  ==========  ================================
Level               Final DEF   GDS         Against
==================  ==========  ==========  ================================
``gbr_165``         1091bab7    417492bd    release 1.2's manifest, every
                                            view equal
``gbr_165_spare``   2fb1082a    16b5d813    run S11, equal
``gbr_165_metal``   a6815ae8    2710e29b    release 1.3's manifest, every
                                            view equal
``gbr``             e732bdc5    f4fbcf77    run S11 (route B), equal
``gbr_dose_max``    4eea5544    b3f7168d    run S11 (route B), equal
==================  ==========  ==========  ================================

Release 1.3's views in S15 are gbr.gds 2710e29b08f1fc54, gbr.lef
e3bb83b9d6b82060, gbr_slow.lib dc5b5c24fa26bfdd, gbr_fast.lib
5ebe229ed7f5830d, gbr_shift_slow.lib 1643f22d8a0f3530, gbr_shift_fast.lib
5e58e7aa55a68a2c, gbr.v 65751b4a60fb1d2f, gbr_slow.spef 50cb727ee3ad4384,
gbr_fast.spef 5e0c9025a3533073, gbr_func.sdc 797cf8190fe21e3f and
gbr_shift.sdc aa66069f121b0a6c, the figures of its manifest. Release 1.2's
GDS, LEF, models, netlist, parasitics and constraints equal its manifest
too (GDS 417492bd, LEF 59222260, netlist 5af416d1).

Release 1.0's detailed route came out as route B of run D2 again
(``5_route.odb`` b844db06), as in run S11, so the final DEFs, GDS and SPEF
of releases 1.0 and 1.1 are those of S11 and differ from their manifests,
while their netlists, LEFs, timing models and constraints equal the
released ones (the rebuilt checks passed). As the integration notes say in
section 13, the GDS and SPEF that go to the chip for them stay those of
their manifests.

S16: release runs
=================

On S15's build, at 9da2d89, ``signoff run signoff/NAME.toml --release``
ran for each level with ``--out build/release/NAME``, so that S15's own
reports stay in build/signoff/. Three ran at a time, each on five cores of
its own (``-j 5``). The five took 29 minutes, and every level gave
**SIGNOFF PASS** with every planted fault caught. The counts include the
lock, record, rebuilt (where it applies) and faults checks. Each release
run made the default draw of the mutants check once more and caught 30 of
30 and 20 of 20 at every level.

==================  ===========================  ==================================================
Level               Release run                  Faults caught
==================  ===========================  ==================================================
``gbr``             SIGNOFF PASS, 32 passed      7 of 7: reset removed (four-state check), broken
                                                 scan link (scan shift), pin on the wrong edge
                                                 (floorplan check), clock chain (insertion
                                                 delay), single-stage request (crossings), stop
                                                 ignored (bench run ``stop``), dose register
                                                 ahead (slack)
``gbr_dose_max``    SIGNOFF PASS, 33 passed      3 of 3: flop out of its chain (floorplan check),
                                                 ceiling ignored (bench run ``workload``), clamp
                                                 ahead of rounding (bench run ``stop``)
``gbr_165``         SIGNOFF PASS, 33 passed      2 of 2: pin moved (floorplan check), bench at
                                                 the old period (bench's clock check)
``gbr_165_spare``   SIGNOFF PASS, 32 passed      2 of 2: spare moved and spare input untied
                                                 (spare check)
``gbr_165_metal``   SIGNOFF PASS, 33 passed      5 of 5: wire moved on Metal5 and new cell for a
                                                 used spare (frozen), clear over an event and
                                                 DONE and flag late (bench run ``clash``), flag
                                                 at the ceiling (bench run ``warp``)
==================  ===========================  ==================================================

Lines of the S16 summaries:

.. code-block:: text

   SIGNOFF PASS gbr: 32 passed; not applicable: frozen, levels
   SIGNOFF PASS gbr_dose_max: 33 passed; not applicable: levels
   SIGNOFF PASS gbr_165: 33 passed; not applicable: levels
   SIGNOFF PASS gbr_165_spare: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS gbr_165_metal: 33 passed; not applicable: levels

The faults check copies the project for each fault, and noted at every
level that copies of a project over 3 GB leave out built files over 1 MB
(394 to 396 of them), which no fault's command needed.

Not done
========

* Survivor 13 is not proved at variants B and B* and stays listed there.
  The 21 listed survivors above have no answer beyond their attempts.
* The own proofs of variant B in this record were run by hand with the
  project's script and are not in the list of ``make mutant-proofs``,
  which was not run again at 9da2d89. The proofs of variants A and C in
  that list were made on the draws of records W1 and W2, which hold the same
  mutants at the same numbers, and were not repeated on the final draw.
* The sink's messages still number the doses of a beat six to a beat,
  where a beat holds five (record W2).
* Releases 1.0 and 1.1 rebuilt to the second of their two routes, as in
  run S11, so their GDS and SPEF differ from their manifests (integration
  notes, section 13).
