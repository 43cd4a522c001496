.. ---------------------------------------------------------------------------
.. integration.rst    Notes for placing gbr in the chip
.. ---------------------------------------------------------------------------

===================================
Toowoomba-GBR integration notes
===================================

1 Block
=======

``gbr`` is one flat hard macro on IHP SG13G2 with six SRAM macros inside,
1,687.20 by 1,217.16 um. The controller carries four copies, one per
1,024-pixel swath. Each copy is independent, with its own streams, register
port, clocks and resets. The figures below are those of release 1.1 (run
S4), which adds the dose ceiling to the layout of release 1.0 as an ECO,
unless another run is named. Where release 1.0 differs, its figure (run S3)
is given too. Both releases have the same outline, pins, pin order, power
grid and placement of every release 1.0 cell.

2 Views
=======

``make signoff`` builds the block from a clean checkout and ends with
``make handoff``, which fills build/views/ with the views below, the report
of the sign-off run that judged their layout, and a manifest
(MANIFEST.txt) with the checksum of each file and the commit it was built
from. ``make views`` builds the views alone from the current layout. The
LEF and the four timing models are also committed in views/, and sign-off
checks that each build reproduces them. The views of release 1.1 are built
the same way from the layout of its ECO (``make dose-max-views`` and
``make dose-max-handoff`` into build/dose_max/views/, committed in
views/dose_max/).

No view carries the date it was written, so a rebuild of the same layout
gives the same bytes and can be checked against the manifest. Only the
report and printed lines of the sign-off run differ from run to run, and the
manifest lists them apart. The layout itself repeated in three of four clean
builds of release 1.0: in run S4 the detailed router laid the wires of two
nets differently (nine lines of the DEF), with the same netlist, timing
models and sign-off figures, and so a GDS and SPEF of other checksums. The
final DEF's checksum in the manifest tells which layout a set of views
belongs to.

==============================  ================================================================
File                            Contents
==============================  ================================================================
``gbr.gds``                     Layout with the standard cells and SRAMs merged
``gbr.lef``                     Abstract: pins, obstructions on Metal1 to Metal5 and
                                TopMetal1, supply pins, antenna areas of every pin
``gbr_slow.lib``                Timing model of ``func`` at 1.08 V, 125 C
``gbr_fast.lib``                Timing model of ``func`` at 1.32 V, −40 C
``gbr_shift_slow.lib``,         Timing models of ``shift`` at the same corners
``gbr_shift_fast.lib``
``gbr.v``                       Netlist of the final layout (no fill, tap or diode cells)
``gbr_slow.spef``,              Parasitics of the final layout at the slow (max RC) and
``gbr_fast.spef``               fast (min RC) corners, in units of 1 pF
``gbr_func.sdc``,               Constraints of the ``func`` and ``shift`` modes, written out
``gbr_shift.sdc``               in full; they source no other file
``signoff_report.json``,        Report and printed lines of the sign-off run
``signoff_summary.txt``
``MANIFEST.txt``                Checksums, commit and verdict
==============================  ================================================================

Both SPEF files come from one extraction with the kit's pattern rules, which
are nominal only. Each corner therefore scales the capacitance alone, by
1.12 at the slow corner and 0.88 at the fast one, as sign-off does, and the
resistance is the same in both files. The scaled values are written out, so
a reader that drops the unit line still sees the corner.

Each timing model was written in a session with only its own mode and
corner loaded, from parasitics extracted as sign-off extracts them, and from
constraints without a driving cell on the inputs. Its arcs count from the
block's clock pins and hold the block's clock tree. Early times stand in the
arcs marked ``sdf_cond : "1'b1"``. The setup and hold arcs carry the 5% OCV
derate of the block's constraints; the clock-to-output arcs do not, so the
top derates the model like any cell. ``make view-timing`` reads the LEF and
each model as a top would, with the port budgets of section 5 in ``func``
and 10 ns at every port in ``shift``, and compares them with the block's own
sign-off of the same mode within 10 ps. At an input the models lump the
pin's wire into one load, which moves its arcs by up to the wire's own
delay, so the check allows each input the Elmore delay of its wire to the
farthest gate on top (68 ps at ``scan_in[5]``, 36 ps at ``scan_in[4]``,
under 3 ps at every other input except ``scan_in[3]``). The top keeps that
much margin at each input, which matters only at the scan inputs.

3 Pins and layers
=================

The signal pins are listed by edge in the following table. Every pin is on
the die edge. Signals inside the block use Metal1 to Metal5.

