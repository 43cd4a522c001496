.. ---------------------------------------------------------------------------
.. w2_mutant_answers.rst    Answers to the surviving mutants, held-out draws
.. ---------------------------------------------------------------------------

=====================================================
W2: surviving mutants answered, and held-out draws
=====================================================

Record W1 left 31 surviving mutants of the working draws (seeds 1 to 8)
open. Run W2 brought each of them to one of three states: answered by a
test, answered by the project's own proof, or listed with the attempts
made. It then drew seeds 9 to 12 once at the four levels with a bench, at
commit 9156755, before any change was made for them, and brought their
survivors to the same states. The design, the draws and the bars did not
change, and no run list changed: every new test is a phase of an existing
run or a new case of the case generator.

Survivors 1 to 36 keep their numbers from record W1. The four survivors
that seed 1 left take 37 to 40, and the held-out survivors 41 to 57.

Tests
=====

Each new check was seen failing with its mutant on (``+signoff_mutant`` on
the draw's mutated design) at 7.27 ns and 6.06 ns, and every run passes
with no mutant at both periods on variants A, B and C, at commit
3539c43. The failing lines below are variant A's at 7.27 ns unless a
variant is named.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - No.
     - Run and check
     - Failing line with the mutant on
   * - 11
     - ``lines``: rows sent after a start, with room in the band buffer,
       are taken at one beat a cycle
     - ``s_axis_tready low in 28 cycles while rows with room were written``
       (seed 5, number 100; the row latency check of ``edges`` also fails,
       with 16 cycles)
   * - 15
     - ``edges``: the first beat of a strip that waits for its only row
       leaves 14 cycles after the row (specification section 4.3)
     - ``STKY: first beat 13 cycles after its row, expected 14`` (seed 3,
       number 13)
   * - 21
     - ``reset_core``: ``rst_n`` falls in each of 20 cycles from a dose
       beat on, with the pipeline full
     - ``s_axis_tready or m_dose_valid high after rst_n fell at 98857.65 ns``
       (variant C at 6.06 ns, seed 2, number 10)
   * - 22
     - ``edges``: case STKY, whose products leave 0x8004 below the point
     - ``strip STKY beat 2 (doses 12 to 17) at 120144.02 ns: expected
       000101010000, seen 000100010000`` (seed 8, number 8)
   * - 23
     - ``edges``: case SAT8, whose rounded sum 0x8A0 saturates on bit 11
       alone
     - ``strip SAT8 beat 0 (doses 0 to 5) at 110424.03 ns: expected
       00ffffffffff, seen 00a0ffffffff`` (seed 6, number 4)
   * - 30
     - ``reset_core``: the same phase as 21
     - ``unexpected dose beat 000000000000 at 87076.14 ns`` (variant C at
       6.06 ns, seed 4, number 96)
   * - 34
     - every run: the first ``cfg_ack`` after a release of ``cfg_rst_n``
       rises at ``cfg_clk`` edge 9 or later (interface section 7)
     - ``first cfg_ack after cfg_rst_n at cfg_clk edge 8, expected 9 or
       later, at 8553.30 ns`` in ``reset_cfg`` (seed 2, number 7)
   * - 37
     - ``edges``: case MIDF, whose beat into line 2 takes its top edge from
       three ``DYDI`` steps that end on a sixteenth of a row
     - ``strip MIDF beat 409 (doses 2454 to 2459) at 102492.46 ns: expected
       00bf9f000000, seen 00bfab000000`` (seed 1, number 19)
   * - 38
     - ``lines``: case LEND, whose rows past the last line's low mark + 64
       must wait while the strip's last beat is held
     - ``LEND: 99 rows written with its last beat held, 120 at the end``
       (seed 1, number 94)
   * - 39
     - ``reset_core``: ``rst_n`` while ``cfg_req`` is held over ``cfg_ack``
       after a write
     - ``cfg_rdata or cfg_ack changed before cfg_req fell, address 0x0d at
       63783.30 ns`` (seed 1, number 105)
   * - 41
     - ``lines``: case DEEP, a single line on row 127 with 129 rows
       written and one row beyond ``SRC_ROWS``
     - ``DEEP: 204 dose beats missing after 20821 cycles`` (seed 9,
       number 7)
   * - 42
     - ``lines``: case DEEP
     - ``DEEP: 205 dose beats missing after 20821 cycles`` (seed 9,
       number 31)
   * - 44
     - ``reset_core``: case LONG with ``LINES`` at 4097, its first two lines
       checked before ``rst_n`` ends it
     - ``LONG of 4097 lines: 204 dose beats missing after 21641 cycles``
       (seed 9, number 100)
   * - 45
     - ``reset_core``: case LONG with ``LINES`` at 129
     - ``LONG of 129 lines: 204 dose beats missing after 21641 cycles``
       (seed 10, number 0)
   * - 50
     - ``refuse``: case RF26, refused by ``SPAN`` with ``DYDI`` at -0x400
     - ``RF26 refused: register 0x02 read 00000001, expected 00000064``
       (seed 10, number 26)
   * - 51
     - ``lines``: case DEEP
     - ``DEEP: PROGRESS 00820001, expected 1 lines and 128 to 129 rows``
       (seed 10, number 97)
   * - 54
     - ``regs``: a write to the unlisted address 0x0F while ``BUSY`` leaves
       ``WRITE_REFUSED`` clear
     - ``STATUS 00000101 during RGS1`` (seed 11, number 20; variant A only)
   * - 55
     - ``edges``: case SAT4, whose lane 4 saturates on bit 16 of the
       rounded sum alone
     - ``strip SAT4 beat 0 (doses 0 to 5) at 121467.16 ns: expected
       00ffffffffff, seen 00ffffffff40`` (seed 12, number 7; variant A
       only)

The sink numbers the doses of a beat six to a beat in its messages, while
a beat of this block holds five, so the dose numbers in these lines are
too high by a sixth. The beat numbers are right.

Own proofs
==========

A survivor that no test could show was given to the project's own proof
(scripts/mutant_proof.py, run by ``make mutant-proofs`` for every line of
tests/mutant_proofs.txt). It takes the draw's mutated design, which holds
all 50 mutants behind a select, and builds a miter of two copies, one with
no mutant on and one with the survivor on. The copies share every input and
are compared at every output in every step of the model's global clock, in
which ``clk`` and ``cfg_clk`` are free inputs, so every order of the two
clocks' edges is covered.

* Both copies start in reset: ``rst_n`` and ``cfg_rst_n`` are held low for
  the first 12 steps, and both are free inputs in every later step, so a
  lost reset is seen at a reset in mid-strip.
* With the option ``reset``, a reset that falls stays low for the
  interface's 120 ns, taken as 16 rising edges of ``clk`` and 6 of
  ``cfg_clk`` (interface section 7). Without it a reset may last one step.
* Registers that no reset sets power up at 0 in both copies.
* ``test_mode`` and ``scan_en`` are held at 0, as the sign-off configuration
  holds them.
* Each SRAM is cut at its pins. Both copies read the same data, and the
  miter requires both copies to drive the macro alike: the enable always,
  address, read and write enables while enabled, mask and masked data in a
  write. Equal pins give equal data, so the cut takes no behaviour away.
* With the option ``counts``, the bits of the count memories that no lane
  reads (bits 6 to 10 of each 11-bit count, and 44 to 47) are read data of
  their own in each copy, and their write data is not compared. A proof
  with this option therefore also shows that no lane reads those bits.
* The clock gate's latch holds, at a rising edge of ``clk``, the enable of
  the step before, and is modelled that way.

ABC's ``dprove`` proves the miter. Where it ends undecided, ``bmc3``
searches 80 steps for a difference. A survivor counts as answered only where
``dprove`` ends with the networks equivalent. The equivalence checker of the
flow was tried first on survivor 3 and did not serve (tools/README.rst,
section 3). The miter was seen to fail on two mutants that the bench
catches: a stream input mutant (``gbr``, seed 2, number 5) differs at step
23, and survivor 34 at step 36.

The proofs ran with a budget of 900 s each (600 s for survivor 43 and for
the variant C proofs of 9, 10 and 13), on the draws of record W1 and of the
held-out seeds. Their verdicts are these.

=========  =======  ====  ======  =======  ==========================================
Survivor   Variant  Seed  Number  Options  Verdict
=========  =======  ====  ======  =======  ==========================================
9          A, C     7     5, 6    counts   proved at both
10         A, C     8     14      counts   proved at both
13         A        3     7       counts   proved
13         C        3     7       counts   undecided (``dprove`` gave up after 117 s);
                                           proved by hand, see below
14         A        3     6       reset    proved; without the reset length, a
                                           difference at step 37
14         C        3     6       reset    undecided after 900 s
47         A, C     10    13      counts   proved at both
52         A, C     10    103     --       proved at both
53         A, C     11    16      --       proved at both
56         A, C     12    96, 97  --       proved at both
1, 2, 3,   A        --    --      --       undecided after 900 s or earlier, no
4, 5, 16,                                  difference in 80 steps
19, 26,
27, 29,
31, 32,
33, 36,
40, 49,
57
17, 18,    C        --    --      --       undecided after 900 s or earlier, no
49, 57                                     difference
43         A, C     9     98      --       undecided after 600 s, no difference
=========  =======  ====  ======  =======  ==========================================

Survivor 14 changes ``cfg_rdata`` only where ``cfg_rst_n`` is shorter than
the interface allows, which the proof's first run, with resets of any
length, found at step 37. Under the interface's reset rule it is proved.
Survivor 3 also had two runs of the equivalence checker of 16 and 17
minutes and one of ABC's ``pdr`` of 30 minutes, all undecided.

Survivor 13 at variant C was proved by a second ABC run on the same miter,
``&scorr -F 2`` ahead of ``dprove``, in 472 s. That run was made by hand
and mutant_proof.py does not take that step yet, so ``make mutant-proofs``
reports it undecided. Survivor 14 is proved at variant A only; the port's
RTL is the same in C, but the C proof did not end in its budget.

The same second run, with a budget of 600 s, was then made on each of the
25 miters left undecided. It proved none of them, so the survivors below
stay listed with three attempts where a test was tried, and two otherwise.

Listed survivors
================

The survivors below stay listed. Each was tried at least once, and the
lost resets and the read-gate mutants by two different attempts. Where a
reading says why no output can change, it was read from the RTL and the
mutated design, and it is not proved.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - No.
     - Attempts
     - Why neither caught it
   * - 2, 19, 33, 36 (and 46), 40
     - ``reset_core``'s phase that drops ``rst_n`` in each of 20 cycles from
       a dose beat on, which passes with each mutant on; the own proof
     - Each flop's input is held at its reset value in reset and its clock
       runs there, so it clears on the first ``clk`` edge of the reset. Before
       that edge it reaches only clock-gate enables and inputs of flops held
       in reset, so an extra gated edge loads datapath registers that are
       loaded again before use. The proof must relate registers that differ
       only while their stage is invalid, which ``dprove`` did not find in
       900 s.
   * - 32
     - the same phase; the own proof (both of its numbers)
     - ``running`` keeps its value through a reset and keeps only the
       generator's clock gate open, whose registers are either held in reset
       or reloaded from the configuration on every edge. Undecided, as above.
   * - 1, 3, 4
     - the own proof; for 3 also two runs of the equivalence checker and
       ABC's ``pdr`` for 30 minutes
     - The read registers load on every advancing edge instead of only with
       work in the read pipeline. Their extra loads hold data of invalid
       entries, which the lanes do not accumulate. The proof stays
       undecided for the same reason as above.
   * - 5
     - the own proof; the reading of the band store
     - During a write of an even group the odd count memory is also written,
       at the place of the group after it, which that group's own write
       overwrites before row n is read. The proof compares the memories'
       pins, so it cannot hold as set up, and its 80-step search ends before
       the first write.
   * - 16, 17, 18, 57
     - the own proof (17 and 18 at variant C, where alone they survive)
     - 16 changes the zero flag of a pass without rows, whose weight is 0.
       17 and 18 change lane 1's beat-end flags, which feed only lane 1's
       clock gate, and 57 lane 0's ``used`` flag, which is always 1 for
       lane 0. Undecided.
   * - 26, 27, 29, 31
     - the own proof
     - Reads that the advance holds back, and a weight loaded for a pass
       without rows, which a height of 0 multiplies (record W1). Undecided.
   * - 49
     - the own proof with the interface's reset length
     - A footprint width of 0 is refused at the start, and a write of the
       width while ``BUSY`` is refused too. Undecided.
   * - 43
     - the own proof; ``lines`` and ``reset_core`` with the new phases pass
       with the mutant on
     - Bit 15 of ``rows_written`` can only be set after 32,768 rows, and a
       strip never writes more than ``SRC_ROWS``, at most 32,767. A strip of
       that many rows needs more than 524,000 cycles. Undecided.
   * - 48
     - none beyond the reading (section 15.3's rule for counters)
     - Bit 9 of ``lines_done`` needs 512 lines in one strip, at least 104,858
       cycles, about five times the bench's longest strip; ``lines_done`` is
       cleared at every start and no register that the host writes sets it.


Held-out draws
==============

Seeds 9 to 12 were drawn once at commit 9156755, the bench that answered
the working draws, each draw in a folder of its own. Their survivors before
any change are the held-out figure.

=======  ======  =======  =======  =======  =====
Variant  Seed 9  Seed 10  Seed 11  Seed 12  Total
=======  ======  =======  =======  =======  =====
A        4       8        2        3        17
B        4       8        1        2        15
B*       4       8        1        2        15
C        4       8        1        2        15
=======  ======  =======  =======  =======  =====

The 62 survivors are 17 distinct mutants (41 to 57), listed below with the
seed and number of variant A. Seed 10's number 7 is survivor 36 again,
drawn at another number.

=== =========================== ==============================================================
No.  File and line (A)          Change (seed, number)
=== =========================== ==============================================================
41  gbr_band_writer.sv 185      ``rows_written[7]`` stuck at 0 in the increment (9, 7)
42  gbr_footprint_gen.sv 641    ``low_first`` stuck at 0 (9, 31)
43  gbr_band_writer.sv 172      ``rows_written[15]`` stuck at 0 (9, 98)
44  gbr_footprint_gen.sv 174    ``step_lines_left[12]`` stuck at 0 (9, 100)
45  gbr_footprint_gen.sv 204    ``step_lines_left[7]`` stuck at 0 in ``step_lines_left == 0`` (10, 0)
46  gbr_sync.sv 17              ``u_regs.u_request_sync.sync_q`` never reset (10, 7), as 36
47  gbr_sram_256x48.sv 21       ``wr_counts[9]`` stuck at 1 at the even count memory's data (10, 13)
48  gbr_footprint_gen.sv 641    ``lines_done[9]`` stuck at 0 (10, 16)
49  gbr_footprint_gen.sv 305    ``foot_width_q[1]`` stuck at 1 in ``foot_width == 0`` (10, 23)
50  gbr_regs.sv 254             ``dydi_q[3]`` stuck at 1 in ``-dydi_q`` (10, 26)
51  gbr_band_writer.sv 109      bit 7 of the row loaded at ``strip_start`` stuck at 0 (10, 97)
52  gbr_band_writer.sv 75       the case match of ``beat_take`` in ``DRAIN`` stuck at 0 (10, 103)
53  gbr_regs.sv 318             ``highest[8]`` stuck at 1 in the ``RANGE`` compare (11, 16)
54  gbr_regs.sv 176             ``hold_address[2]`` stuck at 0 in ``hold_address <= ADDR_GAIN``
                                (11, 20; A only)
55  gbr_dose_out.sv 70          bit 8 of lane 4's ``rounded[18:8]`` stuck at 0 (12, 7; A only)
56  gbr_reset_sync.sv 27        ``rst_n_in`` inverted where ``test_mode`` is high (12, 96)
57  gbr_coverage_lane.sv 127    lane 0's ``l1_used`` stuck at 1 (12, 98)
=== =========================== ==============================================================

Eight of the 17 were answered by tests (41, 42, 44, 45, 50, 51, 54, 55, in
the table of section Tests), four by the own proof (47, 52, 53, 56), and
five stay listed (43, 46 as 36, 48, 49, 57). The same seeds were drawn
again at 3539c43, the final bench, each draw in a folder of its own. Every
draw passed its level, and the sign-off command's count of survivors fell
as below. A survivor that the own proof answers still counts there, since
the command knows only its own proof.

=================  ======  =======  =======  =======  =====
Variant, commit    Seed 9  Seed 10  Seed 11  Seed 12  Total
=================  ======  =======  =======  =======  =====
A, 9156755         4       8        2        3        17
A, 3539c43         1       5        1        2        9
B, 3539c43         1       5        1        2        9
B*, 3539c43        1       5        1        2        9
C, 3539c43         1       5        1        2        9
=================  ======  =======  =======  =======  =====

The nine survivors of each variant at 3539c43 are 43, 46, 47, 48, 49, 52,
53, 56 and 57, the same nine in every variant. Of these 47, 52, 53 and 56
are proved, so five distinct survivors (43, 46, 48, 49 and 57) remain
listed, 20 of the 36 draws' survivors.


Bench time
==========

The sign-off command's bench check at 3539c43 gave the simulation time
of all runs of each level together below, against its bar of 40 s.

=================  =======================
Level              Simulation of all runs
=================  =======================
``gbr``            0.95 s
``gbr_dose_max``   1.29 s
``gbr_165``        1.19 s
``gbr_165_spare``  1.36 s
``gbr_165_metal``  1.95 s
=================  =======================

These are the figures of the CI rehearsal, a clean clone with an empty
``HOME`` running ``.ci/run`` on five loaded cores, which passed in 15
minutes. The longest single run is ``lines`` or ``reset_core`` at about
0.2 s to 0.6 s, depending on the level.


Not run
=======

The final draw of the default draw and seeds 1 to 12 at one commit, the
rebase of the bench patches, the clean ``make signoff`` and the release
runs belong to release 1.4 and were not run here. Variants B and B* were
drawn at seeds 9 to 12 but not at seeds 1 to 8 after the answers.
