.. ---------------------------------------------------------------------------
.. g1_grade_layout.rst    First whole layout of the 165 MHz grade
.. ---------------------------------------------------------------------------

=============================================
G1: first whole layout of the 165 MHz grade
=============================================

The grade was taken from the trial's placement (run T1) through the tree,
global and detailed route, the release's ECO stage and the views, with the
settings that the trial left unchanged (``make grade-eco grade-views``,
commit f919f0a), and judged by a whole sign-off run of level ``gbr_165``.
A second pass (G1b, commit bd58e7e) added the pin-access stage below and
was judged again.

Stages
======

The slack of each stage at the slow corner (setup, ``func``) and the fast
corner (hold) is given below. Before the tree the clocks are ideal and hold
is unrepaired.

=======================  ==========  ==========  ==================================
Stage                    Setup (ns)  Hold (ns)   Source
=======================  ==========  ==========  ==================================
Placement                −1.860      −0.301      flow's timing, ideal clocks
Clock tree and repair    +0.318      +0.100      repair hook behind the tree
Global route             +0.303      +0.051      flow's timing, global-route wires
Routed, ECO's timing     +0.279      +0.030      flow/eco.tcl, which found nothing
                                                 under its margins
Sign-off                 +0.267      +0.028      ``signoff run``
=======================  ==========  ==========  ==================================

The global route left 1,489 gcell edges over their adjusted capacity by
2,335 tracks, each with free tracks, so no overflow. The router laid the
design with no violation by its own check.

Findings
========

The first sign-off run gave 30 passed checks and failed two.

- ``routing``: one Metal1 spacing fault on ``u_band_writer.row[1]`` at
  (1022.68, 254.94) um, in each of sign-off's tilings. The flop's Q pin is
  an L of two Metal1 rectangles, and the inverter that it drives
  (``rebuffer9270``) abuts it with its input at the far side. The router
  entered the pin along the row and patched the corner with a 30 nm
  rectangle, which leaves a notch that sign-off's check counts and the
  router's own check passes. Routed again with seeds 1, 2 and 3, the net
  took the same wires. Mirrored in place, the inverter faces the pin with
  its input and the router runs one straight wire (``signoff run --only
  routing`` passed on that layout). The grade's pin-access stage
  (flow/pin_access.tcl) now mirrors the inverter on the routed layout
  ahead of the ECO; it checks that the cell is still on that net.
- ``faults``: the bench fault's patch did not say in its first line that it
  is a deliberate test bug. The line was added.

The flow's timing stood within 0.012 ns (setup) and 0.002 ns (hold) of
sign-off's, inside the spread that set the repair margins (0.023 and
0.018 ns), so the grade keeps them.

The dose output's stages lie along the path from the lanes (x = 84 to
937 um) to the east pins: product registers at x = 1,060 to 1,580 um,
D2 at 1,480 to 1,640 um and ``m_dose_data`` at 1,620 to 1,660 um (10th to
90th percentile).

The LEF of the grade has release 1.1's size and all 209 pins, signal and
supply, with the same layers and rectangles.

Figures of G1b
==============

Run G1b gave **SIGNOFF PASS** at level ``gbr_165``: 32 checks passed, levels
and record not applicable (the record check wrote the figures). Every own
check passed on the layout. The slack of each mode and corner is given
below, with the worst path of each.

=====  ======  ==========  =========================================================  ==========  =========================================================
Mode   Corner  Setup (ns)  Worst setup path                                           Hold (ns)   Worst hold path
=====  ======  ==========  =========================================================  ==========  =========================================================
func   slow    +0.267      ``s_axis_tvalid`` to ``u_stream_in.entry[0][4]``           +0.209      ``u_band_store.wr_counts[42]`` to the odd counts' ``A_DIN``
func   typ     +1.136      same                                                       +0.100      ``u_band_writer.hold`` to ``u_footprint_gen.op_valid``
func   fast    +1.652      same                                                       +0.028      same
shift  slow    +1.155      ``u_cfg_port.hold_address_q[4]`` to ``read_hold_q[0]``      +0.214      scan link ``u_band_store.wr_words[224]`` to ``bc_words[225]``
shift  typ     +3.198      same                                                       +0.100      ``u_band_writer.hold`` to ``u_footprint_gen.op_valid``
shift  fast    +4.287      same                                                       +0.028      same
=====  ======  ==========  =========================================================  ==========  =========================================================

The worst setup path is an input: ``s_axis_tvalid`` has 2.54 ns inside the
block after its 3.3 ns budget and the uncertainty, and reaches the stream
input's entry enables. The worst hold path starts at the writer's hold
register, a stall source on the early branch that leads the leaf registers,
and ends at the generator's operand valid.

===========================================  ===============  ===============
Figure                                       Release 1.1      Grade (G1b)
===========================================  ===============  ===============
Logic cells                                  31,896           32,724
Placed cells, final                          39,833           40,160
Utilization, placement / final               55.2% / 56.9%    55.5% / 57.1%
Insertion delay, latest leaf (own check)     2.554 ns         2.511 ns
Mean ``clk`` arrival at port registers,      2.430 / 1.556 /  2.390 / 1.507 /
slow / typ / fast                            1.074 ns         1.023 ns
Port registers from the mean, slow           0.321 ns         0.394 ns
Idle / full-load cell power                  7.4%             6.9% (4.06 /
                                                              58.65 mW)
Power at typical, ``workload``               88.7 mW          104.1 mW
IR drop, pins / bumps (VDD)                  0.11% / 0.15%    0.14% / 0.19%
Throughput, skid                             99%, 2 beats     99%, 2 beats
Dose rate at full load                       680.6 M/s        816.8 M/s
===========================================  ===============  ===============

The dose rate is the throughput (99% of the formula) times five doses a
beat times the clock.
