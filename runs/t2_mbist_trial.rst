.. ---------------------------------------------------------------------------
.. t2_mbist_trial.rst    Trial of the memory test level
.. ---------------------------------------------------------------------------

=====================================================
T2: trial synthesis and placement of the memory test
=====================================================

The memory test's RTL (the sources of eco/mbist/1_design.patch, which
differed from the committed patch in one comment) was synthesized at
6.06 ns with the grade's synthesis settings and placed in the frozen
outline by the spare base's flow with release 1.3's pins, scan flops,
clock gates, spare islands, 5% derates and 0.22 ns setup uncertainty. Each
variant was taken through the tree and the global route in a build folder
of its own, and judged there against the spare base's own placement and
global route from release 1.4's clean build (run S15).

Synthesis
=========

The netlist has 34,516 cells and 598,079 um2 (each flop counted as its
scan twin) against 32,724 cells and 568,089 um2 for the spare base, and
fills 55.8% of the frozen core against 54.3%. The test's own units are
given below. The specification's estimate (section 14.6) was about 1,270
cells, 247 flops and 29,400 um2.

===========================  =====  =====  ==========
Unit                         Cells  Flops  Area (um2)
===========================  =====  =====  ==========
``u_mbist``                  241    116    8,548
``u_band_store.u_collar_a``  538    31     7,223
``u_band_store.u_collar_b``  494    31     7,000
``u_band_store.u_collar_c``  332    39     6,002
Total                        1,605  217    28,773
===========================  =====  =====  ==========

Placement and global route
==========================

The variants and their figures are listed below. HPWL is the placer's
final figure, the wire and the gcell edges short of tracks are the global
router's, and the slack is the flow's at global route (slow setup, fast
hold).

=====  ================================================  =======  =======  ==========  =====  =========  =======  =======
Run    Collars                                           Channel  HPWL     Wire (m)    Short  Tightest   Setup    Hold
                                                         limit    (m)                  edges             (ns)     (ns)
=====  ================================================  =======  =======  ==========  =====  =========  =======  =======
base   (spare base, run S15)                             40%      2.17     3.31        2      101%       --       --
T2a    left to the placer                                40%      --       3.69        208    113%       +0.416   +0.085
T2b    regions of the channels, from global placement    45%      2.71     5.49        --     137%       --       --
T2c    regions, before the placement the chains follow   45%      2.69     5.07        301    134%       −2.104   +0.001
T2d    registers along the channels' middle rows         45%      2.39     3.61        356    116%       +0.167   +0.053
T2e    as T2d                                            55%      2.36     3.61        63     104%       +0.483   +0.078
T2f    as T2d, and the logic placed by script            45%      2.45     3.67        346    106%       +0.230   −0.015
T2g    as T2f                                            55%      2.41     3.65        207    108%       +0.175   −0.058
=====  ================================================  =======  =======  ==========  =====  =========  =======  =======

T2a placed at 57.5% of the core, inside the level's window (57.3 +- 1%,
at most 58%). With ideal clocks its worst setup path was −0.232 ns in the
output stage's product, as in the base, and the worst of the test's own
was −0.025 ns at collar C's flops of bits 47:44, the count memories' read
that the tree's early branch covers. At global route every end met, but
the router counted 208 gcell edges short of tracks against 2 in the base,
mostly at the west mouths of the three channels. The collars' cells had
been placed there (medians at x = 372 to 517 um, while the channels run
from x = 451 to 1,236 um), between the read registers and the lanes that
share their nets, and channel C had 37% of its area in cells at a limit of
40%.

Regions of the channels (T2b, T2c) kept the collars inside, but the
placer treated an inclusive region as closed to every other cell: channel
A held 538 collar cells and none of the 266 registers at the pins that it
holds in the base, so the registers moved out and the wire grew by half.
T2b stopped in global routing (GRT-0116), with 1,074 nets to cross the
strip north of the stack. Regions were dropped.

Registers placed along each channel's middle rows before the placement
that the chains follow (T2d) held the collars' flops and chains in the
channels, but their logic still went to the mouths. Raising the channels'
density limit to 55% (T2e) gave that logic room nearer the pins and cut the
short edges to 63. Placing the logic by script as well (T2f, T2g) moved the
crowding into the middle of channel C and gained nothing. The level takes
T2e's settings: collar registers along the channels, channel C 60 um high,
and a density limit of 55%.

Not done
========

The collars' logic still clusters at the channels' west mouths, as the
level's picture shows. Nothing in the placement holds it nearer its read
registers, and a tighter channel route was not tried.