======  ==========  =====  ==============================================================
Edge    Layer       Pins   Interface
======  ==========  =====  ==============================================================
West    Metal3      68     source stream ``s_axis_``
East    Metal3      42     dose stream ``m_dose_``
South   Metal2      97     register port ``cfg_`` (with ``cfg_clk``, ``cfg_rst_n``),
                           ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``,
                           ``scan_out``
======  ==========  =====  ==============================================================

4 Supply and IR drop
====================

``VDD`` and ``VSS`` are 22 vertical TopMetal1 straps each, 3.2 um wide,
from the bottom to the top of the core, alternating every 37.8 um. The grid
below them uses Metal5 straps and Metal1 rails, and reaches the SRAMs'
Metal4 supply pins through Metal5. TopMetal2 is left free for the chip's
grid and its routing over the block. The chip joins the straps from
TopMetal2 with vias along their length.

The limit of 3% static drop per rail is shared between the block and the
chip, whose drops add. The block's own drop, on the power of the sustained
workload (88 mW at the typical corner, of which 38 mW are the SRAMs), is
given in the following table.

=================================================  ===========  ===========
Fed from                                           VDD          VSS
=================================================  ===========  ===========
Every TopMetal1 strap, ideal (sign-off)            0.11%        0.09%
Bumps on a 150 um grid, 20 um square, interval 2   0.15%        0.13%
(``make ir-bumps``)
=================================================  ===========  ===========

With the supply brought down to the straps at bump density, the chip may
spend about 2.85% of the supply on its own grid, package and bumps. The
bump figure is the flow's estimate on an assumed bump plan; the chip's own
analysis with its real bumps replaces it.

5 Clocks and port budgets
=========================

Both clocks enter on the south edge. ``clk`` runs at 137.5 MHz (7.27 ns) and
``cfg_clk`` at 50 MHz; they are asynchronous, and the block carries every
crossing between them itself. In scan shift both run at 25 MHz (40 ns).

The ``clk`` tree has an early branch: the six SRAM clock pins, the writer's
hold register and the eleven root clock gates lead the leaf registers by
about 1.0 ns, and the stop register by 0.3 ns, so that it stays within
0.5 ns of the port registers. The top must not balance its own tree to the
early branch. It drives the block's clock pins as the models state, and
balances the block's clock pin against its own registers that talk to the
block, taking the latency of the block's port registers from the models.
The insertion delay from the pin to the leaf registers is given in the
following table.

==============  ==============  ==============  ================================
Clock, corner   Earliest (ns)   Latest (ns)     Source
==============  ==============  ==============  ================================
clk, slow       1.32            2.55 to 2.71    own check and the flow's timing
clk, fast       0.61            1.18            the flow's timing
cfg_clk, slow   0.50            0.56            the flow's timing
==============  ==============  ==============  ================================

The limit of 2.7 ns at the slow corner is met by the own insertion-delay
check (2.554 ns at the latest leaf); the flow's own timing of the same
layout reads up to 2.71 ns. The earliest ``clk`` sinks are the early
branch.

The budgets outside the block are 3.3 ns each way on ``s_axis_``, 2.9 ns on
``m_dose_`` and 10 ns on ``cfg_`` (on ``cfg_clk``), with inputs driven by
``sg13g2_buf_2``, outputs loaded with 20 fF and minimum delays of 0. The
budgets count from the mean clock arrival at the block's port registers,
not from the clock pin, so the top balances its own registers on these
paths to that arrival, given in the following table (sign-off, run S4;
release 1.0 is within 1 ps).

==============  ============  ============  ============
Clock           Slow (ns)     Typical (ns)  Fast (ns)
==============  ============  ============  ============
``clk``         2.430         1.556         1.074
``cfg_clk``     0.526         0.333         0.223
==============  ============  ============  ============

Timed from the clock pin instead, with the budgets above and no such
balance, the ``s_axis_`` inputs would show about −2.0 ns of hold slack and
the ``cfg_`` inputs about −0.1 ns at the slow corner (``make view-timing``).
Every input goes straight to a flip-flop and every output comes straight
from one.

6 Antennas at the edge
======================

Every input pin has an antenna diode inside the block, placed in the core
beside the pin and joined to its net (``sg13g2_antennanp``, 2.02 um2 of
diffusion). The diodes of ``clk`` and ``cfg_clk`` are placed after the
clock tree. The LEF also gives each pin's antenna figures: the gate and
diffusion areas behind it and the partial metal and cut areas of the
block's own wiring, so a top router that checks antennas sees them. The
chip's router may therefore run long wires into any input pin. The kit's
antenna deck misses most antenna cases of nets that only a higher metal
joins to a driver; the diodes make those cases safe at the block's inputs,
whatever the deck reports.

