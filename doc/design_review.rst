.. ---------------------------------------------------------------------------
.. design_review.rst    Review findings on the plan and their cover
.. ---------------------------------------------------------------------------

===========================
Toowoomba-GBR plan review
===========================

1 Findings
==========

The plan was reviewed against the requirements by working concrete cases
through it. The table below keeps each finding that was shown with a failing
case, the fix that the specification now carries, and the bench run or
layout run that covers it. Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 7 30 33 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - Advance gated the writer's own SRAM enable and clock, so the first write cycle hung the block. Idle clocked every flop, and a held stop resent the last beat.
     - Advance enables the read pipeline only. Writer, stream input, register file and port run on their own activity. Gates take their region's busy bits. ``m_dose_valid`` is loaded every cycle with advance and beat ready (spec 4.4, 6).
     - ``workload`` (writer holds during traffic, idle window), ``stop`` (long stops, skid)
   * - R2
     - serious
     - A read waiting in the address register lost its row to the writer during a stop, a small rotation let the writer overrun the next line's rows, and nothing was checked between lines or strips.
     - Low mark of the whole line, moved only after the line's last read advanced. Writes only while a strip runs, row 0 only at ``tuser``, two-line span checked at the start (spec 3.5, interface 3.2).
     - ``warp`` (rotated strips), ``stop`` (long stops at line ends), ``lines`` (back-to-back strips, rows before a start)
   * - R3
     - serious
     - A footprint ending at x = 1024.0 needed C[16] and word 16, and read the next slot's counts.
     - Edges clipped to 0 and 16,384 sixteenths; a position on a word boundary is coded in the word below (spec 3.2, 3.3).
     - ``edges``; model tests against the direct area
   * - R4
     - serious
     - A line of 1,024 doses is not a multiple of the lanes, so either padding or the next line's pixels broke every later line.
     - Packed without padding; a line-crossing beat takes two passes, one per line (spec 3.4, interface 4.1).
     - ``workload`` and ``lines`` (every dose of consecutive lines)
   * - R5
     - serious
     - A reset of one side cleared holding registers under a transfer, and a core reset let the port acknowledge with data of 0 while the core was in reset.
     - Holding registers have no reset. ``cfg_ack`` needs the core to run, seen through a reset synchronizer that ``rst_n`` clears at once. An access cut short by a core reset is performed after it (interface 7).
     - ``reset_core``, ``reset_cfg`` (each reset in every cycle of a transfer, and both together)
   * - R6
     - serious
     - One weight per row served lanes at different heights, so a rotated strip gave wrong doses, and per-lane heights broke the throughput formula.
     - The pass's middle lane gives the shared vertical extent, and a warp whose error would pass one quantum is refused (spec 3.4, interface 5.3 code 5).
     - ``warp``; ``refuse`` (code 5)
   * - R7
     - minor
     - Seven or eight lanes of 32 pixels exceed one window.
     - Kept: such a beat takes more passes, which the throughput formula counts (spec 3.4, 3.7).
     - model tests (pass forming at 7 and 8 lanes)
   * - R8
     - minor
     - Two rules for ``m_dose_valid`` disagreed in the first stalled cycle.
     - One rule: loaded every cycle with advance and beat ready (spec 4.4).
     - ``stop``
   * - R9
     - minor
     - ones() of −1 wrapped in unsigned arithmetic.
     - Signed intermediate values (spec 3.3).
     - ``edges`` (footprints inside one pixel)
   * - R10
     - minor
     - The SRAM read budget left 0.85 ns with an enable mux.
     - Read registers at the pins, enabled through a clock gate, with the early SRAM clock (spec 4.2, 6).
     - placed timing at the slow corner (runs/, P2: 0.8 ns left with ideal clocks)
   * - R11
     - minor
     - The core at 1,680 by 1,200 um gave 57 to 59% utilization.
     - Outline recomputed from the first synthesis (spec 5.1).
     - floorplan check (54% at the floorplan, run P2)
   * - R12
     - minor
     - Channel heights were not budgeted.
     - Channels A and B about 90 um, C about 50 um (spec 5.2).
     - global-route estimate of the placement (runs/, no overflow in P1 and P2)

2 Second review
===============

