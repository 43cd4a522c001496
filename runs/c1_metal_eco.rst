.. ---------------------------------------------------------------------------
.. c1_metal_eco.rst    Metal-only change of the CLAMPED flag
.. ---------------------------------------------------------------------------

==========================================
C1 to C3: the metal-only change of the flag
==========================================

Runs C1 to C3 made the ``CLAMPED`` change on the final layout of the base by
``make metal-eco`` (level ``gbr_165_metal``): spare pins connected by the
map flow/metal_eco_map.txt, the changed nets routed in a session of their
own with every other wire held, and the result spliced into the layout
(specification, sections 13.4 and 13.5).

Runs
====

=====  ======  ========================================  =============================================
Run    Base    Map                                       Result
=====  ======  ========================================  =============================================
C1     B1      islands 19, 15 and 14, 13 spares          equivalent and frozen layers kept; the session
                                                         could not write its DEF with held wires
C2     B2, B3  islands 19 to 21, 15 to 17, 12 and 14     router shorts at spare pins under held Metal2
                                                         wires, a tie's Metal1 fault, setup misses of
                                                         0.148 and 0.286 ns, and one tap of the wrong
                                                         polarity
C3     B3      islands 20, 15, 17 and 14, 14 spares      SIGNOFF PASS
=====  ======  ========================================  =============================================

Findings
========

- C1: the held wires were first written as special wires with the router's
  patches as they are, and the DEF writer refused a patch of 175 by 25 nm
  (ODB-0465). Grown by one unit, the patches left the 5 nm grid, and grown
  by one grid step they left slivers that the router counted as faults of
  the held nets. The session now removes the held wires before it writes
  its DEF, and takes only the routed nets from it. With that, C1 was
  equivalent to the patched synthesis and kept Metal5 and TopMetal1, with
  33 nets routed; it had not yet checked the router's faults.
- C2: with the faults checked, the router left shorts where a spare's input
  lies under a held Metal2 wire of another net (``a21oi`` of islands 15 and
  16, ``o21ai`` of island 21). An input taken from the ``inv`` next to a
  tie cell left a Metal1 spacing fault of that tie's net against the ground
  rail (islands 14 and 17). The map now takes spares with no held Metal2
  wire over them and leaves the first inverter of an island on its tie.
  Timing then missed twice: the event's ``o21ai_1`` drove 600 um of wire to
  the flag in 1.33 ns (-0.148 ns at the flag), and the ID term in island
  12, 220 um from the read multiplexer, cost -0.286 ns at
  ``read_hold_q[0]``. Two spare inverters now drive the event's wire, and
  the ID term stands in island 14 beside the multiplexer. The project's
  final equivalence proof then failed (eqcheck exit 2), naming the clear:
  on base B3 the net ``_1752_`` carries the complement of ``hold_wdata[1]``,
  which it carried true on B1, and its true copy runs on Metal5. The clear
  is now taken from the complement directly, without the inverter.
- C3: sign-off's equivalence with the patched synthesis, its frozen check
  of base layers, placement, pins, outline and the Metal5, TopMetal1, Via4
  and TopVia1 layers, and the goals all passed.

Figures of C3
=============

Sign-off gave **SIGNOFF PASS** at level ``gbr_165_metal``: 32 checks
passed, among them rebuilt (the committed LEF and models), frozen (base
layers, placement, pins, pin order, outline and the four held layers),
equiv with the patched synthesis, rtl with the patched RTL, the bench with
the flag's two runs, goals and the four planted faults of the change; levels
not applicable, the record written. The own checks passed on the final
layout but one: scan shift, four-state, insertion delay, idle power, IR
from bumps, the final equivalence proof (eqcheck, exit 0), the floorplan
check and the spare check (14 of 14 used spares in kind and place) passed,
and the view timing check failed on one figure in each mode (below).

=================================  ==========  ==========  ==========
Slack (ns)                         Slow        Typical     Fast
=================================  ==========  ==========  ==========
Setup, ``func``                    +0.220      +1.119      +1.618
Setup, ``shift``                   +0.596      +2.832      +4.051
Hold, ``func``                     +0.165      +0.113      +0.068
Hold, ``shift``                    +0.220      +0.116      +0.068
=================================  ==========  ==========  ==========

Setup and hold in ``func`` equal the base's, so no rerouted net took a
neighbour's margin. Setup in ``shift`` fell from +1.065 to +0.596 ns at the
slow corner, on the path from the register port's address into
``read_hold_q[0]`` through the new ID term, timed in shift mode.

=====================================  ===================================================
Figure                                 C3
=====================================  ===================================================
Spares used                            14: 5 nand2 or nor2 as gates, one nor2 and one
                                       nand2 as inverters, 2 inv, 2 o21ai, 1 a21oi,
                                       1 sdfrbp (the flag), in islands 20, 15, 17 and 14
Cells added, removed, moved, resized   0, 0, 0, 0
Nets rerouted                          34 (13 signal nets, 7 tie nets, 14 new nets)
Layers changed                         Metal1 to Metal4 and Via1 to Via3 only
Longest new net                        ``eco_clamp_event_n``, 819.6 um, +0.593 ns setup at
                                       the flag (flow, slow corner)
Worst new endpoints, flow              ``read_hold_q[0]`` +0.508 ns setup; the flag +0.217 ns
                                       hold at the fast corner
Mean ``clk`` arrival at port registers  2.405 / 1.550 / 1.076 ns (slow / typical / fast)
Mean ``cfg_clk`` arrival               0.408 / 0.263 / 0.177 ns
Power at typical                       105.5 mW, of which 45.1 mW SRAMs
Idle / full load                       8.3% (4.99 / 60.04 mW)
=====================================  ===================================================

The view timing check compared 1,536 figures of the models with sign-off
and found two outside its tolerance: the hold at ``s_axis_tvalid`` at the
fast corner, in both modes, reads -0.812 ns in the models and -0.800 ns in
sign-off, 12.4 ps apart against 10 ps. (An earlier version of this record
had the two figures the other way round.) The change does not touch that
input, and the grade's models passed the same check. Run K1 later found
the cause in how the router's timer reads one gate of the base's layout,
not in the input's wire, and cured it in the change's view settings.

The picture doc/images/gbr_165_metal.png shows the used spares and the
routed nets (``make metal-picture``). It was drawn again from run S9's
layout, which equals C3's, with the used spares enlarged and their islands
numbered, and the untouched islands outlined faintly. The views of run C3 and their
checksums are in the README.