7 Resets and start-up
=====================

``rst_n`` resets the core and ``cfg_rst_n`` the register port. Each is
asserted asynchronously, at any time, and released through a two-stage
synchronizer of its own clock inside the block. Each must be held low for at
least 120 ns with both clocks running. They may be released in either order.
``s_axis_tready``, ``m_dose_valid`` and ``cfg_ack`` stay low while the logic
behind them is in reset. What each reset does alone to an access in flight
is given in the interface specification, section 7. A strip is started by
register writes after both resets are released.

In release 1.1 ``rst_n`` also returns ``DOSE_MAX`` to 0xFF, which is no
ceiling, while ``cfg_rst_n`` leaves it. The host must therefore write
``DOSE_MAX`` again after every core reset, together with the strip
registers and before the next start. A driver that writes the ceiling only
once at start-up lets the strip after a core reset run with the full dose
range.

8 Test
======

Scan is full, with nine chains, all balanced within one flop per clock, and
no chain crosses a clock domain. They are given in the following table.

==========  ===========  ======================  ===========================
Chains      Clock        Scan ports              Length (flops)
==========  ===========  ======================  ===========================
0 to 7      ``clk``      ``scan_in[7:0]``,       548 to 549 (547 to 548
                                                 in release 1.0)
                         ``scan_out[7:0]``
8           ``cfg_clk``  ``scan_in[8]``,         84
                         ``scan_out[8]``
==========  ===========  ======================  ===========================

In the ``shift`` mode ``scan_en`` and ``test_mode`` are held high and both
clocks run at 25 MHz. The root clock gates are then forced open, the reset
synchronizers are bypassed and the SRAMs are disabled. In functional use
both are held low.

The SRAMs' BIST ports are tied inactive, so the block offers no direct
memory test. The SRAMs can only be exercised through the function: rows
written from the source stream and read back as doses of a known strip.
The chip's test program must supply such patterns, or a memory test at the
chip level must reach the SRAMs another way.

9 Dose link
===========

The modulator FIFO must accept every beat on which ``m_dose_valid`` is
high. At most two beats follow the cycle in which ``m_dose_stop`` rises
(``bench_skid_beats`` = 2 in the ``stop`` run), within the FIFO's skid of
four. In release 1.1 every dose is at most ``DOSE_MAX``; the ceiling adds no
cycle, so latency, throughput and skid are those of release 1.0, and the
``stop`` and ``workload`` runs measure them with the ceiling clipping part
of the doses.

10 Known limits
===============

- The SRAM timing and power use the kit's Liberty views of the macros at
  each corner; the SRAMs' insides are black boxes to DRC and LVS.
- The IR drop at the pins assumes ideal supplies on every TopMetal1 strap,
  and the bump figure an assumed bump plan.
- The timing models lump each pin's wiring into one load. ``scan_in[4]``
  and ``scan_in[5]`` reach their input buffers through long wires (0.12 and
  0.17 pF at the slow corner), where the ``shift`` models give up to 31 ps
  more hold slack, and as much less setup slack, than the block's sign-off,
  within those wires' delay of 68 ps at most (section 2).
- Sign-off's ``rtl`` check leaves 429 points of arithmetic (multipliers and
  popcounts) to random cycles; the final netlist is proved equal to the RTL
  by the project's own equivalence check.
- An offset in the stored running counts cannot be seen at the outputs,
  because the lanes use only their differences.
- The SRAMs have no test access of their own (section 8).
- In releases 1.0 to 1.4 a strip whose footprints read no source row takes
  the first ``tuser`` beat that arrives while it runs as its own row 0. If
  the next strip's rows arrive then, the first strip writes them and the
  next one waits for a ``tuser`` beat that has already been sent, until
  ``rst_n``. A driver of those releases must not start such a strip, or
  must hold the next strip's rows until it has finished. Release 1.5 mends
  this (section 14).
- In releases 1.0 to 1.4, ``rst_n`` falling within about a gate delay of a
  ``cfg_clk`` edge at which the register port answers an access can leave
  the port's state split between its old and new values. The access can
  then be performed twice or its acknowledge be taken by the next access,
  so a write after the reset may be lost. A chip that asserts ``rst_n``
  only while no access is in flight avoids it. Release 1.5 mends this
  (section 14).

11 165 MHz grade
================