A second reading of the plan found the cases below. Each is a rule of the
specification and a directed bench case, and each passes on the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 35 35 25

   * - ID
     - Failing case
     - Fix
     - Covered by
   * - S1
     - A tilted strip whose last line touches a row past the source waited for a row that never comes, and row −1 read stale data.
     - Footprints are clipped to rows 0 to ``SRC_ROWS`` − 1; rows outside are never read, and a pass with no rows gives 0 (spec 3.4).
     - ``edges`` (strip ECLP)
   * - S2
     - Rows left over from one strip became the next strip's first rows.
     - Beats are discarded until the ``tuser`` beat after a start, and after ``SRC_ROWS`` rows (interface 3.2).
     - ``lines`` (strips LFTA and LFTB)
   * - S3
     - The last beat of a strip whose dose count is not a multiple of the lanes was undefined.
     - Sent at once with unused lanes at 0; the next strip starts in lane 0 (interface 4.1).
     - ``lines``
   * - S4
     - The word-boundary coding selected words outside the window or the row for some footprints, and one wholly right of the source read bit 0 of word 15.
     - P(i0 + 1) uses the word below only on a boundary, P(i1) uses its own word unless f1 = 0, and an empty footprint adds 0 (spec 3.3).
     - ``edges`` (every word boundary, strips EOUT and EWIN); model tests
   * - S5
     - Configuring or starting a strip while another runs was undefined.
     - Configuration writes and starts are refused while ``BUSY``, with status bits, so a running strip never sees a change (interface 5.3, 6).
     - ``refuse``

3 Found in implementation
=========================

The cases below were found while the design was built, and changed the
plan. Each is covered as stated.

.. list-table::
   :header-rows: 1
   :widths: 5 35 35 25

   * - ID
     - Failing case
     - Fix
     - Covered by
   * - I1
     - A long strip could wrap Y modulo 2^32, so that the low mark fell and a row was read after it had been overwritten.
     - Start check code 7 (``RANGE``) refuses such a strip (interface 5.3).
     - ``refuse``; model tests
   * - I2
     - A core reset just before ``cfg_ack`` rose let the acknowledge through while ``rst_n`` was low, with data from before the reset.
     - The register port sees ``rst_n`` through a reset synchronizer of its own that clears at once (interface 7).
     - ``reset_core`` (``rst_n`` swept over a read and a write)
   * - I3
     - Lanes split across the stack made every broadcast bit cross its channel; all three channels overflowed and setup missed by 1.9 ns.
     - Lanes left to placement, which puts them west of the stack (spec 5.3).
     - run P4 against P3
   * - I4
     - The stop register on the early branch, 1.0 ns ahead, missed the port-skew limit of 0.5 ns (1.046 ns).
     - It leads by 0.3 ns; the other stall source and the gates keep 1.0 ns (spec 6).
     - runs R1 and R2 (port skew 0.364 ns)
   * - I5
     - The lane count planned at six gave 36,120 cells against 31,000.
     - ``LANES`` = 5 (spec 4.7).
     - runs P1 and P2

4 Findings on the layout
========================

A reading of the routed layout and its records at the first full pass
(run S1) found the cases below. None changed the RTL. Each was fixed at its
cause in the flow and is covered by the run named.

.. list-table::
   :header-rows: 1
   :widths: 5 35 35 25

   * - ID
     - Failing case
     - Fix
     - Covered by
   * - L1
     - With nothing failing, the ECO added 1,001 hold buffers to raise the flow's fast-corner hold to a margin of 0.1 ns, on top of the 0.05 ns hold uncertainty, and the tree and global-route repairs added 623 more.
     - Margins derived from the flow's slack against sign-off's, endpoint by endpoint: the ECO repairs below 0.03 ns setup and 0.02 ns hold, the stages keep 0.15 and 0.10 ns. Hold repair pads only the ends that miss. The ECO keeps the layout when nothing misses (spec 10).
     - runs M1, M2, E1; run S2 (no ECO edit, 837 hold buffers in all)
   * - L2
     - The ECO read sign-off's SPEF when it was newer than the routed database, so one commit could give two layouts.
     - The ECO extracts the routed database itself, by corner, in every run.
     - runs M2, S2
   * - L3
     - The final netlist was not proved equal to the RTL: sign-off's rtl check rested 433 of 15,022 points on random cycles.
     - ``make final-equivalence`` proves the final netlist in the own checks. The points left to random cycles by the rtl check are the multipliers and popcounts (429, with the repairs no longer rebuilding logic), which synthesis builds in another form than the RTL reader; the final proof decides every point.
     - run Q1; run S2
   * - L4
     - Nets that the chip routes into the block's inputs could break the antenna rule at gates inside, unseen by the kit's deck in the chip's GDS.
     - A diode at every input pin inside the block; the clock inputs get theirs once the tree is built (spec 5.4, integration notes 6).
     - runs R4, R5; the LEF gives each input pin's gate and diffusion area
   * - L5
     - The worst paths of the closure run were in no record.
     - The record of the closure run lists the five worst setup and hold paths with what limits each.
     - run S2
   * - L6
     - The hand-off timing models were extracted with other rules than sign-off's, and the slow model's clock-to-output at ``m_dose_data`` was 1.4 ns off sign-off's.
     - The views take parasitics from OpenROAD's extraction of the final DEF with sign-off's rules and corner scaling, and ``make view-timing`` holds them within 10 ps of sign-off.
     - run V1

