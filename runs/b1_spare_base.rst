.. ---------------------------------------------------------------------------
.. b1_spare_base.rst    Layouts of the base with spare cells
.. ---------------------------------------------------------------------------

=================================================
B1 to B3: the 165 MHz grade with spare cell islands
=================================================

Runs B1 to B3 laid the grade out again with the spare islands of the
specification, section 13.2, by ``make spare-eco`` (level
``gbr_165_spare``). Synthesis, floorplan, tree, margins and the router on
one thread are the grade's. Each run differs only in the islands' content.

Runs
====

=====  =======================================  ======  ==========  ===========  =============  ==================
Run    Islands                                  Cells   Area        Utilization  Latest clock   Result
                                                                    at placement leaf
=====  =======================================  ======  ==========  ===========  =============  ==================
B1     47 whole, a flop in every fifth          762     0.394%      55.8%        2.737 ns       insertion delay
                                                                                                fails
B2     47 whole, a flop in every third of the   760     0.387%      56.1%        2.523 ns       floorplan check
       grids beside the stack                                                                   fails
B3     24 whole in those grids (8 flops),       645     0.306%      55.8%        2.506 ns       SIGNOFF PASS
       23 gate islands elsewhere
=====  =======================================  ======  ==========  ===========  =============  ==================

In B1 sign-off passed every check but its record (30 passed), and the
project's insertion delay check failed:

::

    Worst register spare_30_sdfrbp_0/CLK (clk, ungated) at 2.737 ns
    INSERTION DELAY FAIL: 2.737 ns at most, 0.404 ns at least, mean 2.524 ns over 4479 registers, limit 2.7 ns

The flops of the islands in the strip north of the stack and in the
channels stand alone, far from other registers, and took the latest leaves
(2.737 ns at island 30, 2.715 ns at island 45). The tree builder balanced
the rest of the tree towards them, so the band writer's registers reached
2.718 ns as well, against 2.511 ns in the grade. With the flops only in the
grids beside the stack (B2), among the lanes and the register file, the
latest leaf fell to 2.523 ns.

B2 then placed at 56.1% of the core, outside the floorplan check's window
of 54 +- 2%. Its spares took 0.387%, but placement repair added about
3,000 um2 more than in the grade (329 more rebuffering inverters and 163
more buffers), with 67 more fanout repairs. The same islands had placed at
55.8% in B1, so about 0.3% of the figure follows from where placement puts
the logic round the islands. B3 keeps whole islands in the grids beside the
stack and takes gate islands (nand2, nor2, inv pairs, a21oi, o21ai and a
diode, with two ties) in the strips, beside the count memories and in the
channels, where no change of the plan's kind needs a flop, a multiplexer or
a delay cell far from the logic. It placed at 55.8%, with no window widened.

Figures of B3
=============

Sign-off gave **SIGNOFF PASS** at level ``gbr_165_spare``: 30 checks
passed; rebuilt, levels and faults not applicable, and the record written
(runs/signoff.csv). Every own check passed on the final layout: scan
shift (9 chains of 84 to 550 flops), four-state, insertion delay, idle
power, IR from bumps, the final equivalence proof (eqcheck, exit 0), the
floorplan check and the spare check.

=================================  ==========  ==========  ==========
Slack (ns)                         Slow        Typical     Fast
=================================  ==========  ==========  ==========
Setup, ``func``                    +0.220      +1.119      +1.618
Setup, ``shift``                   +1.065      +3.107      +4.216
Hold, ``func``                     +0.165      +0.113      +0.068
Hold, ``shift``                    +0.220      +0.116      +0.068
=================================  ==========  ==========  ==========

=====================================  ===================================================
Figure                                 B3
=====================================  ===================================================
Spares                                 645 cells in 47 islands, 6,087.3 um2, 0.306% of the core
Largest distance to an island          137.5 um (``u_dose_out._11194_``, island 22)
Utilization, placement / final         55.8% / 57.4%
Cells                                  32,724 logic, 41,139 placed
Insertion delay                        2.506 ns at the latest leaf, 2.350 ns mean
Mean ``clk`` arrival at port registers  2.405 / 1.549 / 1.076 ns (slow / typical / fast)
Mean ``cfg_clk`` arrival               0.408 / 0.263 / 0.177 ns
Port skew                              0.347 ns
Idle / full load                       8.3% (4.99 / 60.01 mW)
IR drop, pins / bumps                  0.21% and 0.15% / 0.23% and 0.20% (VDD, VSS)
Power at typical                       105.5 mW, of which 45.1 mW SRAMs
Throughput, skid                       99%, 2 beats
=====================================  ===================================================

The flow's own timing on the final layout read +0.149 ns of setup and
+0.065 ns of hold, against sign-off's +0.220 and +0.068 ns. The flow stays
on the pessimistic side in both, inside the spread of 23 and 18 ps that set
the repair margins (runs M1 and M2), so the base keeps the grade's margins.
The worst setup path at the slow corner is ``s_axis_tvalid`` into the stream
input, as in the grade. The picture doc/images/gbr_165_spare.png shows the
islands (``make spare-picture``).

Not checked in these runs: the base's views, since release 1.3's views are
those of the change (run C3).
