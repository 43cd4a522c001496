.. ---------------------------------------------------------------------------
.. w1_mutant_draws.rst    Surviving mutants of the working draws
.. ---------------------------------------------------------------------------

====================================================
W1: surviving mutants of draws 1 to 8 of the bench
====================================================

The sign-off command draws 50 mutants a run from the RTL and fails a level
when its bench passes too many of them. Its default draw (seed 1) leaves no
survivor at any level, but other draws do. Run W1 drew seeds 2 to 8 with
``signoff run signoff/LEVEL.toml --only mutants --seed N`` at the four
levels that carry a bench of their own, each draw in a folder of its own,
at commit 40c6a95 (the bench of release 1.3). Seed 1 was taken at first
to be the command's default draw, which the release runs of run S14 made
at 149ddac with the same bench and which left no survivor. It is not: a
run with ``--seed 1`` draws other mutants than a run without ``--seed``.
Seed 1 was therefore first drawn after the first answers, at df010e8, and
has no figure from before them. The levels and the RTL that each one
mutates are given below.

=======  ================================================  =================  ========
Variant  RTL                                               Level              Period
=======  ================================================  =================  ========
A        rtl/ (release 1.0)                                ``gbr``            7.27 ns
B        rtl/ with the dose ceiling's patches              ``gbr_dose_max``   7.27 ns
B*       the same copy                                     ``gbr_165``        6.06 ns
C        B with the flag's patches (release 1.3)           ``gbr_165_metal``  6.06 ns
=======  ================================================  =================  ========

Each draw took 2 to 4 minutes on five cores. The survivors per draw were
these.

=======  ======  ======  ======  ======  ======  ======  ======  ======  =====
Variant  Seed 1  Seed 2  Seed 3  Seed 4  Seed 5  Seed 6  Seed 7  Seed 8  Total
=======  ======  ======  ======  ======  ======  ======  ======  ======  =====
A        --      5       9       4       3       4       1       7       33
B        --      6       9       4       3       4       1       7       34
B*       --      6       9       5       3       4       1       7       35
C        --      8       9       5       2       4       1       7       36
=======  ======  ======  ======  ======  ======  ======  ======  ======  =====

A draw fails its level when fewer than 26 of 30 mutants, or 14 of 20 in
control logic, are caught. Seeds 3 and 8 failed every level, seed 2 every
level but ``gbr``, and the others passed with survivors. The same mutant is drawn at the same number
in every variant wherever the patches leave its line alone, so the 138
survivors are 36 distinct mutants. A survivor that the command proves
changes no output is not counted; one whose proof is undecided after about
a minute is (survivors 17 and 18 were proved at variant A and undecided at
C).

Survivors
=========

The table lists each distinct survivor with its line in each variant and
the draws that left it. scripts/mutant_table.py generated it from the
draws' mutants.csv files.