5 Review of the dose ceiling change
===================================

The plan of the dose ceiling (specification, section 11) was reviewed
against the requirements and the released specification by working concrete
cases through it. The function held in every case worked. The findings
below concern how the ECO is built and signed off.

.. list-table::
   :header-rows: 1
   :widths: 5 7 30 33 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - serious
     - Every leaf of the tree drives up to the fanout limit of 8, which binds clocks too. The eight new flops on an existing leaf give 9 to 16 loads, which the repairs leave alone on clock nets, and slow the leaf's sinks with 0.146 ns left under the insertion limit.
     - One new clock inverter beside the flops, fed from the level above the register file's leaves; the reset and scan enable likewise get one buffer each from a net with a load to spare (spec 11.3).
     - ECO level's electrical and clocks items; insertion delay check on the ECO layout (run X1)
   * - E2
     - minor
     - All eight flops in the nearest chain make it 555 or 556 flops against 547, which the floorplan check fails, and every pattern grows by eight cycles.
     - One new flop in each of the eight ``clk`` chains (spec 11.3).
     - floorplan and scan shift checks on the ECO layout (run X1); fault "flop out of its chain"
   * - E3
     - minor
     - The released database is written by the router, whose database sign-off's OpenROAD cannot read, so a ``[frozen]`` start naming it fails.
     - The start is the released DEF (spec 11.5).
     - ECO level's frozen check (run X1)
   * - E4
     - minor
     - Taking the changed cones from the resynthesized copy leaves at least 40 load-enable multiplexers without readers: removing them fails the frozen placement, keeping them leaves dead cells.
     - The ECO is written as additions in front of the logic that stands; the patched synthesis is the equivalence reference only (spec 11.2).
     - ECO level's frozen, structure, equiv and rtl checks; final equivalence against the patched RTL (run X1)
   * - E5
     - minor
     - A host that writes ``DOSE_MAX`` once at start-up loses it on a core reset, so a high gain exceeds the process limit once the host has rewritten only the strip registers.
     - The interface specification (sections 5.2 and 7) and the integration notes state that ``rst_n`` returns ``DOSE_MAX`` to 0xFF and that the host must write it again.
     - patched bench ``reset_core``: ``DOSE_MAX`` read after the reset, next strip unclamped

A reading of the plan also found that the release's ECO script checks
antennas but never repairs them, while the new nets run up to a millimetre.
The ECO's detailed route cures antennas on the nets that it routes, and the
ECO level's antenna check passes.

6 Findings of the release review
================================

A reading of the hand-off set of release 1.0 found the cases below. Each is
fixed for both releases.

.. list-table::
   :header-rows: 1
   :widths: 5 35 35 25

   * - ID
     - Failing case
     - Fix
     - Covered by
   * - f1
     - The timing models covered ``func`` only, so the chip top could not time scan shift through the block.
     - Shift models at both corners join the hand-off set, and ``make view-timing`` compares both modes with sign-off.
     - run V2; view timing check of both levels (run S4)
   * - f2
     - The two SPEF views held the same values and differed only in their ``*C_UNIT`` line (1.12 and 0.88 PF), which a reader that ignores or rounds the unit takes as nominal.
     - Each corner's scaled values are written under a unit of 1 PF. The integration notes state that only capacitance is scaled, since the kit's extraction rules are nominal only.
     - run V2; the manifest fails a view with another unit
   * - f3
     - GDS and SPEF carried their write date, so a rebuild could not be compared by checksum (28c5dcd5... against 9a2d739e... for one layout).
     - The SPEF is written without a date and the GDS without timestamps, and the manifest marks which files a rebuild of the same layout reproduces byte for byte.
     - run V2 (two builds with equal checksums); run S4

