.. ---------------------------------------------------------------------------
.. p2_five_lanes.rst    Placement at five lanes
.. ---------------------------------------------------------------------------

================================
P2: placement at five lanes
================================

Run P1 counted 36,120 cells at six lanes. At five lanes synthesis gave
31,658 (commit ea31420), nearest the planned 31,000, so ``LANES`` was set
to 5 and the block placed again (``make place``, commit cb2417d, whose
synthesis gave 31,802 cells).

The die is 1,687.20 by 1,217.16 um with a core of 1,668.00 by 1,194.48 um,
and the placed utilization is 55.2% (54% at the floorplan). All 4,461
flip-flops are scan flops in nine chains. The placed netlist was proved
equal to the RTL with ``scan_en`` held low.

Setup closes with 0.108 ns to spare. The worst path now runs from the low
mark of the generator through the writer's room test into the enables of
the 256-bit group staging register, which is a candidate for a registered
room flag if the margin is lost after the tree.

==========  ============================  ==================================  ==========
Mode        Setup WNS (ns)                Worst endpoint                      Hold (ns)
==========  ============================  ==================================  ==========
func        +0.108                        ``u_band_writer.write_words[113]``  −0.726
shift       +0.764                        --                                  +0.108
==========  ============================  ==================================  ==========

Before and after the change of lane count:

=====================  ==========  ==========
Figure                 P1 (6)      P2 (5)
=====================  ==========  ==========
Cells, synthesis       36,120      31,802
Scan flops             4,935       4,461
Core (um)              1,722.72 x  1,668.00 x
                       1,232.28    1,194.48
WNS func (ns)          +0.654      +0.108
Edges over capacity    492         83
=====================  ==========  ==========

The global-route estimate has no overflow: 83 gcell edges lie over the
adjusted capacity by 95 tracks, each with free tracks left. The capacitance
misses at the SRAM ``A_DOUT`` pins remain, as in P1.

.. figure:: ../doc/images/gbr_placed_p2.png

   Placed layout of P2, drawn by ``make picture``.
