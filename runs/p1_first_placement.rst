.. ---------------------------------------------------------------------------
.. p1_first_placement.rst    First placement at six lanes
.. ---------------------------------------------------------------------------

=====================================
P1: first placement at six lanes
=====================================

The full RTL at ``LANES`` = 6 was synthesized, floorplanned at 54% from its
own area and placed globally with scan flops and the twelve root clock
gates in (``make place``, flow of commit 7e314c3).

Synthesis gave 38,149 cells, 36,120 without buffers and ties, against
30,100 planned. The footprint generator (8,117) and the dose output (8,238)
are the excess. The core came out at 1,722.72 by 1,232.28 um.

Setup closed with 0.654 ns to spare. The nearest paths are long because of
the RTL: a select and a 32-bit add into the generator's next-line y, and the
single-stage half products of the dose gain.

===========  ===========================================  ===========================================
Slack (ns)   Start                                        End
===========  ===========================================  ===========================================
+0.654       ``u_footprint_gen.next_wraps``               ``u_footprint_gen.next_y_next_line[31]``
+0.657       ``u_regs.gain_q[2]``                         ``u_dose_out.d1_product_low[0][25]``
+0.667       ``u_regs.dxdj_q[0]``                         ``u_footprint_gen.line_step_x[31]``
===========  ===========================================  ===========================================

Two faults of the flow were found and fixed on the way to this run. A
placement that kept the channel density limits through legalization moved
SRAM drivers up to 230 um from their pins and missed setup at ``A_MEN`` and
``A_ADDR`` by 2.2 to 2.9 ns, so the limits now hold only during global
placement. Metal5 core straps of 1.6 um left channels that the grid could
not repair, so they are 1.2 um wide, midway between rails.

The global-route estimate showed no overflow: 492 gcell edges lie over the
adjusted capacity by 633 tracks in all, each with free tracks left, mostly
north-east of the stack where lanes 2 and 3 sit.

Open after this run: the SRAM ``A_DOUT`` pins break the capacitance limit of
their Liberty view at 304 drivers (the limit of 0.064 pF sits at the edge of
its own table), lanes are not yet steered half west and half east of the
stack, and hold is repaired only after the clock tree.
