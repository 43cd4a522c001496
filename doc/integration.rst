.. ---------------------------------------------------------------------------
.. integration.rst    Notes for placing gbr in the chip
.. ---------------------------------------------------------------------------

===================================
Toowoomba-GBR integration notes
===================================

1 Block
=======

``gbr`` is one flat hard macro on IHP SG13G2 with six SRAM macros inside.
The controller carries four copies, one per 1,024-pixel swath. Each copy is
independent, with its own streams, register port and resets.

2 Views
=======

``make views`` builds the hand-off views into build/views/. None of them is
committed. The views are listed below.

=============  ============================================================
View           Contents
=============  ============================================================
GDS            Layout with the standard cells and SRAMs merged
LEF            Abstract with pins, obstructions on Metal1 to Metal5 and
               TopMetal1, and the supply pins
Liberty        Timing views at the slow (1.08 V, 125 C) and fast (1.32 V,
               −40 C) corners, each written in a session of its own from
               constraints without a driving cell
Netlist        Verilog of the final layout
SPEF           Parasitics of the final layout, per corner
SDC            Constraints of the ``func`` and ``shift`` modes
=============  ============================================================

3 Physical
==========

The source stream pins are on the west edge, the dose stream pins on the
east edge, and the register port, clocks, resets and scan pins on the south
edge. Signals use Metal1 to Metal5. The supply pins are TopMetal1 straps
(``VDD``, ``VSS``). TopMetal2 is free for the chip's grid and routing over the
block. The static IR drop limit of 3% per rail covers the block alone; the
chip's own drop down to the TopMetal1 pins adds to it and must be budgeted at
the top.

4 Timing
========

The port budgets outside the block are 3.3 ns on ``s_axis_``, 2.9 ns on
``m_dose_`` and 10 ns on ``cfg_`` (on ``cfg_clk``), counted from the mean
clock arrival at the block's port registers. Each port has a flip-flop
straight behind it. ``clk`` and ``cfg_clk`` are asynchronous, and the block
carries every crossing between them itself. Drive the clock pins from the
chip's trees with no further balancing to the block's insertion delay, which
is at most 2.7 ns.

5 Resets and start-up
=====================

Both resets may be asserted at any time, and must be held low for at least
120 ns with both clocks running. Release them in either order. A strip is
started by register writes only after both resets are released
(interface specification, section 7).

6 Dose link
===========

The modulator FIFO must accept every beat on which ``m_dose_valid`` is high.
At most two beats follow the cycle in which ``m_dose_stop`` rises, within the
FIFO's skid of four.