.. list-table::
   :header-rows: 1

   * - No.
     - File and line
     - Change
     - Draws (variant, seed, number)
   * - 1
     - gbr_band_store.sv (A 201, B 201, B* 201, C 201)
     - 'op_sideband[0] | s_valid' stuck at 1, in the logic of u_band_store.read_busy
     - C s8 #6; B* s8 #6; B s8 #6; A s8 #6
   * - 2
     - gbr_band_store.sv (A 180, B 180, B* 180, C 180)
     - u_band_store.r_valid is never reset
     - C s2 #6; B* s2 #6; B s2 #6; A s2 #6
   * - 3
     - gbr_band_store.sv (A 201, B 201, B* 201, C 201)
     - u_band_store.read_busy stuck at 1
     - C s3 #92; B* s3 #92; B s3 #92; A s3 #92
   * - 4
     - gbr_band_store.sv (A 201, B 201, B* 201, C 201)
     - u_band_store.s_valid stuck at 1 in 'op_sideband[0] | s_valid', in the logic of u_band_store.read_busy
     - C s2 #100; B* s2 #100; B s2 #100; A s2 #100
   * - 5
     - gbr_band_store.sv (A 93, B 93, B* 93, C 93)
     - u_band_store.wr_group[0] stuck at 1 in 'hold ? wr_group[0] : read_enable', in the logic of u_band_store.odd_enable
     - C s4 #98; B* s4 #98; B s4 #98; A s4 #98
   * - 6
     - gbr_band_writer.sv (A 81, B 81, B* 81, C 81)
     - 'beat_take & (mode == DRAIN)' stuck at 0 in 'beat_write | (beat_take & (mode == DRAIN))', in the logic of u_band_writer.beat_counted
     - C s3 #96; B* s3 #96; B s3 #96; A s3 #95
   * - 7
     - gbr_band_writer.sv (A 75, B 75, B* 75, C 75)
     - 'beat_valid & ~beat_user' stuck at 0, in the logic of u_band_writer.beat_take
     - C s2 #3; B* s2 #3; B s2 #3; A s2 #3
   * - 8
     - gbr_band_writer.sv (A 88, B 88, B* 88, C 88)
     - 'state != IDLE' inverted, in the logic of u_band_writer.state_next
     - C s4 #4; B* s4 #3; B s4 #3; A s4 #3
   * - 9
     - gbr_band_writer.sv (A 160, B 160, B* 160, C 160)
     - bit 7 of 'write_counts[43:33] + 11'(word_ones[3])' stuck at 0 in 'row_ones <= write_counts[43:33] + 11'(word_ones[3]);', in the logic of u_band_writer.row_ones (Yosys's $mux, pin B, bit 7 of 11)
     - C s7 #6; B* s7 #6; B s7 #6; A s7 #5
   * - 10
     - gbr_band_writer.sv (A 143, B 143, B* 143, C 143)
     - u_band_writer.group_base[7] stuck at 1 in 'group_base + 11'(word_ones[0])', in the logic of u_band_writer.count_word1 (Yosys's $add, pin A, bit 7 of 11)
     - C s8 #14; B* s8 #14; B s8 #14; A s8 #14
   * - 11
     - gbr_band_writer.sv (A 100, B 100, B* 100, C 100)
     - u_band_writer.row[8] inverted (Yosys's $aldff, pin Q, bit 8 of 15)
     - C s5 #100; B* s5 #100; B s5 #100; A s5 #100
   * - 12
     - gbr_band_writer.sv (A 95, B 95, B* 95, C 95)
     - u_band_writer.state[0] stuck at 1 in 'DRAIN: state_next = DRAIN;', in the logic of u_band_writer.state_next (Yosys's $eq, pin A, bit 0 of 2)
     - C s6 #29; B* s6 #28; B s6 #28; A s6 #28
   * - 13
     - gbr_band_writer.sv (A 160, B 160, B* 160, C 160)
     - u_band_writer.write_load inverted as the condition of 'row_ones <= write_counts[43:33] + 11'(word_ones[3]);', in the logic of u_band_writer.row_ones
     - C s3 #7; B* s3 #7; B s3 #7; A s3 #7
   * - 14
     - gbr_cfg_port.sv (A 103, B 103, B* 103, C 103)
     - 'state_q == REQUEST' stuck at 1 in '(state_q == REQUEST) & answered', in the logic of u_cfg_port.answer_rise
     - C s3 #6; B* s3 #6; B s3 #6; A s3 #6
   * - 15
     - gbr_clock_gate.sv (A 12, B 12, B* 12, C 12)
     - g_lane[0].u_lane_gate.clk inverted at pin CLK of u_read_gate.u_cell
     - C s3 #13; B* s3 #13; B s3 #13; A s3 #13
   * - 16
     - gbr_coverage_lane.sv (A 129, B 129, B* 129, C 129)
     - '~bc_common[OP_ROW_VALID]' stuck at 0, in the logic of g_lane[2].u_lane.l1_zero
     - C s3 #20; B* s3 #20; B s3 #20; A s3 #20
   * - 17
     - gbr_coverage_lane.sv (C 127)
     - g_lane[1].u_lane.l1_beat_end inverted
     - C s2 #27
   * - 18
     - gbr_coverage_lane.sv (C 299)
     - g_lane[1].u_lane.l4_valid inverted in 'l4_valid & l4_beat_end', in the logic of g_lane[1].u_lane.end_valid
     - C s2 #15
   * - 19
     - gbr_coverage_lane.sv (A 231, B 231, B* 231, C 231)
     - g_lane[2].u_lane.l3_valid is never reset
     - C s8 #90; B* s8 #90; B s8 #90; A s8 #90
   * - 20
     - gbr_dose_out.sv (A 113, B 124, B* 124, C 127)
     - 'advance & d2_valid' stuck at 1 in 'advance & d2_valid & d2_strip_end', in the logic of u_dose_out.strip_finished
     - C s5 #14; B* s5 #14; B s5 #14; A s5 #14
   * - 21
     - gbr_dose_out.sv (B 116, B* 116, C 119)
     - u_dose_out.m_dose_valid is never reset
     - C s2 #10; B* s2 #10; B s2 #10
   * - 22
     - gbr_dose_out.sv (A 68, B 69, B* 69, C 70)
     - u_dose_out.product[36] stuck at 0 in 'product[k][14:0] != 15'd0', in the logic of u_dose_out.round_up (Yosys's $reduce_bool, pin A, bit 2 of 15)
     - C s8 #8; B* s8 #8; B s8 #8; A s8 #8
   * - 23
     - gbr_dose_out.sv (A 70, B 71, B* 71, C 72)
     - u_dose_out.rounded[11] stuck at 0 in 'rounded[k][18:8] != 11'd0', in the logic of u_dose_out.dose (Yosys's $reduce_bool, pin A, bit 3 of 11)
     - C s6 #27; B* s6 #4; B s6 #4; A s6 #4
   * - 24
     - gbr_footprint_gen.sv (A 660, B 660, B* 660, C 660)
     - 'line_finished && !op_pass_strip_end' stuck at 0 in 'low_first || (line_finished && !op_pass_strip_end)', in the logic of u_footprint_gen.low_mark
     - C s4 #24; B* s4 #24; B s4 #24; A s4 #24
   * - 25
     - gbr_footprint_gen.sv (A 670, B 670, B* 670, C 670)
     - 'low_first || line_finished' stuck at 0 as the condition of 'line_y <= line_y + dydj;', in the logic of u_footprint_gen.line_y
     - C s8 #91; B* s8 #91; B s8 #91; A s8 #91
   * - 26
     - gbr_footprint_gen.sv (A 549, B 549, B* 549, C 549)
     - 'ready_first && pass_rows' stuck at 1, in the logic of u_footprint_gen.read_valid
     - C s3 #31; B* s3 #31; B s3 #31; A s3 #31
   * - 27
     - gbr_footprint_gen.sv (A 502, B 502, B* 502, C 502)
     - bit 3 of a constant inverted in 'pass_first_weight = '0;', in the logic of u_footprint_gen.pass_first_weight (Yosys's $mux, pin A, bit 3 of 5)
     - C s8 #2; B* s8 #2; B s8 #2; A s8 #2
   * - 28
     - gbr_footprint_gen.sv (A 178, B 178, B* 178, C 178)
     - u_footprint_gen.dydj[5] stuck at 0 in 'y0 + dydj', in the logic of u_footprint_gen.step_y_next_line (Yosys's $add, pin B, bit 5 of 32)
     - C s8 #30; B* s8 #30; B s8 #30; A s8 #30
   * - 29
     - gbr_footprint_gen.sv (A 564, B 564, B* 564, C 564)
     - u_footprint_gen.op_take stuck at 1 as the condition of 'if (op_take) begin', in the logic of u_footprint_gen.op_used
     - C s3 #94; B* s3 #94; B s3 #94; A s3 #94
   * - 30
     - gbr_footprint_gen.sv (B* 541, C 541)
     - u_footprint_gen.op_valid is never reset
     - C s4 #96; B* s4 #96
   * - 31
     - gbr_footprint_gen.sv (A 557, B 557, B* 557, C 557)
     - u_footprint_gen.read_valid stuck at 1 in 'end else if (advance && op_pending) begin', in the logic of u_footprint_gen.read_valid
     - C s4 #103; B* s4 #103; B s4 #103; A s4 #103
   * - 32
     - gbr_footprint_gen.sv (A 641, B 641, B* 641, C 641)
     - u_footprint_gen.running is never reset
     - C s6 #31; C s6 #96; B* s6 #30; B* s6 #96; B s6 #30; B s6 #96; A s6 #30; A s6 #96
   * - 33
     - gbr_regs.sv (A 329, B 338, B* 338, C 340)
     - u_regs.strip_start_q is never reset
     - C s3 #101; B* s3 #101; B s3 #101; A s3 #100
   * - 34
     - gbr_reset_sync.sv (A 27, B 27, B* 27, C 27)
     - u_core_reset_port_sync.test_mode stuck at 1 as the condition of 'test_mode ? rst_n_in : sync_q', in the logic of u_port_reset_sync.rst_n_out
     - C s2 #7; B* s2 #7; B s2 #7; A s2 #7
   * - 35
     - gbr_stream_in.sv (A 70, B 70, B* 70)
     - u_stream_in.full_next[0] stuck at 1 in '~&full_next', in the logic of u_stream_in.s_axis_tready (Yosys's $reduce_and, pin A, bit 0 of 2)
     - B* s5 #2; B s5 #2; A s5 #2
   * - 36
     - gbr_sync.sv (A 17, B 17, B* 17, C 17)
     - u_regs.u_request_sync.sync_q is never reset
     - C s2 #12; B* s2 #12; B s2 #12; A s2 #12

Answers so far
==============

Seven checks were added to existing runs, each seen failing on its mutant
with ``+signoff_mutant`` on the draw's mutated design and passing with
none at 7.27 ns and 6.06 ns on variants A, B and C. No run list changed.

===========  =========================================  ==========================================================
Survivors    Run and check                              Failing line with the mutant (variant A)
===========  =========================================  ==========================================================
6            ``lines``: a row beyond ``SRC_ROWS`` sent   ``LIN1 finished: register 0x02 read 00000002, expected
             while the strip runs sets ``FRAMING``       00000202`` (seed 3, number 95)
7            the same phase: the row must be taken      ``LIN1 finished before its extra row was taken`` (seed 2,
             before the strip ends                      number 3)
12           the same phase                             ``LIN1 finished: register 0x02 read 00000002, expected
                                                        00000202`` (seed 6, number 28)
8            ``lines``: a strip that reads no row,      ``LIN1: 205 dose beats missing after 21641 cycles``
             then rows sent before the next start       (seed 4, number 3)
35           ``lines``: leftover rows discarded at one  ``s_axis_tready low in 79 cycles while leftover rows
             beat a cycle with ``s_axis_tready`` high   were discarded`` (seed 5, number 2)
20           ``stop``: a stop held over a strip's last  ``STATUS 00000002 with 1 beats held by m_dose_stop``
             beat leaves ``STATUS`` at ``BUSY`` alone   (seed 5, number 14)
24, 25       ``lines``: case LOWM, whose lines lie    ``LOWM: 206 dose beats missing after 24937 cycles``
             32 rows apart, needs the low mark of the   (seed 4, number 24, and seed 8, number 91)
             line before its last
28           ``edges``: case STPY, whose second line    ``strip STPY beat 205 (doses 1230 to 1235) ...:
             starts on a half row only with every bit   expected 0080df9f80df, seen 008fe39387e3`` (seed 8,
             of ``DYDJ``                                number 30)
===========  =========================================  ==========================================================

The first version of the stop phase raised the stop three beats before
the end. Two beats still left in the skid, so the beat held was the one
before the last, and mutant 20 passed it. That version was taken out again
(commit df010e8) and the phase came back with the stop one beat later
(95c9d44). Interface section 3.2 now states the two rules that the lines
phases rely on: a strip that reads no source row finishes without taking a
beat, and discarded beats are taken at one a cycle.

The bench's runs together take about 1 to 2 seconds of simulation a level,
against the command's 40. Run ``lines`` now ends at 110 us of simulated
time at 7.27 ns (79 us before) and ``stop`` at 194 us (191 us). Two new
cases, LOWM and STPY, come from the reference model through the case
generator, and the sink now holds up to 65,536 beats, since the flag's copy
has more than 32,768.

Draws after the answers
=======================

The working seeds were drawn again at df010e8, after the first two
checks (survivors 6, 7, 8 and 12), for variants A, B and B*, and at
8775c5c, after all seven checks, for variants A and C. The survivors per
draw were these.

=================  ======  ======  ======  ======  ======  ======  ======  ======  =====
Variant, commit    Seed 1  Seed 2  Seed 3  Seed 4  Seed 5  Seed 6  Seed 7  Seed 8  Total
=================  ======  ======  ======  ======  ======  ======  ======  ======  =====
A, df010e8         4       4       8       3       3       3       1       7       33
B, df010e8         4       5       8       3       3       3       1       7       34
B*, df010e8        4       5       8       4       3       3       1       7       35
A, 8775c5c         4       4       8       2       1       3       1       5       28
C, 8775c5c         4       7       8       3       1       3       1       5       32
=================  ======  ======  ======  ======  ======  ======  ======  ======  =====

At both commits, seeds 2 to 8 lost exactly the survivors that the checks
of that commit answer (at 8775c5c all nine at variant A, and the eight
drawn at variant C, where survivor 35 is not drawn), and no other mutant
of those draws changed its verdict. Variants B and B* were not drawn at
8775c5c. Seed 1 left four
survivors that no working draw had shown, at every variant drawn:

- gbr_footprint_gen.sv line 85: bit 1 of ``fraction + (step <<< position)``
  stuck at 0 (``next_fraction_second``)
- gbr_footprint_gen.sv line 660: ``op_pass_strip_end`` stuck at 0 in the
  low mark's condition
- gbr_cfg_port.sv line 134: bit 0 of the constant ``LOST`` inverted
- gbr_band_store.sv line 180: ``s_valid`` is never reset

They stay listed with the others.

Readings not yet proved or tested
=================================

The survivors below were read against the RTL only. None of these readings
has been run or proved, so each survivor stays listed.

- 9 and 10 change bit 7 of a row's running count of ones. The lanes read
  only the low six bits of each count, and a carry moves only upward, so no
  output should change.
- 13 loads ``row_ones`` on cycles without ``write_load``. It should still
  hold the right sum by the time the next group's last beat reads it.
- 26, 27, 29 and 31 add reads or weights that no output uses: a read while
  the advance is held is overwritten before the read register loads it, and
  a weight on a pass without rows is multiplied by a height of 0.
- 2, 19, 21, 30, 32, 33 and 36 are lost resets. The core reset is held
  through at least two ``clk`` edges by its synchronizer, and a flop whose
  input is held at its reset value in reset clears on the first of them.
  Whether each flop's clock runs in reset, and what its value does before
  that edge, is not yet shown. The project's own proof of such a mutant, with
  both resets free in every cycle, is not yet written.
- 1, 3 and 4 keep the band store's read gate open. The read registers then
  load the SRAM output again, which holds its last read, so they may change
  power only.
- 14 reloads the port's read-data register outside a read's acknowledge.
  The interface gives ``cfg_rdata`` only while ``cfg_ack`` is high, so a
  test needs that rule stated first.
- 11 inverts bit 8 of the writer's row count. It passed every run, which
  the reading does not explain.
- 34 bypasses the register port's reset synchronizer. The first access
  after ``cfg_rst_n`` was measured at 150 to 190 ns from request to
  acknowledge without the mutant and 110 to 150 ns with it, over 12 seeds at
  both periods, against 90 to 130 ns for other accesses. The ranges
  overlap, so no bound on that latency separates them.
- 5, 15, 16, 17, 18, 22 and 23 need a new case (a gain that hits the
  rounding bits, a pass without rows over nonzero data) or a closer reading.

Not run
=======

The held-out draws (seeds 9 to 12) and the final draw of seeds 1 to 12 at
one commit were not run, because the tests are not final. No clean
``make signoff`` or release run was made for release 1.4.