Release 1.2 adds a grade of release 1.1 at 165 MHz (6.06 ns), level
``gbr_165``, with the same function, registers, cycle behaviour and port
protocol. It is a drop-in for the footprint: the outline, every pin's
place, layer and shape, and the supply pins of its LEF equal release 1.1's
(compared pin by pin in run G1). The timing at the chip is the grade's own.
Its views are built by ``make grade-views`` and ``make grade-handoff`` into
build/gbr_165/views/, with a manifest of their own, and its LEF and four
timing models are committed in views/gbr_165/. The models are read at a top
with ``clk`` at 6.06 ns.

The budgets outside the block are those of release 1.1 (3.3 ns on
``s_axis_``, 2.9 ns on ``m_dose_``, 10 ns on ``cfg_``), so the block keeps
2.54 ns of setup for its inputs and 2.94 ns of clock-to-output for its
outputs after the 0.22 ns uncertainty. The grade's tree gives another mean
arrival at the port registers, and the chip balances to the figures in the
following table (sign-off, run G1), not to release 1.1's.

==============  ============  ============  ============
Clock           Slow (ns)     Typical (ns)  Fast (ns)
==============  ============  ============  ============
``clk``         2.390         1.507         1.023
``cfg_clk``     0.362         0.237         0.165
==============  ============  ============  ============

The early branch leads the leaf registers by about 1.0 ns, and the stop
register by 0.39 ns at the slow corner, within 0.5 ns of the mean. The
insertion delay at the latest leaf register is 2.511 ns at the slow corner
(own check), against 2.554 ns in release 1.1.

Power at the typical corner, from the ``workload`` run at 6.06 ns, is
104.1 mW, of which 45.1 mW in the SRAMs, against 88.7 mW for release 1.1
at 7.27 ns. The static IR drop is 0.14% on VDD and 0.13% on VSS fed at the
pins, and 0.19% and 0.18% from the bump grid of section 4 (run G1b). The
grade's dose rate at full load is 816.8 million doses a second (99% of the
formula, five doses a beat, 165 MHz).

The figures of the grade in sections 1 to 10 that differ from release
1.1's are collected in the README's target table: setup and hold slack,
insertion delay (2.511 ns at the latest leaf), idle ratio (6.8% at the slow
corner, run I1), cells and power. Sections 3, 6, 7, 8 and 9 hold for the
grade unchanged, except that
its scan chains hold 548 to 549 flops each on ``clk`` as in release 1.1 but
in the grade's own order (build/gbr_165/flow/results/scan_chains.txt).

12 Release 1.3: spare cells and the CLAMPED flag
=================================================

Release 1.3 is the 165 MHz grade laid out again with 47 islands of spare
cells (level ``gbr_165_spare``) and a metal-only change on that base (level
``gbr_165_metal``), which adds the sticky ``STATUS.CLAMPED`` flag and reads
``ID`` version 0x03 (interface specification, section 5.3). The chip takes
release 1.3's views in place of release 1.2's. Every pin's place, layer
and shape and the outline equal release 1.2's (all 209 pins compared in the
LEF), and the register map, cycle behaviour and port protocol are release
1.2's with the flag added. Its views are built by ``make metal-views`` and
``make metal-handoff`` into build/gbr_165_metal/views/, with a manifest of
their own, and its LEF and four timing models are committed in
views/gbr_165_metal/. The models are read at a top with ``clk`` at 6.06 ns.

The base has a clock tree of its own, so the mean arrival at the port
registers moves from release 1.2's, and the chip balances to the figures in
the following table (sign-off of the metal level, run C3), not to release
1.2's.

==============  ============  ============  ============
Clock           Slow (ns)     Typical (ns)  Fast (ns)
==============  ============  ============  ============
``clk``         2.405         1.550         1.076
``cfg_clk``     0.408         0.263         0.177
==============  ============  ============  ============

The insertion delay at the latest leaf register is 2.506 ns at the slow
corner, and the port registers lie within 0.347 ns of the mean arrival.
Power at the typical corner from the ``workload`` run at 6.06 ns is
105.5 mW, of which 45.1 mW in the SRAMs. Every input and output of the
models is within the allowance of section 2 of the block's own sign-off.
The models time the inputs of a gate one by one, as sign-off does. Written
with the router's default, they had asked for 12.4 ps more hold at
``s_axis_tvalid`` than sign-off, which was safe but needless, and no hold
margin beyond section 2's is needed at that input.

The spare cells stay in the layout for later changes of the same kind:
after release 1.3, 43 islands are untouched and four are partly used
(spec, section 13). A later metal-only change must start from release
1.3's final layout, keep the base layers and the upper metals, and be
routed as section 13.5 of the specification describes.

Release 1.4 changes only the testbench and its patches. Its views are
release 1.3's, rebuilt byte for byte in its clean sign-off (run S15), so a
chip that takes release 1.3 needs no change for it.