7 Review of the 165 MHz grade
=============================

The plan of the 165 MHz grade (specification, section 12) was reviewed
against the requirements and release 1.1 by working concrete cases through
it. The function, the register-port crossing at the new clock ratio, the
reset lengths, the SRAM read lead, the idle ratio and the IR scaling held in
every case worked. The findings below concern how the grade is built and
what it keeps of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 5 7 30 33 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G1
     - serious
     - The release flow gives each interface an edge and lets the pin placer choose the slots on the global placement. A netlist synthesized again places differently, so pins such as ``s_axis_tdata[0]`` or ``cfg_clk`` move along their edge, and the LEF no longer replaces release 1.1's.
     - Every signal pin is placed from a script generated from release 1.1's final DEF, and the pin placer is not run (spec 12.1).
     - grade's frozen check (pins, pin order, outline); floorplan check's pin places; fault "pin moved"; LEF size and pins compared with release 1.1's (run G1)
   * - G2
     - serious
     - The 137.5 MHz netlist filled 53.8% of the frozen core and 55.2% placed, and the floorplan check allows 54 +- 2% at placement. A shorter period and its repair may leave that window, so either the check fails or the window is widened.
     - A trial at 6.06 ns measures cells, area and utilization first; the window stays as it is and the grade must place, route and close in it (spec 12.3).
     - run T1 (55.5% placed); floorplan check on the grade's placement; global route without overflow (run G1)
   * - G3
     - serious
     - The rebuilt checks compare only LEF and Liberty within 1%, and the record check 2% of the period, so a change to a shared constraint or script would move the released layouts unseen.
     - The grade has its own constraints and settings file, which includes the release's; the release's files are unchanged. Where a shared file changed (the tools' synthesis script and make include, the Makefile), the rebuilt release netlists and placements are compared by checksum.
     - run S6: netlists and placed DEFs of releases 1.0 and 1.1 equal to those of run S5
   * - G4
     - minor
     - The chip balances to the block's mean ``clk`` arrival at the port registers (2.430 ns at slow for release 1.1). A new tree moves it, and a chip still balanced for release 1.1 would lose the difference on the ``s_axis_`` inputs.
     - Drop-in holds for footprint and pins only; the integration notes give the grade's own models and mean arrival.
     - integration notes, section 11; view timing check of the grade's models
   * - G5
     - minor
     - The plan gave 2.76 and 3.16 ns inside the block for inputs and outputs, leaving out the 0.22 ns setup uncertainty.
     - 2.54 ns for inputs and 2.94 ns for outputs inside the block, after the uncertainty.
     - grade's sdc and slack checks at the ports (run G1)

8 Findings of the release 1.1 review
====================================

A reading of release 1.1 and a clean build of its commit found the cases
below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 35 25

   * - ID
     - Failing case
     - Fix
     - Covered by
   * - g1
     - The ECO level's ``cells_resized`` goal had no bound, so a released cell resized by the repair stage would pass although the ECO is specified as additions only.
     - Bounded at 0, as measured (spec 11.4).
     - ECO level's goals check (run S6)
   * - g2
     - The picture of release 1.1 shows every routed layer, so the ECO's cells cannot be told from the released logic.
     - A picture of release 1.1 with the ECO's cells highlighted and routing hidden; for the grade, a placement picture coloured by unit and the routed picture.
     - ``make dose-max-eco-picture``, ``make grade-picture`` (run G1)
   * - g3
     - A clean ``make signoff`` on a machine without pytest stopped after the whole release 1.0 layout, at the patched copy's model tests.
     - ``make prerequisites`` checks the commands, Python packages and kit files before the first stage, and ``make signoff`` and ``make check`` run it first.
     - ``make prerequisites`` (seen to fail with a missing command and package)
   * - g4
     - The detailed router laid two nets differently in one of four clean builds of release 1.0 at the same thread count, so GDS and SPEF repeat per layout, not per commit.
     - The grade routes on one thread (spec 12.6). The released levels keep their routing.
     - run D1: grade builds at one and eight threads, equal by checksum

9 Review of spare cells and the metal-only change
=================================================

The plan for spare cells and the ``CLAMPED`` flag (spec, section 13) was
reviewed against the requirements, the plan and release 1.2. The flag's
rules held against the other sticky bits. The faults were in the layout
method, and the plan was changed as below.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - H1
     - serious
     - The spare flop that takes the flag has a Q net already, its scan link. The dose ceiling ECO's routing destroys each touched net's wire, routes it again up to Metal5 and moves neighbours and clock trunks aside (343 nets rerouted for about 275 touched), so the frozen Metal5 fails or a moved trunk takes the base's fast-corner hold.
     - The change routes in a session of its own from the patched DEF with every other net held as special wiring, on Metal1 to Metal4 only, and is spliced into the DEF. The flag reads Q_N, so its scan link is not touched. Taps were chosen among nets without Metal5 wiring. Touched nets are routed again as a whole below Metal5 rather than extended (spec 13.5). ``nets_rerouted`` is bounded at the 34 nets of the map.
     - metal level's frozen check (Metal5, TopMetal1, Via4, TopVia1), goals, hold at every corner and mode (run C3)
   * - H2
     - serious
     - On a plain 200 um grid the channels between the SRAMs are missed, and a count-memory read register in mid-channel is 298 um from an island. The channel register hook also ignores cells already placed.
     - A row of islands along each channel, placed after the channel registers on free sites, and distances measured round the SRAMs.
     - spare check's largest distance (137.5 um, run B3), floorplan check on the base's placement
   * - H3
     - serious
     - FIRM spares are set back to PLACED by the release's post-placement hook, so later steps can move or resize them, and a dont_touch flop stops the tree builder.
     - Placement status LOCKED, dont_touch on gates and ties only, insertion in the base's own hook ahead of the placement that stitches the chains, and a spare check of kind and place against the insertion list.
     - spare check on the base's and the change's final DEF, planted faults ``spare_moved`` and ``spare_input_untied``
   * - H4
     - minor
     - An island ties 24 inputs and needs three ties at the fanout limit of 8. 36 full islands take 0.40% of the core and place the base at about 55.9%, at the edge of the floorplan check's window.
     - Three ties to a whole island, two to a gate island. The count and area are derived in spec 13.2: 47 islands, 24 whole (8 with a flop) beside the stack and 23 gate islands elsewhere, 0.306% of the core, 55.8% at placement, after whole islands everywhere had placed at 56.1% (run B2). No window was widened.
     - floorplan check on the base's placement, spare check's tie fanout, sign-off's electrical check
   * - H5
     - minor
     - The base has a new clock tree, so its mean ``clk`` arrival at the port registers differs from release 1.2's, and a chip balanced to release 1.2 would lose up to about 50 ps at the ports.
     - The integration notes give release 1.3's arrival and models, and the chip balances to them.
     - integration notes, section 12; view timing check on the metal level's models

10 Findings of the release 1.2 review
=====================================

A reading of release 1.2 and a clean build of its commit on another machine
found the cases below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 35 25

   * - ID
     - Failing case
     - Fix
     - Covered by
   * - h1
     - The grade's pin-access stage names one cell and net of run G1, so a new layout cannot use it.
     - The base takes no pin-access stage and names no cell, and its routed layout has no such notch (sign-off's routing check). A general stage that mirrors the cell found from a marker list cured the G1 notch on release 1.2's routed layout (run N1), but the kit's own Metal1 rules do not flag this notch, only sign-off's routing check does, so no rule check of the project's own can feed that stage and it was not taken into the flow. Open: a later layout with such a notch is caught by sign-off, not cured by the flow.
     - base sign-off's routing check (run B3), run N1
   * - h2
     - A clean build of release 1.2 on another machine gave release 1.0 and 1.1 a routed database different from the released one (the second such build after run S4), while every earlier stage was equal.
     - The detailed route at eight threads reaches one of two results, two nets apart, by the timing of its threads; one thread repeats but gives the other result (run D2). No setting keeps the released bytes, so the integration notes (section 13) state that the rebuilt layouts pass the same sign-off and equal the release in netlist, LEF and models, and that the handed-off GDS and SPEF are the manifests'. The new levels route on one thread.
     - run D2; run S8 (released bytes rebuilt on free cores)

11 Findings of the release 1.3 review
=====================================

A reading of release 1.3's records, scripts, spare map, notes and pictures
found the cases below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 35 25

   * - ID
     - Failing case
     - Fix
     - Covered by
   * - k1
     - The change's models gave the fast hold at ``s_axis_tvalid`` 12.4 ps from sign-off, and neither the record nor the integration notes said which side was stricter or why. Record C1 had the two figures the wrong way round.
     - The models were the stricter side (-0.812 ns against -0.800 ns), so no margin was needed at the top. The cause is an AOI22 on that input's early path whose inputs both follow the signal, which the router's timer times as switching together and sign-off's timer does not. The change's models are written with the inputs of a gate timed one by one (its own view settings), and are 0.5 ps from sign-off there. The views of releases 1.0 to 1.2 are written as before. Record C1 is corrected.
     - view timing check on the change's models (run K1), rebuilt checks of every level
   * - k2
     - The change's picture showed its 34 nets, but the 14 used spares were too small to see and the islands left for later changes were not shown.
     - The picture is drawn from the final DEF with each used spare as an enlarged marker, the four used islands outlined and numbered (14, 15, 17 and 20), and the 43 untouched islands outlined faintly.
     - doc/images/gbr_165_metal.png (``make metal-picture``)
   * - k3
     - The bench's collision run judged the flag only against the step of DONE, so a fault that moved both by the same number of cycles passed it.
     - Every ``STATUS`` read of the run is held to the flag that the bench predicts for the ``clk`` edge of its access, from the clamping beats that the sink saw and the edge of the last clear, beside the existing margins and the comparison with DONE. The run fails if an access of the sweep is not at that timing or if fewer than 160 reads were judged so. A fault that sets DONE and ``CLAMPED`` two cycles late passed the old bench in all 16 runs and fails the new collision run. The two earlier flag faults still fail, and mutants (30 of 30) and coverage (lines 99.7%, branches 98.9%) pass.
     - bench run ``clash``, planted fault ``status_events_late`` of level ``gbr_165_metal``

12 Review of the bench plan of release 1.4
==========================================

Release 1.4 answers the surviving mutants of draws other than the sign-off
command's default with better tests and leaves the design as released. A
review of that plan found the cases below. The last column names the runs
of release 1.4 that cover each case.

.. list-table::
   :header-rows: 1
   :widths: 5 35 35 25

   * - ID
     - Failing case
     - Fix
     - Covered by
   * - M1
     - The command allows twelve runs and the flag level lists twelve. A survivor answered by a new run would have to be listed there too, a thirteenth run fails the design check, and adding one to the grade's list breaks the planted fault that rewrites that list line by line (``bench_old_period``).
     - The run lists of every level stay as they are. A new test is a phase or case of an existing run, never an ``[[extra_bench]]``, which a release run leaves out.
     - design check of every level in run S15, with every level's run list equal to release 1.3's; faults check of ``gbr_165`` at ``--release`` in run S16, which caught ``bench_old_period`` with the run list unchanged
   * - M2
     - A proof that starts both copies reset and then holds ``rst_n`` high finds no difference for a lost reset on a band-writer counter, since both copies start at 0, while a core reset in mid-strip leaves the mutant's old value and writes the wrong rows.
     - Both resets stay free inputs in every cycle of the project's own proof.
     - own proof logs of record W2 (``make mutant-proofs``): both copies start in reset for 12 steps and both resets are free in every later step
   * - M3
     - A later change to a run moves where a strip wraps, so a survivor answered earlier by a check at that wrap survives again, and no draw other than the default is repeated.
     - After the last bench change, seeds 1 to 12 of every variant are drawn again at one commit, and that draw gives the release figures.
     - run W3: the default draw and seeds 1 to 12 of every variant at 9da2d89, the release commit; no survivor answered by a test came back and none was new
   * - M4
     - The dose ceiling copy's bench also runs at 7.27 ns (``gbr_dose_max``, in CI). A new check that predicts ``clk`` edges of the register port, tuned at 6.06 ns, fails at 7.27 ns when the bench lands.
     - Every changed run passes at both periods before a draw counts, and variant B is drawn at both levels.
     - every run of variants A, B and C at both periods with the bench of record W2; the bench checks of all five levels in run S15; variant B drawn at both levels at every seed in run W3; CI
   * - M5
     - A survivor in a high bit of a read-only count cannot be preset by any register that the host writes, and a force on an internal signal is barred by the design check and has no name in the netlist at gate level.
     - Configuration means only registers that the host writes through the register port. A counter beyond that stays listed with the run length that a test would need.
     - survivor tables of records W2 and W3: survivor 48 (``lines_done[9]``) stays listed with the 104,858 cycles that a test would need, and survivor 44 is reached through ``LINES``, which the host writes

13 Review of the memory test
============================

The plan of the memory test (specification, section 14) was reviewed
against the requirements and release 1.4 by working concrete cases through
it: the area against the frozen outline, the run count, the test-port
select rule through resets, the bits that no read register holds, the start
rule and the reset check. The findings below changed the plan before any
RTL was written. The covering runs are those of the level ``gbr_165_mbist``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 35 25

   * - ID
     - Failing case
     - Fix
     - Covered by
   * - N1
     - The frozen core is 1,992,393 um2 and the spare base placed at 55.8%. About 1,500 MBIST cells with about 350 scan flops add 27,000 to 34,000 um2, so placement reaches 57.2 to 57.5%, and the floorplan check's 52 to 56% window fails. Taking every spare island out frees only 6,087 um2.
     - The specification derives the MBIST area before the RTL, and the collars register only the narrow command. The level's utilization window is a written decision (section 14.6): its placement is judged against the figure from its trial synthesis, within 1 point and at most 58%, with the spare islands kept. The released levels keep 54 +- 2%.
     - run T2 (trial synthesis, 28,773 um2 of test logic, and placements through the global route); the level's floorplan check at 57.6% in run S17; run L1's global route, 63 gcell edges short of tracks, routed without a violation
   * - N2
     - One fault per run at one macro, and every kind in a bank and in a count memory, needs at least eight fault runs. Release 1.3's level has twelve runs and the command allows twelve. A fault in a word that a strip uses changes its doses.
     - One plusarg names up to one fault per macro, six at once. Three fault lists cover every kind, each in words that its run's strips never use, inside existing runs (section 14.7).
     - design check of the level in run S17 (twelve runs); runs ``refuse``, ``reset_core`` and ``reset_cfg`` with the failure bits and records of lists A, B and C
   * - N3
     - The kit's datasheet allows no operation in the cycle before and after a change of ``A_BIST_EN``. The test operates in every cycle, so a select that falls at once with an asynchronous ``rst_n`` breaks the rule at every mid-test reset.
     - ``A_BIST_MEN``, ``A_BIST_WEN`` and ``A_BIST_REN`` fall with the reset at once, and ``A_BIST_EN`` falls at the second ``clk`` edge after it, inside the 120 ns reset. The models' assertion stays active through resets.
     - run ``reset_core`` with the select assertion at every macro, in run S17 on RTL and on both netlists
   * - N4
     - Bits 47:44 of the count memories have no read register, so a stuck-at 1 at bit 45 passes a test that claims every bit.
     - Collar C loads ``A_DOUT[47:44]`` of both count memories into eight flops of its own. Those pins have no other load.
     - lists A and C, with faults at bits 45, 44 and 44 of the count memories, in runs ``refuse`` and ``reset_cfg``
   * - N5
     - Requiring the input buffer empty refuses the test in a system whose source keeps two beats of the next strip waiting (interface specification, section 3.3), and protects nothing, since no beat reaches the memories without an accepted strip.
     - A start is accepted with no strip running and no write in progress. ``s_axis_tready`` is low through the test, and waiting beats stay.
     - run ``mbist``: a start with a ``tuser`` beat waiting, then a strip with exact doses (run S17)
   * - N6
     - A mid-test reset of a fault-free test leaves no failure bit or record set, so a result that a reset fails to clear still passes.
     - The reset check follows a failure that has been recorded, and reads ``MBIST_STATUS`` and ``MBIST_FAIL`` at their reset values.
     - run ``reset_core`` after list B's first failure (run S17)
