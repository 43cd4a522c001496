.. ---------------------------------------------------------------------------
.. r1_first_route.rst    First clock tree, route and GDS
.. ---------------------------------------------------------------------------

=====================================
R1: first clock tree, route and GDS
=====================================

The placement of P3 was taken through the clock tree, global and detailed
routing, fill and the GDS (``make place cts route finish``). The tree
builder was asked for a lead of 1.0 ns on the six SRAM clock pins and on
both stall sources, the stop register ``u_dose_out.stop_q`` and the
writer's hold register ``u_band_writer.hold``, which it built as skew. The
eleven root clock gates took their place on the same early part of the
tree. Timing was repaired at both corners only behind the tree, after the
constraints had been read again with propagated clocks.

The global route had no overflow (2,893 gcell edges over the adjusted
capacity by 5,545 tracks, each with free tracks), and the detailed router
ended with no violation. The layout checks of the sign-off command
(``--only slack,electrical,clocks``) then failed on two items:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
        u_band_writer.write_words[126]$_DFFE_PP_/Q 304.1 fF (at most 300)
   fail port_skew/func/slow_1p08V_125C/clk: 1.0459 ns (at most 0.5),
        u_dose_out.stop_q$_DFF_PN0_/CLK at 1.34, mean 2.386

The stop register samples ``m_dose_stop`` and is therefore a port register,
which must stay within 0.5 ns of the mean arrival that the port budgets
count from, so a lead of 1.0 ns cannot stand there. The capacitance miss is
the sign-off extraction at the slow corner (about 11% above the flow's
model) on a net that the flow's repair had left 1.4% below the limit.

======================================  ===============
Figure                                  R1
======================================  ===============
Setup slack, sign-off, slow             +0.625 ns
Hold slack, sign-off, fast              +0.064 ns
Port skew at ``clk``, slow              1.046 ns
Largest load, slow                      304.1 fF
Router violations                       0
======================================  ===============