13 Rebuilding releases 1.0 and 1.1
===================================

Releases 1.0 and 1.1 rebuild from this checkout to the same netlists, LEF
and timing models as released, and to layouts that pass the same sign-off.
Their detailed route on eight threads reaches one of two results, which
differ in two nets of release 1.0 near (965, 607) um, depending on how the
router's threads are scheduled (run D2). On free cores it gave the released
route in every run here, and on other machines or loaded cores it can give
the other, with other final DEFs, GDS and SPEF for both releases. The GDS
and SPEF handed off for releases 1.0 and 1.1 are those of their manifests;
a rebuild is checked against the manifest by checksum, and where it differs
only in those files, its sign-off stands for the same design. The grade and
both levels of release 1.3 route on one thread, which repeated in every run.

14 Release 1.5: memory test
===========================

Release 1.5 is level ``gbr_165_mbist``: release 1.3's function with a
memory built-in self-test of the six SRAMs and ``ID`` version 0x04
(interface specification, section 5.4; specification, section 14). It is a
drop-in at the footprint: the LEF's outline and all 209 pins equal release
1.3's in direction, layer and every rectangle, and the register map, cycle
behaviour and port protocol are release 1.3's with addresses 0x10 to 0x12
added. Its views are built by ``make mbist-views`` into
build/gbr_165_mbist/views/, and its LEF and four timing models are
committed in views/gbr_165_mbist/. The figures of this section are those
of the level's layout with both mends below (run L2) and its sign-off, run
S18, and release 1.5 is not yet released.

Release 1.5 also mends two faults of the function that releases 1.0 to 1.4
carry (section 10). A strip that takes no source rows, by the rule of the
interface specification (section 3.2), takes no beat, and the source sends
it none. The register port's states are encoded so that ``rst_n`` falling
at any instant leaves every access either complete or performed after the
release (specification, section 14.9).

14.1 Running the test
---------------------

The chip runs the test through the register port, with ``clk`` at its
functional frequency, as below.

1. Wait until no strip runs (``STATUS.BUSY`` low). Beats may wait at the
   source stream. Write 1 to ``MBIST_CTRL``.
2. Read ``MBIST_STATUS``. ``REFUSED`` set means the start was not taken
   (a strip was running or finishing its last write): start again later.
3. Poll ``MBIST_STATUS`` until ``DONE`` is set. The test takes 17,926
   ``clk`` cycles, 108.6 us at 165 MHz, so a first poll after 110 us ends
   it. ``s_axis_tready`` stays low meanwhile, and no dose is sent.
4. ``FAIL`` low means every macro passed. Otherwise bits 13:8 name the
   failing macros, and ``MBIST_FAIL`` the first failing read (macro,
   address, March element and background).
5. Start strips as usual. The SRAMs' contents are undefined after the
   test, and a strip never reads a row that it has not written.

A core reset (``rst_n``) ends a test at once and clears its results. Its
minimum length stays 120 ns: the test ports' select falls at the second
``clk`` edge of the reset, inside it. A reset of the register port alone
(``cfg_rst_n``) leaves the test running, and its results can be read once
the port runs again. ``test_mode`` high holds the test ports deselected, so
scan patterns never use them.

14.2 Power and what is not tested
---------------------------------

In a test all six SRAMs operate in every cycle. At the typical corner the
test draws 13.7 mW in the standard cells and 49.9 mW in the SRAMs, 63.7 mW
in all, against 106.1 mW in the workload, and the static drop with the
test's activity is at most 0.12% of the supply at bumps every 150 um,
against 0.27% with the workload's. The idle power is 7.7% of full load at
the slow corner.

The test reaches each macro through its test port, which bypasses the
functional address, data, mask and write pins, and it does not exercise
the read registers' paths to the lanes. The chip's production test must
cover those with functional or scan patterns, as before this release.

14.3 Clocks
-----------

The level has a clock tree of its own, so the mean arrival at the port
registers moves from release 1.3's, and the chip balances to the figures
below (sign-off of run S18), not to release 1.3's.

==============  ============  ============  ============
Clock           Slow (ns)     Typical (ns)  Fast (ns)
==============  ============  ============  ============
``clk``         2.266         1.447         0.996
``cfg_clk``     0.358         0.230         0.158
==============  ============  ============  ============

The port registers of ``clk`` lie within 0.399 ns of the mean arrival at
the slow corner, and the latest leaf register is at 2.381 ns. The models
time the inputs of a gate one by one, as release 1.3's do, and all 1,536
of their figures are within 10 ps of the level's own sign-off.
