.. ---------------------------------------------------------------------------
.. design_review.rst    Review findings on the plan and their cover
.. ---------------------------------------------------------------------------

==========================
Toowoomba-GBR plan review
==========================

1 Findings
==========

The plan was reviewed against the requirements by working concrete cases
through it. The table below keeps each finding that was shown with a failing
case, the fix that the specification now carries, and the bench run or layout
run that covers it. Bench runs are named by their ``+test`` argument.

=====  ========  ==============================================================  ===============================================================  ==========================================
ID     Severity  Failing case                                                    Fix                                                              Covered by
=====  ========  ==============================================================  ===============================================================  ==========================================
R1     serious   Advance gated the writer's own SRAM enable and clock, so the    Advance enables the read pipeline only. Writer, stream input,    ``workload`` (holds during traffic, idle
                 first write cycle hung the block. Idle clocked every flop, and  register file and port run on their own activity. Gates take     window), ``stop`` (long stop, skid)
                 a held stop resent the last beat.                               their region's busy bits. ``m_dose_valid`` is loaded every
                                                                                 cycle with advance and beat ready (spec 4.4, 6).
R2     serious   A read waiting in the address register lost its row to the      Low mark of the whole line, latched at its start and moved only  ``warp`` (rotated strips, long stops at
                 writer during a stop, a small rotation let the writer overrun   after the line's last read advanced. Writes only while a strip   line ends), ``strips`` (back-to-back
                 the next line's rows, and nothing was checked between lines or  runs, row 0 only at ``tuser``, two-line span checked at start    strips, rows before a start)
                 strips.                                                         (spec 3.5, interface 3.2).
R3     serious   A footprint ending at x = 1024.0 needed C[16] and word 16,      Edges clipped to 0 and 16384 sixteenths. Position on a word      ``edges``; model tests against the
                 and read the next slot's counts.                                boundary coded in the word below (spec 3.2, 3.3).                direct area
R4     serious   A line of 1,024 doses is not a multiple of six lanes, so        Packed without padding; a line-crossing beat takes two passes,   ``strips``, ``workload`` (every dose of
                 either padding or the next line's pixels broke every later      one per line (spec 3.4, interface 4.1).                          consecutive lines)
                 line.
R5     serious   A reset of one side cleared holding registers under a          Holding registers have no reset. ``cfg_ack`` needs the          ``core_reset``, ``cfg_reset``,
                 transfer, and the core reset gave an acknowledge with data of   synchronized core-running status. An access cut short by a       ``both_resets``
                 0 while the core was in reset.                                  core reset is performed after it (interface 7).
R6     serious   One weight per row served lanes at different heights, so a     The pass's middle lane gives the shared vertical extent, and a   ``warp``; ``refuse`` (code 5)
                 rotated strip gave wrong doses, and per-lane heights broke the  warp whose error would pass one quantum is refused (spec 3.4,
                 throughput formula.                                             interface 5.3 code 5).
R7     minor     Seven or eight lanes of 32 pixels exceed one window.            Kept: such a beat takes more passes, which the throughput        model tests (pass forming at 7 and 8
                                                                                 formula counts (spec 3.4, 3.7).                                  lanes)
R8     minor     Two rules for ``m_dose_valid`` disagreed in the first stalled   One rule: loaded every cycle with advance and beat ready         ``stop``
                 cycle.                                                          (spec 4.4).
R9     minor     ones() of −1 wrapped in unsigned arithmetic.                    Signed intermediate values (spec 3.3).                           ``edges`` (footprints inside one pixel)
R10    minor     The SRAM read budget left 0.85 ns with an enable mux.           Read registers at the pins, enabled through a clock gate, and    placed timing at the slow corner
                                                                                 the early SRAM clock (spec 4.2, 6).                              (runs/)
R11    minor     The core at 1,680 by 1,200 um gave 57 to 59% utilization.       Outline recomputed from the first synthesis (spec 5.1).          floorplan check (utilization)
R12    minor     Channel heights were not budgeted.                              Channels A and B about 90 um, C about 50 um (spec 5.2).          global-route congestion of the first
                                                                                                                                                  placement (runs/)
=====  ========  ==============================================================  ===============================================================  ==========================================

2 Second review
===============

A second reading of the plan found the cases below. Each is now a rule of the
specification and a directed bench case.

=====  ==============================================================  ===============================================================  ==========================================
ID     Failing case                                                    Fix                                                              Covered by
=====  ==============================================================  ===============================================================  ==========================================
S1     A tilted strip whose last line touches a row past the source    Footprints clipped to rows 0 to ``SRC_ROWS`` − 1; rows outside   ``edges``
       waited for a row that never comes, and row −1 read stale data.  are never read, and a pass with no rows gives 0 (spec 3.4).
S2     Rows left over from one strip became the next strip's first     Beats are discarded until the ``tuser`` beat after a start, and  ``strips``
       rows.                                                           after ``SRC_ROWS`` rows (interface 3.2).
S3     The last beat of a strip with a dose count that is not a        Sent at once with unused lanes at 0; the next strip starts in    ``strips``
       multiple of the lanes was undefined.                            lane 0 (interface 4.1).
S4     The word-boundary coding selected words outside the window or   P(i0 + 1) uses the word below only on a boundary, P(i1) uses     ``edges``; model tests
       the row for some footprints, and one wholly right of the        its own word unless f1 = 0, and an empty footprint adds 0
       source read bit 0 of word 15.                                   (spec 3.3).
S5     Configuring or starting a strip while another runs was          Configuration writes and starts are refused while ``BUSY``,      ``refuse``
       undefined.                                                      with status bits, so a running strip never sees a change
                                                                       (interface 5.3, 6).
=====  ==============================================================  ===============================================================  ==========================================
