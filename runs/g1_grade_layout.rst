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
