.. ---------------------------------------------------------------------------
.. t1_grade_trial.rst    Trial of the 165 MHz grade
.. ---------------------------------------------------------------------------

============================================
T1: trial synthesis and placement at 6.06 ns
============================================

The patched copy (release 1.1's function) was synthesized at 6.06 ns with
the release's synthesis settings and constraints that differ only in the
period (``make grade-synth``, commit f919f0a), and placed in the frozen
outline with release 1.1's pins, scan flops, clock gates, 5% derates and
0.22 ns setup uncertainty (``make grade-place``). The release's floorplan,
macro stack, channels and placement settings were kept, to measure what the
shorter period alone costs.

Synthesis
=========

Synthesis met 6.06 ns by its own estimate except on the count memories'
read path (−0.08 ns), which the early SRAM clock of the tree covers by
1.0 ns. The cells per unit against release 1.1's synthesis at 7.27 ns are
given below (buffers and ties aside, area with each flop counted as its scan
twin).

======================  =============  =============  ===========  ===========
Unit                    Cells 7.27 ns  Cells 6.06 ns  Area 7.27    Area 6.06
                                                      (um2)        (um2)
======================  =============  =============  ===========  ===========
``u_footprint_gen``     7,487          7,839          114,529      117,530
``u_dose_out``          7,011          7,364          87,559       89,383
``g_lane[0..4]``        10,680         10,627         185,296      184,550
``u_band_store``        1,620          1,593          65,908       68,945
``u_band_writer``       1,806          1,901          38,821       38,692
``u_regs``              2,237          2,297          42,406       43,012
``u_stream_in``         590            609            12,661       12,666
``u_cfg_port``          246            246            6,670        6,673
Rest                    219            248            6,489        6,638
Total                   31,896         32,724         560,339      568,089
======================  =============  =============  ===========  ===========

The grade has 828 more logic cells (+2.6%) and 1.4% more cell area. The
generator and the output stage grew most (+352 and +353 cells), the two
units whose paths had the least slack in release 1.0 (specification,
section 12.2). The synthesized netlist fills 54.3% of the frozen
core, inside the window of 52 to 56% that flow/floorplan.py applies.

Placement
=========

The placed design fills 55.5% of the core by the floorplan check (55.2%
for release 1.1), and every row of the check passes: outline, macro stack,
keep-outs, pin edges, pin places and nine balanced chains. Its slack at the
slow corner, with ideal clocks and before the tree's repair, is given below
against release 1.1's patched RTL placed by the release flow at 7.27 ns.

=========================  ===============  ===============
Figure                     Release 1.1      Grade
                           (7.27 ns)        (6.06 ns)
=========================  ===============  ===============
Setup WNS, ``func``        −0.184 ns        −1.860 ns
Failing endpoints          4                91
Setup WNS, ``shift``       --               +1.258 ns
Utilization, placed        55.2%            55.5%
=========================  ===============  ===============

The failing endpoints of the grade fall into the groups below.

======================================  =========  ========  ==============================================
Group                                   Endpoints  WNS (ns)  Cause
======================================  =========  ========  ==============================================
Writer's row count (``row``)            4          −1.860    a 2.1 ns slew on one weak gate into a far
                                                             flop, left for the repair behind the tree
Writer's word ones (``word_ones``)      20         −0.682    stream read pointer through the popcount of
                                                             the incoming word
Writer's staging (``write_words``)      13         −0.607    room test into the staging enables
Generator low mark (``low_mark``)       3          −0.229    next-line arithmetic of the generator
Writer's beat count (``beat``)          2          −0.200    as the word ones
Count memories' read registers          48         −0.033    SRAM access of 5.5 ns, before the early
                                                             branch gives it 1.0 ns
Generator next line                     1          −0.016    next-line row and fraction
======================================  =========  ========  ==============================================

The dose output's product, which limited release 1.1 at placement, does not
appear: synthesis at the new period built it faster, and placement spreads
its registers from x = 1,060 to 1,660 um between the lanes and the east pins.
Every group is one that the repair behind the tree or the tree's early
branch reaches. No floorplan, tree or synthesis change was made before the
first whole layout; run G1 confirms that choice.
