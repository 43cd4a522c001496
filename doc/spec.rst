.. ---------------------------------------------------------------------------
.. spec.rst    Toowoomba-GBR design specification
.. ---------------------------------------------------------------------------

==================================
Toowoomba-GBR design specification
==================================

1 Design
========

Toowoomba-GBR is the area-coverage gray bitmap resampler of one 1,024-pixel
swath of a laser direct-imaging controller. It keeps the last 64 rows of a
one-bit source raster in SRAM, integrates the exposed area under each output
pixel's footprint exactly, and scales the sum to an 8-bit dose. ``LANES``
doses (5) leave per beat.

The block is one flat macro on IHP SG13G2. The core clock ``clk`` runs at
137.5 MHz (7.27 ns) at the slow corner (1.08 V, 125 C) with 5% OCV, and hold
is closed at the fast corner as well. The register port runs on ``cfg_clk``
at 50 MHz, asynchronous to ``clk``. Ports, protocols and registers are given
in the interface specification. This document gives the arithmetic, the
architecture, the floorplan, the clocks and the resets.

This document covers releases 1.0 to 1.5. Sections 1 to 10 describe the
design of release 1.1. Release 1.0 lacks the dose ceiling of section 3.6 and
``ID`` version 0x02, and release 1.1 adds them to the released 1.0 layout as
a functional ECO, which section 11 describes. Each later section adds one
release: section 12 the 165 MHz grade of release 1.2, section 13 the spare
cells and metal-only change of release 1.3, and section 14 the memory test
of release 1.5. Release 1.4 changes only the testbench, so its design is
that of release 1.3. Each release keeps the design of the one before it
except where its section states otherwise.

2 Targets
=========

The targets are listed below. Times are at the slow corner unless stated.

==========================  ==========================================================================
Target                      Limit
==========================  ==========================================================================
Period                      7.27 ns on ``clk``, 20 ns on ``cfg_clk``, 40 ns on both in scan shift
Uncertainty                 0.22 ns setup, 0.05 ns hold, with 5% OCV derates
Port budgets outside        3.3 ns ``s_axis_``, 2.9 ns ``m_dose_``, 10 ns ``cfg_`` on ``cfg_clk``
Clock insertion delay       at most 2.7 ns at the leaf registers
Throughput                  at least 97% of the rate of section 3.7
Skid                        at most 4 beats after ``m_dose_stop`` rises
Idle power                  standard-cell power at most 15% of full load
Static IR drop              at most 3% per rail
Layers                      signals on Metal1 to Metal5, supply on Metal5 and TopMetal1
Outline                     about 1.4 to 1, 54% utilization at the start, frozen at RTL freeze
==========================  ==========================================================================

3 Function
==========

3.1 Coordinates
---------------

Source pixel x (0 to 1,023) of source row r (0 to ``SRC_ROWS`` − 1) is bit
x mod 64 of beat x div 64 of the r-th row of the strip. Output pixel i (0 to
1,023) of output line j (0 to ``LINES`` − 1) has a rectangular footprint in
source space. Its left and top edges are

.. code-block:: text

   X(i, j) = X0 + i * DXDI + j * DXDJ
   Y(i, j) = Y0 + i * DYDI + j * DYDJ

computed in 32-bit two's complement with 16 fraction bits, wrapping modulo
2^32. The edges are quantized to 1/16 pixel by an arithmetic shift right by
12, which rounds toward minus infinity. A footprint is FW sixteenths of a
pixel wide and FH sixteenths of a row tall.

3.2 Horizontal extent
---------------------

For output pixel i of line j, in sixteenths of a pixel:

.. code-block:: text

   x0 = clip(X(i, j) >>> 12)          clip(v) = min(max(v, 0), 16384)
   x1 = clip((X(i, j) >>> 12) + FW)

A pixel with x0 = x1 is empty and adds 0 on every row. Otherwise
i0 = x0 div 16, f0 = x0 mod 16, i1 = x1 div 16 and f1 = x1 mod 16.

3.3 Coverage of one row
-----------------------

Let C[k] be the number of ones in words 0 to k − 1 of a source row
(C[0] = 0) and W[k] word k. The ones left of pixel n are
P(n) = C[w] + popcount(W[w] & mask(p)), where mask(p) has bits 0 to p − 1 set
and (w, p) codes position n. The coverage of a non-empty pixel on one row, in
sixteenths of a pixel, is

.. code-block:: text

   h = 16 * (P(i1) - P(i0 + 1)) + (16 - f0) * bit(i0) + f1 * bit(i1)

where bit(n) is source pixel n and the term f1 · bit(i1) is 0 when f1 = 0.
P(i0 + 1) is coded as w = i0 div 64, p = (i0 mod 64) + 1, which is
position 64 of the word below when i0 + 1 falls on a word boundary. P(i1) is
coded as w = i1 div 64, p = i1 mod 64 when f1 is not 0, and as
w = (i1 − 1) div 64, p = i1 − 64w (1 to 64) when f1 = 0. So each pixel needs
at most two words, lo = i0 div 64 and hi (the w of P(i1)), no pixel needs a
word 16 or C[16], and bit(i1) always lies in word hi. The difference
P(i1) − P(i0 + 1) is −bit(i0) for a footprint inside one pixel, so the
intermediate values are signed. h lies in 0 to 512.

3.4 Passes, windows and rows
----------------------------

The doses of a strip are served in beats of ``LANES`` (section 4.1 of the
interface specification), and each beat in one or more passes. A pass serves
consecutive lanes of one line in one window of four words. A beat's passes
are formed in lane order:

1. A pass starts at the first lane not yet served. Its line is that lane's
   line.
2. Its window is w = min(12, lo) of its first non-empty lane, or 0 if it has
   none.
3. It takes the following lanes in order, as long as each is in the same
   line and is either empty or has hi at most w + 3.

With ``DXDI`` at most 32 pixels and FW at most 512, up to six lanes within
one line always fit one pass, so a beat takes one pass, or two when it holds the end
of one line and the start of the next. The unused lanes of a strip's last
beat belong to no pass.

The vertical extent of a pass is taken at its middle lane,
m = (first + last) div 2 of its lanes, so that one weight per row serves all
of them:

.. code-block:: text

   y0 = clipy(Y(i_m, j) >>> 12)        clipy(v) = min(max(v, 0), 16 * SRC_ROWS)
   y1 = clipy((Y(i_m, j) >>> 12) + FH)

The pass touches the rows r = y0 div 16 to (y1 − 1) div 16 when y1 > y0, and
none otherwise. Row r has the weight

.. code-block:: text

   weight(r) = min(y1, 16r + 16) - max(y0, 16r)        (1 to 16)

and R, the number of rows touched, is at most 17. Rows outside the source
are never read and count as empty.

The error of the shared extent is bounded by the start check on ``DYDI``
(interface specification, section 5.3). A lane lies at most
ceil((``LANES`` − 1) / 2) pixels from its pass's middle lane, so its true top
edge differs from the shared one by at most 2 · 2^-6 rows (0.031 row) at five
lanes, and by 4 · 2^-6 rows (1/16 row, one quantum) at eight.

3.5 Band buffer and low mark
----------------------------

Source row r is kept in slot r mod 64. The low mark of line j is

.. code-block:: text

   low(j) = max(0, min(Y(0, j), Y(1023, j)) >>> 16)

which is at most the first row of every pass of line j, since Y is linear in
i. The low mark is low(0) from the cycle after the strip's start, before any
read, and moves to the next line's only after the current line's last read
has been issued on an advancing edge. The writer writes row n only while a
strip runs, n < ``SRC_ROWS`` and n < low + 64. The generator reads row r only
after all four groups of row r are written.

The start check code 7 keeps every top edge of the strip inside the 32-bit
range, so Y never wraps, the low marks never fall, and the row numbers of a
strip grow with its lines.

*No overwrite.* A read of row r waiting in the address register has r ≥ low,
and the writer's next row n = r + 64 would need r < low.

*No deadlock.* The start check (code 6) bounds the rows of two consecutive
lines: with D = 1023 · \|``DYDI``\| + ``DYDJ`` the spread of Y over lines j and
j + 1, every pass of these lines lies between y0 = low-line edge and at most
(D >> 12) + 1 + FH sixteenths below it, which spans at most
ceil(1008 / 16) + 1 = 64 rows. So every row that lines j and j + 1 read is
below low(j) + 64, the writer can always write the next row that the
generator waits for, and the generator releases rows line by line. Since
``DYDJ`` ≥ 0, low(j + 1) ≥ low(j). The source must send at least the rows
that the strip reads before the next strip's ``tuser`` beat. From release
1.5 a strip that takes no rows (interface specification, section 3.2) is
sent no row at all (section 14.9).

3.6 Dose
--------

The sum of a pixel is S = Σ h(r) · weight(r) over the rows of its pass, in
1/256 of a pixel area (at most 2^17). Its dose is

.. code-block:: text

   q = S * GAIN                                   (34 bits)
   d = q >> 16, rounded half to even on q mod 2^16
   dose = min(d, 255, DOSE_MAX)

A fully exposed footprint gives S = FW · FH. The host chooses ``GAIN`` for
the dose that this sum should give, and ``DOSE_MAX`` for the highest dose
that the resist may take. The ceiling is applied after the rounding and the
saturation, so a ceiling of 0xFF gives the doses of release 1.0, which has
no ceiling.

3.7 Throughput
--------------

A pass takes max(R, 1) cycles, and each group of four source words written
takes one cycle in which the read pipeline stalls. Over any window of a
strip in which no stop is asserted and the source is never late, the block
takes at most

.. code-block:: text

   cycles = Σ max(R_p, 1) over the passes issued + 4 * rows written

plus a constant of the pipeline length (16 cycles). The workload run of the
testbench measures this ratio inside a strip, away from its start and end,
and reports ``throughput_pct`` = 100 · formula / measured, which must be at
least 97.

3.8 Reference model
-------------------

The reference model (model/) computes every dose of a strip from its
configuration and source rows by the rules above, with Python integers. It
also gives each beat's passes and R, and runs the start checks.

4 Architecture
==============

4.1 Units
---------

The units are listed below with their modules. Each module stands in its own
file under rtl/.

=======================  =======================  ==================================================================
Unit                     Module                   Function
=======================  =======================  ==================================================================
Top                      ``gbr``                  Connections, clock gates, reset synchronizers
Stream input             ``gbr_stream_in``        Two-entry input buffer, registered ``s_axis_tready``
Band writer              ``gbr_band_writer``      Word popcounts, running counts, group staging, write sequencer
Band store               ``gbr_band_store``       Six SRAM wrappers, write registers, address mux, read registers
Footprint generator      ``gbr_footprint_gen``    Warp stepper, pass former, row sequencer, low mark
Coverage lane            ``gbr_coverage_lane``    Word select, masks, two popcounts, weight multiply, accumulator
Dose output              ``gbr_dose_out``         Gain multiply, rounding, saturation, output and stop registers
Stall control            ``gbr_stall_ctrl``       Advance, root clock-gate enables
Register port            ``gbr_cfg_port``         ``cfg_clk`` side of the request and acknowledge handshake
Register file            ``gbr_regs``             Configuration, start checks, status
Wrappers                 ``gbr_clock_gate``,      Kit clock gate, synchronizers, SRAM macros
                         ``gbr_sync``,
                         ``gbr_reset_sync``,
                         ``gbr_sram_256x64``,
                         ``gbr_sram_256x48``
=======================  =======================  ==================================================================

4.2 Band store
--------------

The data banks are four ``RM_IHPSG13_1P_256x64_c2_bm_bist``. Word k of the
row in slot s is kept in bank k mod 4 at address 4s + k div 4, so any four
consecutive words lie in four different banks and the lane finds word k in
bank k mod 4 whatever the window. The count memories are two
``RM_IHPSG13_1P_256x48_c2_bm_bist``. Group g (0 to 3) holds C[4g] to C[4g + 3]
in bits 10:0, 21:11, 32:22 and 43:33 of one entry, and bits 47:44 are 0.
Groups 0 and 2 are kept in the even memory and groups 1 and 3 in the odd
one, at address 2s + g div 2. Address bit 7 of the count memories is always
0, because the kit has no smaller 48-bit macro.

A read of window w reads all four banks at slot s and the groups w div 4 and
w div 4 + 1 of the counts, one from each count memory. For w = 12 the second
group does not exist and the read returns data that no lane uses.

The writer stages a group of four words with its counts and writes all four
banks and one count memory in one cycle, so a row takes four write cycles.
Writes assert ``A_MEN`` and ``A_WEN`` whatever the stall, and never
``A_REN``, so ``A_DOUT`` keeps the last read (the kit's model changes it only
on a read or a write-through). A read asserts ``A_MEN`` and ``A_REN`` only in
an advancing cycle. ``A_DOUT`` therefore holds the last read through any
stall, and the read registers load it on the next advancing edge.

4.3 Read pipeline
-----------------

The read pipeline is rigid. Every stage loads on the same advancing edge, and
a stage without work carries an invalid entry. The stages are listed below.

=====  =======================  ==================================================================
Stage  Unit                     Registers
=====  =======================  ==================================================================
G      generator                address register: slot, window, weight, pass flags, lane edges
S      band store               SRAM access (the macro's own output latch), sideband register
R      band store               read registers at the macro pins, 344 bits, and sideband
L1     lane                     selected and masked words, counts, edge bits
L2     lane                     popcount partial sums
L3     lane                     row coverage h
L4     lane                     h · weight
L5     lane                     accumulator
D1     dose output              sums captured at the end of a beat, gain product
D2     dose output              rounded and saturated doses
O      dose output              ``m_dose_data``, ``m_dose_valid``
=====  =======================  ==================================================================

The sideband of each operation carries: valid, row valid (0 for the single
cycle of a pass with no rows), weight, first and last row of the pass, the
lanes of the pass, the end of the beat, the lanes that hold doses, the end of
the strip, and each lane's edges x0 and x1. A lane accumulates only in its
own pass. At the end of a beat the dose stage takes every lane's
accumulator, with the unused lanes of the strip's last beat at 0.

A strip that waits for its first row, with ``m_dose_stop`` low, loads its
first beat into ``m_dose_data`` on the 14th ``clk`` edge after the edge that
takes the row's last beat.

4.4 Advance and stall
---------------------

``m_dose_stop`` is registered once. The writer decides a cycle ahead that it
will write and registers its hold. The advance of a cycle is the inverse of
(registered stop or registered hold), so both terms come straight from
flip-flops. Advance enables the read pipeline only: the generator's issue,
SRAM reads, the read registers, the lanes and the dose stages. The stream
input, the writer, its write registers, the register file and the register
port never wait for it, so a write cycle cannot stall itself.

``m_dose_valid`` is an ungated flip-flop loaded every cycle with (advance and
a beat ready at D2), so each beat is sent once. After ``m_dose_stop`` rises
before edge e, the registered stop is high after e, and only the beat loaded
at e can still be sent: at most one beat follows the edge at which stop is
sampled, and two after the cycle in which it rises.

4.5 Band writer sequencer
-------------------------

The writer's sequencer has four states. It waits for a start (``IDLE``),
discards beats until the strip's ``tuser`` beat (``FIRST``), writes rows
(``ROWS``), and discards the rows beyond ``SRC_ROWS`` until the strip
finishes (``DRAIN``). From release 1.5 the start of a strip that takes no
rows leaves it in ``IDLE`` (section 14.9). The walk is a cycle of
neighbours, left early only when a strip finishes before its rows have all
arrived.

The state is encoded in Gray code: ``IDLE`` = 00, ``FIRST`` = 01,
``ROWS`` = 11, ``DRAIN`` = 10. Every hop of the normal walk then flips one
bit, which gives the fewest state-bit transitions for a machine that mostly
walks between neighbours ("State Encoding", Logic Synthesis course,
sections "Counting the bit flips" and "Power follows the clock pins"; and
"Comparing Binary, Gray, and One-Hot Encoding", section "Gray encoding").
One-hot would save no decode depth here, since two bits decode in one gate,
and would add two flip-flops ("Introduction to Digital Systems", section 9.6).
The four states fill the two bits, so no code is unused and no recovery
branch is needed ("Write a Finite State Machine in Verilog the Synthesisable
Way", section "Making the machine safe"). The RTL writes the codes as named
constants, and synthesis keeps them: its finite-state-machine recoding is
off and every register is kept.

4.6 Register port crossing
--------------------------

The ``cfg_clk`` side captures address, direction and write data into holding
registers without reset when ``cfg_req`` rises, and raises a request level.
The ``clk`` side synchronizes the level, performs the access from the
holding registers (which are stable by the protocol, a qualified crossing),
loads the read data into its own holding register without reset, and raises
an acknowledge level. The ``cfg_clk`` side synchronizes it and raises
``cfg_ack`` with the read data, but only while a synchronized copy of the
core's running status is high. The request and acknowledge levels then fall
in the same order. Release 1.5 encodes the ``cfg_clk`` side's states so
that a core reset at any instant cannot split them (section 14.9).

4.7 Size and lane count
-----------------------

The cells of the first synthesis (RTL of commit ea31420, registers kept,
buffers and ties left out, ``make synth``) are listed below at six and five
lanes.

=========================  ==========  ==========  ==========
Unit                       Plan, 6     6 lanes     5 lanes
=========================  ==========  ==========  ==========
Coverage lane, each        2,600       2,179       2,131
Dose output                6,000       8,238       6,896
Footprint generator        3,000       8,117       7,440
Register file              1,200       2,208       2,205
Band writer                2,000       1,846       1,846
Band store                 1,500       1,683       1,616
Stream input               400         586         592
Register port              300         249         249
Stall control, top, gates  100         138         179
Total                      30,100      36,120      31,658
=========================  ==========  ==========  ==========

Each lane costs about 4,460 cells with its share of the dose output and the
generator, so five lanes come nearest the planned 31,000 cells, and
``LANES`` is 5. The generator and the dose output are larger than planned:
the generator keeps one 32-bit x per lane and the edges of every lane in its
address register, and each 18 by 16 gain product is built from two 18 by 8
halves to meet the clock.

With five lanes the block delivers five doses per pass instead of six. At
identity scale, with footprints that touch two rows, a line takes about
205.6 passes of two cycles and four write cycles, about 415 cycles against
347 with six lanes, so the line rate falls by 16%. Four lines of five start
inside a beat (1,024 = 204 · 5 + 4), so about 0.4% of the passes are extra.

5 Floorplan
===========

5.1 Outline
-----------

The die is a rectangle about 1.4 times as wide as tall, sized for 54%
utilization (standard cells and macros over the core) from the first
synthesis at five lanes. The planned figures were 630,000 um2 of cells and
514,000 um2 of macros. The synthesized netlist has 558,000 um2 of cells, each
flop counted as its scan twin, and 514,000 um2 of macros, which fill 53.8% of
the core below.

The outline is frozen at RTL freeze. It is set in the flow settings
(``DIE_AREA`` and ``CORE_AREA`` in flow/config.mk) and is no longer computed
from the netlist. The frozen figures are given in the following table.

==========  =============================  ======================  ===============
Outline     Corners (um)                   Size (um)               Area (um2)
==========  =============================  ======================  ===============
Die         0.00 0.00 1687.20 1217.16      1,687.20 x 1,217.16     2,053,592
Core        9.60 11.34 1677.60 1205.82     1,668.00 x 1,194.48     1,992,393
==========  =============================  ======================  ===============

flow/floorplan.py reports the utilization of each new netlist in the frozen
core and stops the flow when it leaves 52 to 56%. The floorplan check of
every landing holds the placed die and rows to the frozen figures, and
sign-off holds the die area to at most 2,053,600 um2.

5.2 Macro stack
---------------

The six SRAMs form a stack at the center of the die, 784 um wide. All their
signal pins are on one long edge, so the stack pairs them across channels.
From north to south:

======  ================  ===========  ===========================================
Order   Object            Orientation  Notes
======  ================  ===========  ===========================================
1       bank 0            R0           pins face south
2       channel A         --           about 90 um, banks 0 and 1
3       bank 1            MX           pins face north
4       even counts       R0           back to back with bank 1
5       channel C         --           about 50 um, count memories
6       odd counts        MX           pins face north
7       bank 2            R0           back to back with the odd counts
8       channel B         --           about 90 um, banks 2 and 3
9       bank 3            MX           pins face north
======  ================  ===========  ===========================================

Each channel holds the read registers, write registers and address logic of
its two memories, at the pins. Channels A and B carry about 280 wires at
their west ends on Metal3 and Metal5. The stack is about 970 um high.

5.3 Regions
-----------

The read, write-data and address registers of each channel are placed by
script at the macro pins that they serve, so the ``A_DOUT`` nets stay short
(about 10 fF). The other units are left to placement, which puts all five
lanes west of the stack, where the broadcast leaves the channels, and the
dose output toward the east pins.

The first plan split the lanes across the stack, with the generator and the
register file in a strip south of it. Run P4 tried it: every broadcast bit
then crossed the full length of its channel, all three channels overflowed,
and setup missed by 1.9 ns. The split was dropped.

5.4 Pins and grid
-----------------

Source pins are on the west edge, dose pins on the east edge, and the
register port, clocks, resets and scan on the south edge. Signals use Metal1
to Metal5. The grid uses Metal1 rails, Metal5 straps across the core and
over the memories (whose supply pins run on Metal4), and TopMetal1 straps,
which are the block's supply pins. TopMetal2 is left to the chip.

Each input pin has an antenna diode (``sg13g2_antennanp``, 2.02 um2 of
diffusion) placed in the core next to it and joined to its net, so that the
chip's wiring into the pin cannot charge the gates behind it. The diodes of
``clk`` and ``cfg_clk`` are placed once the clock tree is built, because the
tree builder takes a diode on a clock net for a sink: in run R4 that
deepened the tree from 28 to 34 levels.

6 Clocks
========

Both clocks enter on the south edge. The ``clk`` tree has an early branch to
the six SRAM clock pins, the stall source registers and the root clock
gates, and gated subtrees for each region. The insertion delay at the leaf
registers is at most 2.7 ns.

The early branch leads the leaf registers by 1.0 ns at the SRAM clocks, the
writer's hold register and the gates. The stop register samples the
``m_dose_stop`` port, and a port register must arrive within 0.5 ns of the
mean, so it leads by 0.3 ns only. In run S2 the leaf registers see 2.39 ns
on average at the slow corner (2.55 ns at the latest), the SRAM clocks about
1.47 ns, and the gates 0.96 to 1.77 ns.

Each region has one gate near the root, eleven in all. The regions are:
writer, write registers, read registers, generator, each lane, dose output
and register file. A region's gate is enabled by its own valid or busy bits,
and in the read pipeline by advance as well, so an idle block clocks almost
nothing. The enables come from leaf flip-flops and are timed against the
early clock. ``m_dose_valid``, the stop register and the stall control are
on the ungated tree. So is the stream input, because its registers must take
a beat in the cycle in which it arrives, and a gate enabled by
``s_axis_tvalid`` would put an input port, 3.3 ns late, on a gate enable. It
holds about 140 flip-flops.

Each crossing between ``clk`` and ``cfg_clk`` is bounded by a maximum delay
of at most 7.27 ns, without clock latency.

7 Resets
========

Each reset is asserted asynchronously and released through a two-stage
synchronizer of its own clock. ``s_axis_tready``, ``m_dose_valid`` and
``cfg_ack`` stay low while the logic behind them is in reset. The holding
registers of the register port have no reset. Datapath registers have no
reset either: their contents are qualified by valid bits that do. The
minimum length of each reset is 120 ns with both clocks running, which
covers two ``cfg_clk`` edges of a synchronizer with margin and 16 ``clk``
cycles. What each reset does alone is given in the interface specification,
section 7.

8 Test
======

Scan is full. Eight chains on ``clk`` and one on ``cfg_clk`` never cross
domains, and none ends on a synchronizer's first stage. In scan shift
``scan_en`` and ``test_mode`` are held high, the clock gates are forced on
through their test enables, the reset synchronizers are bypassed by
``test_mode``, and the SRAMs are disabled by ``scan_en``.

9 Verification
==============

9.1 Bench
---------

The self-checking testbench (tb/) drives the three ports and checks every
dose against beats that the reference model gives for each strip
(tests/cases/gen_cases.py writes them). Its runs are listed below.

===============  ==========================================================================
Run              Contents
===============  ==========================================================================
``workload``     Sustained identity-scale strip of 24 lines; ``throughput_pct``, the
                 full-load window and an idle window of 3 us with clocks running
``stop``         Random stops and stops held for hundreds of cycles; ``skid_beats``;
                 ``BUSY`` alone while a stop holds a strip's last beat
``warp``         Rotation both ways at the ``DYDI`` limit, shear, downscale, upscale,
                 random accepted configurations, source gaps
``edges``        Both row ends, every word boundary at eight phases, footprints inside
                 one pixel, wholly outside, clipped at the first and last rows, a
                 second line that starts on a half row only with every bit of ``DYDJ``,
                 a beat into the next line on a sixteenth of a row after three ``DYDI``
                 steps, a round-up that only the bits below bit 2 of the point decide,
                 a saturation that only bit 11 of the rounded sum calls for, one in
                 lane 4 that only bit 16 calls for, and the 14-cycle latency from a
                 row to the first beat that waits for it
``lines``        Line-crossing beats, a strip whose doses do not fill the last beat,
                 back-to-back strips, rows before a start, leftover rows taken at one
                 beat a cycle, framing,
                 a row beyond ``SRC_ROWS`` taken and counted while the strip runs, a
                 strip that reads no row followed by rows sent before the next start,
                 lines 32 rows apart whose last line needs the low mark of the one before,
                 rows with room taken at one beat a cycle, rows past the last
                 line's low mark + 64 left waiting while the strip's last beat is held,
                 and a single line on row 127 that needs its own low mark, with 129
                 rows written and one row beyond ``SRC_ROWS`` discarded
``refuse``       Every refusal code beyond and at its limit, ``SPAN`` with a negative
                 ``DYDI``, writes and starts while ``BUSY``, ``CLEAR``
``regs``         Every register: reset value, read-back, read-only and unlisted addresses,
                 and a write to an unlisted address while ``BUSY``
``reset_core``   ``rst_n`` in mid-strip and in every cycle of a register access, the
                 first access after it, both resets together at 120 ns, ``rst_n``
                 in each of 20 cycles from a dose beat on, with the pipeline full,
                 ``rst_n`` while ``cfg_req`` is held over ``cfg_ack`` after a write, and
                 strips of 129 and 4097 lines whose first two lines are checked before
                 ``rst_n`` ends them
``reset_cfg``    ``cfg_rst_n`` likewise
===============  ==========================================================================

In every run the host also checks that the first ``cfg_ack`` after a
release of ``cfg_rst_n`` rises no earlier than the ninth ``cfg_clk`` edge
(interface section 7).

The bench of release 1.1 is the patched copy. Its case records carry a
ceiling for each strip, the ``workload`` and ``stop`` strips run at ceilings
that clip part of their doses, and it adds the run below.

===============  ==========================================================================
Run              Contents
===============  ==========================================================================
``ceiling``      Ceilings of 0, 1, 0x80, 0xFE and 0xFF with a saturating gain, each
                 written with bits 31:8 set and read back, under stops and source gaps
===============  ==========================================================================

In ``refuse`` a ``DOSE_MAX`` write while ``BUSY`` is refused and the strip
keeps its ceiling, ``regs`` reads ``DOSE_MAX`` and the ``ID`` version, and
``reset_core`` reads 0xFF after the reset and checks that the next strip is
not clamped until the host writes the ceiling again. The first access after
each reset reads or writes ``DOSE_MAX``.

The bench of release 1.3 is the copy with the flag's patches as well. Its
case records carry the clamping beats of each strip, and it adds the runs
below.

===============  ==========================================================================
Run              Contents
===============  ==========================================================================
``clamped``      ``CLAMPED`` after reset, kept through reads and refused or accepted
                 starts, cleared by ``CLEAR`` alone, with ``START`` and while ``BUSY``,
                 kept by ``cfg_rst_n`` and cleared by ``rst_n``, set by a clamping beat
                 held back by a stop, and left clear by ceilings equal to the highest dose
``clash``        Reads and clears of ``STATUS`` swept one ``clk`` edge at a time over a
                 strip's only clamping beat, each read held to the flag predicted for
                 the ``clk`` edge of its access, and the steps of ``DONE`` and
                 ``CLAMPED`` compared
===============  ==========================================================================

In ``clash`` the core performs an access on the third ``clk`` edge after
the port's request level, which rises on the second ``cfg_clk`` edge after
``cfg_req``. The bench predicts from that edge, so the run holds only with
the port idle and a ``clk`` period below a third of ``cfg_clk``'s, and it
is listed at 6.06 ns only.

The sign-off command also runs a draw of mutants against these runs, and
measures their coverage of the RTL's lines and branches.

9.2 Own checks
--------------

The checks below are the project's own, for the targets that the sign-off
command does not measure.

======================  ====================================================================
Check                   Method
======================  ====================================================================
Floorplan               The placed DEF and the flow settings against utilization, keep-outs,
                        pin edges, macro order and orientation, chains and layers; on a
                        finished DEF all but utilization, which holds at placement
Scan shift              A pattern shifted through all nine chains of the stitched netlist
Four-state              The RTL from an unknown state through both resets: no control output
                        unknown afterwards
Insertion delay         Clock latency at every leaf register of the routed layout, at most
                        2.7 ns at the slow corner
Idle power              Standard-cell power of the idle window over that of the full-load
                        window of the ``workload`` run, at most 15%, with the slow corner's
                        libraries and extracted parasitics
View timing             The hand-off timing models of both modes at both corners, read at a
                        top with the port budgets, against the sign-off figures of each
                        budgeted port moved to the clock pin, within 10 ps and, at an
                        input, the Elmore delay of its wire
Final equivalence       The final netlist after the ECO, scan outputs removed and
                        ``scan_en`` held low, proved equal to the RTL; an undecided point
                        fails
IR from bumps           Static drop of each rail with the supply fed from a bump grid
                        (150 um pitch, 20 um bumps) on the power of the full-load window,
                        at most 3%, beside the drop fed at the block's pins
======================  ====================================================================

Each has been seen to fail on a bad input: the planted faults of section
9.3 for the floorplan, scan shift, four-state and insertion delay checks, a
changed gate for the final equivalence, a scaled arc for the view timing,
and a limit below the measured figure for the idle power and IR checks.

9.3 Planted faults
------------------

The faults below are listed in the sign-off configuration. The sign-off
command plants each in a copy of the project and requires the named check
to fail. Those marked for release need a layout and run only with a release
run.

=========================  =====================================  =========================  =======
Fault                      Bad input                              Caught by                  Release
=========================  =====================================  =========================  =======
Reset removed              One control register of the RTL        Four-state check           no
                           without its reset
Broken scan link           One scan input of a chain left open    Scan shift check           yes
Pin on the wrong edge      A source pin moved to the east edge    Floorplan check            yes
Clock chain                Sixteen buffers behind one root gate   Insertion delay check      yes
Single-stage request       The request synchronizer of the        Crossings                  no
                           register port cut to one stage
Stop ignored               The stall no longer follows the        Bench, ``stop`` run        no
                           stop register
Dose register ahead        The dose output register moved in      Setup at the outputs       yes
                           front of the gain logic
=========================  =====================================  =========================  =======

The block is flat, so the sign-off command times it whole and no
flat-timing script across a hierarchy is needed.

10 Timing repair
================

The repairs of the flow time the design with other parasitics than
sign-off, so each keeps a margin over the limits, derived in runs M1 and M2
and set in flow/config.mk. The ECO times the routed layout with the kit's
pattern rules, the technology LEF's via resistances, and capacitance 12%
over nominal at the slow corner and 12% under at the fast one, which are
sign-off's corners. Endpoint by endpoint, this timing was at most 0.018 ns
more hopeful than sign-off's for hold and 0.023 ns for setup. The repairs
before routing time with estimates, which lost up to 0.074 ns of hold and
0.12 ns of setup once the layout was routed. The margins are given in the
following table.

==================  ===========  ===========  ==========================================
Repair              Setup (ns)   Hold (ns)    Covers
==================  ===========  ===========  ==========================================
Tree, global route  0.15         0.10         estimate to routed, and ECO to sign-off
ECO                 0.03         0.02         ECO to sign-off
==================  ===========  ===========  ==========================================

The ECO counts the ends under its margins and the nets over a slew,
capacitance or fanout limit first, and keeps the routed layout unchanged
when there are none. Otherwise it repairs only those ends and routes only
the nets that the repair changed. Every repair keeps the logic as
synthesized, so that the final netlist proves equal to the RTL.

11 Dose ceiling ECO
===================

11.1 Change
-----------

Release 1.1 limits every dose to ``DOSE_MAX`` (interface specification,
section 5.2). The register is a configuration register at address 0x0E,
written only while the block is not ``BUSY``. It is stored as its
complement, so that its eight flops reset to 0 like every other flop and the
ceiling reads 0xFF after ``rst_n``. The clamp lies between the D2 dose
register and the load-enable multiplexer of ``m_dose_data``, outside D2,
whose rounding is the longest logic of the output stage. No pipeline stage
is added, so latency, throughput and skid are those of release 1.0.

The RTL, model, bench and test-case changes are patches in eco/, which
``make dose-max-source`` applies to a copy of the frozen sources under
build/. The patched RTL is synthesized with the release's settings. Its
netlist is the reference of the ECO's equivalence checks and not the source
of its cells.

11.2 Added logic
----------------

The ECO script (flow/dose_max_eco.tcl) opens the released layout and writes
the change as cells in front of the logic that stands, so that every start
cell keeps its readers and none is removed. Its cells are listed below.

=====================  =====  ==========================================================
Function               Cells  Made of
=====================  =====  ==========================================================
Address decode         6      0x0E and 0x00 from the held address
Write and refusal      6      Access, write to 0x0E, load enable, a term ahead of
                              ``WRITE_REFUSED``
``DOSE_MAX``           24     Eight scan flops with reset, inverters of the write data,
                              load-enable multiplexers
Read data and ``ID``   10     0x0E ORed into bits 7:0 ahead of the read data register,
                              version bits 1:0 changed at 0x00
Clamp                  115    Per lane a comparator of the D2 dose and the ceiling (one
                              gate and seven multiplexers from the top differing bit)
                              and eight output multiplexers
Tree buffers           3      One each for the clock, reset and scan enable of the flops
Total                  164
=====================  =====  ==========================================================

The script opens the router's database of the released layout, which the
same step wrote with the released DEF, because the DEF lacks the rules that
join new cells to the supplies. Sign-off's frozen check compares the result
with the released DEF.

The flops and tree buffers are first placed at the centroid of the D2 and
``m_dose_data`` flops, near the east edge. A cell that feeds a start cell
starts beside it, so that long wires lie on the new cells' inputs, and
every other new cell at the mean of the cells that it connects to. The fill cells are removed, every start cell is
locked, and only the new cells are legalized into free sites. The nets that
gained or lost a pin lose their wires and are routed again by the global
and detailed routers, which also cure antennas on them. The fill is then
placed again. The release's repair stage (flow/eco.tcl) follows unchanged:
it repairs only the ends under its margins and the nets over a slew,
capacitance or fanout limit, and routes only what it changed.

11.3 Clock, reset and scan
--------------------------

Every leaf net of the register file's gated tree drives up to seven clock
pins, and the kit's fanout limit of 8 binds clocks too. The eight flops
therefore get one new clock inverter of their own, of the kind that drives
most of the register file's leaves (``sg13g2_inv_4``, 60 of 69), fed from
the level above the leaves
(``clknet_7_13__f__1446_``, four loads), so that their clock keeps the
tree's depth. The reset and the scan enable of the flops each get one new
buffer, fed from the nearest net of their tree with a load to spare.

Each of the eight ``clk`` chains takes one new flop, in front of the chain's
flop nearest to the new flops, so that the chains stay within one flop of
each other (548 flops, and 549 in chain 7). The scan shift and floorplan
checks read the ECO's chain list and final DEF.

11.4 Size of the ECO
--------------------

The ECO level holds its size to the bounds below, derived from the cells
that the script writes and the nets that it touches.

==================  =====  ===============================================================
Figure              Bound  Derivation
==================  =====  ===============================================================
``cells_added``     190    164 written; one buffer on each of the eight ceiling nets (11
                           loads) and on the 0x0E select (9 loads), over the fanout limit;
                           at most 17 more on the new nets over 500 um (write data,
                           decode and scan links) for capacitance or slew
``cells_moved``     0      no start cell moves
``cells_removed``   0      every start cell keeps its readers
``nets_rerouted``   400    250 nets gain or lose a pin in the ECO and about 25 in its
                           repair; the router also moves neighbours' wires aside, which
                           the bound allows up to 45% of these
==================  =====  ===============================================================

``cells_resized`` is bounded at 0: the ECO and its repair stage only add
cells, so a resized cell of the released layout fails the level's goals.

11.5 Sign-off
-------------

The ECO is signed off at a level of its own, ``gbr_dose_max``, with the
limits of the released block. Its ``[frozen]`` table takes the released
DEF as start, since sign-off's OpenROAD cannot read the router's database,
and keeps pins, pin order, outline and placement. The netlist, logic, clock
tree and base layers change by design. The level's equivalence check proves
the final netlist equal to the patched synthesis, and its rtl check against
the patched RTL. The project's own checks of section 9.2 run on the ECO's
layout, netlist, chains and patched sources, and final equivalence proves
the ECO's netlist against the patched RTL. The level's LEF and timing
models are committed in views/dose_max/.

The faults special to the change are listed below.

======================  =====================================  =========================  =======
Fault                   Bad input                              Caught by                  Release
======================  =====================================  =========================  =======
Ceiling ignored         ``m_dose_data`` loads the D2 doses     Bench                      no
Clamp ahead of          The ceiling applied to the unrounded   Bench                      no
rounding                dose, and not after D2
Flop out of its chain   A chain's next flop takes its scan     Floorplan check            yes
                        data from ahead of the new flop
======================  =====================================  =========================  =======

12 165 MHz grade
================

12.1 Scope
----------

Five lanes at 137.5 MHz give 687.5 million doses a second at full rate,
five sixths of the six-lane plan. Release 1.2 adds a grade that runs the
function of release 1.1 at 165 MHz (6.06 ns), where five lanes give 825
million again. The grade is a new implementation of the same patched RTL:
no RTL, bench or test changes, the same pins at the same places, layers and
sizes, and the same outline, so that its LEF can replace release 1.1's in
the chip. Its timing models, clock tree and mean clock arrival are its own
(section 12.5). Latency, skid and throughput per cycle are release 1.1's.

The grade is level ``gbr_165``. Its constraints (constraints/gbr_165.sdc)
are release 1.1's with a ``clk`` period of 6.06 ns, which also bounds the
crossings, resets and static test controls. Its settings
(flow/gbr_165.mk) include the release's and replace only what the table
below lists. The release's constraints, settings and flow scripts are
unchanged, so releases 1.0 and 1.1 rebuild as they were.

============================  ==============================================================
Setting                       Grade
============================  ==============================================================
Constraints                   constraints/gbr_165.sdc, period 6.06 ns
Pins                          flow/gbr_165_pins.tcl places every signal pin where release
                              1.1 has it; the pin placer is not run
Placement before stitching    the grade's hook runs the placement without pins itself,
                              which the stock flow skips once every pin is placed
Detailed router               one thread (section 12.6)
ECO start                     the routed layout after the pin-access stage (section 12.6)
View check                    ``clk`` at 6.06 ns in the top that reads the models
============================  ==============================================================

The pin script is generated by scripts/frozen_pins.py from release 1.1's
final DEF and committed, so that the grade builds without that layout.
``make grade-pins`` writes it again from a rebuilt release 1.1 and fails if
it changed. The floorplan check compares every placed pin with the script,
and sign-off's frozen check compares pins, pin order and outline with
release 1.1's final DEF.

12.2 Where the period goes
--------------------------

At 7.27 ns the sign-off timing of release 1.0 had 148 of 9,759 setup
endpoints at the slow corner with less than 1.21 ns of slack, the period's
cut. They lay in three groups: the footprint generator's next-line and warp
arithmetic, the dose output's gain product across the die from the lanes,
and products of configuration registers. The count memories' access is
5.5 ns at the slow corner with the derate, so the early SRAM clock must lead
the read registers by at least 0.3 ns at 6.06 ns. The tree's lead of 1.0 ns
covers that with 0.7 ns to spare.

12.3 Trial and derivation
-------------------------

Before any change, the patched copy was synthesized at 6.06 ns with the
release's synthesis settings and placed in the frozen outline with the
release's floorplan (run T1). The results decided the grade's settings as
follows.

- Synthesis. The netlist has 32,724 logic cells against 31,896 at 7.27 ns
  (+2.6%) and 1.4% more cell area. The generator and the output stage grew
  most. The synthesis settings stay as they are, since the only path
  missing in synthesis's own estimate was the count memories' read, which
  the early branch covers.
- Floorplan. The netlist fills 54.3% of the frozen core and 55.5% once
  placed, inside the window of 54 +- 2% at placement, so the macro stack,
  channels, regions and density stay as in release 1.1. The outline was
  sized for the 137.5 MHz netlist and is not changed.
- Clock tree. The placed design missed by up to 1.86 ns with ideal clocks,
  in 91 endpoints of the band writer, the generator and the count
  memories' read registers (run T1 lists them). The repair behind the tree
  reaches each group, and the read registers need the early branch, so the
  tree, its 1.0 ns lead and the 0.3 ns lead of the stop register stay.
- Dose output. Placement spreads the product and dose registers between the
  lanes and the east pins (product registers from x = 1,060 to 1,580 um,
  median 1,433 um; D2 at 1,480 to 1,640 um;
  ``m_dose_data`` at 1,620 to 1,660 um, against an east edge at 1,687 um),
  so each stage takes part of the wire and no region is needed.

The first whole layout (run G1) met every timing, power and size limit at
sign-off with these settings. Its one fault, a Metal1 notch at a flop's
pin that the router left, is mended by the pin-access stage of section
12.6, and the layout with it (run G1b) passed the whole sign-off, so no
further attempt was needed.

12.4 Repair margins
-------------------

The grade keeps the margins of section 10. Its spread from the flow to
sign-off lies inside the one that derived them: on the layout of run G1 the
ECO's timing read 0.279 ns of setup and 0.030 ns of hold, and sign-off
0.267 and 0.028 ns, a spread of 0.012 and 0.002 ns against 0.023 and
0.018 ns in runs M1 and M2.

12.5 Clocks and views
---------------------

The grade's tree is built by the release's scripts from its own placement,
with the same early branch, so its insertion delay and mean arrival at the
port registers are its own. The chip balances to the grade's figures, which
the integration notes give; the footprint and pins are those of release
1.1. The grade's views are written by the release's view targets from its
final layout, into build/gbr_165/views with a manifest of their own, and
its LEF and four timing models are committed in views/gbr_165/. The view
check reads them in a top with ``clk`` at 6.06 ns.

12.6 Routing
------------

One of four clean builds of release 1.0 at eight router threads laid two
nets differently (run S4). The grade's detailed router therefore runs on
one thread, which leaves no order of threads to vary. It takes 47 s against
12 s on eight. In run D1 three clean builds at eight threads and four
routes of the same global route at one and eight threads, two of them on
loaded cores, gave the same routed database, final DEF, GDS and SPEF by
checksum. The cause of the difference in run S4 was not found. The released
levels keep their routing at eight threads.

The router reaches the Q pin of ``u_band_writer.row[1]`` along the row from
the inverter that abuts it, and patches the pin's corner with a 30 nm
rectangle. Sign-off's rule check counts the notch that this leaves as a
Metal1 spacing fault, while the router's own check passes it, and routed
again with other seeds the net takes the same wires. The grade's
pin-access stage (flow/pin_access.tcl) therefore mirrors that inverter in
place on the routed layout, so that its input faces the pin, and routes its
two nets again, ahead of the ECO. The stage names the cell and its net in
flow/gbr_165.mk and fails if the cell is no longer on that net, so a
changed layout cannot take the repair unseen.

12.7 Sign-off
-------------

The grade is signed off at level ``gbr_165`` with its own locked limits:
the release's targets at 6.06 ns, with the port budgets outside the block
unchanged (2.54 ns for inputs and 2.94 ns for outputs inside it, after the
setup uncertainty). Its ``[frozen]`` table takes release 1.1's final DEF as
start and keeps pins, pin order and outline; synthesis, placement, tree and
routing are the grade's own. The project's own checks of section 9.2 run on
the grade's layout, netlist, chains and the patched sources, with the bench's
workload at 6.06 ns for the power figures. The faults special to the grade
are listed below.

======================  =====================================  =========================  =======
Fault                   Bad input                              Caught by                  Release
======================  =====================================  =========================  =======
Pin moved               ``s_axis_tdata[0]`` two tracks along   Floorplan check (pin       yes
                        the west edge from its release 1.1     places)
                        place
Bench at the old        Every bench run names 7.27 ns ahead    Bench (no run applies      no
period                  of sign-off's own period argument      6.06 ns)
======================  =====================================  =========================  =======

13 Spare cells and the metal-only change
========================================

13.1 Scope
----------

A change late in the chip's schedule must keep the base layers (wells,
diffusion, poly, contacts and every cell's place), so that only metal masks
are made again. Release 1.3 therefore lays the 165 MHz grade out again with
spare cells, as level ``gbr_165_spare``, and makes one functional change on
that base by connections alone, as level ``gbr_165_metal``: the sticky
``STATUS.CLAMPED`` flag and ``ID`` version 0x03 of the interface
specification, section 5.3. Both levels keep every clock, mode, port budget,
layer, drop limit, goal and the outline of ``gbr_165``. The chip takes
release 1.3's views in place of release 1.2's. Pins and outline are the
same, the cycle behaviour is the same but for the flag, and the models and
mean clock arrival are the base's own (integration notes, section 12).

==================  ======================================================  ===============================================
Level               Function and layout                                     ``[frozen]`` start and keep
==================  ======================================================  ===============================================
``gbr_165_spare``   release 1.2's function (the dose ceiling copy, ``ID``   release 1.1's final DEF: pins, pin order,
                    0x02), laid out again by the grade's flow with spare    outline
                    islands inserted ahead of placement
``gbr_165_metal``   the flag, by spare connections on the base's final      the base's final DEF: base layers, placement,
                    layout; sources patched by eco/clamped/                 pins, pin order, outline; Metal5, TopMetal1,
                                                                            Via4 and TopVia1
==================  ======================================================  ===============================================

The base's settings (flow/gbr_165_spare.mk) include the grade's and add
only the spare insertion. Its synthesis, floorplan, tree, repair margins
and single-thread router are the grade's. No file that releases 1.0 to 1.2
read was changed except the Makefile, whose new targets stand beside the
old ones, and the copy of tests/ in the dose ceiling's patched source, which
now also holds the new levels' fault generators that it does not run. Run
S9 compares the rebuilt released files by checksum.

13.2 Spare islands
------------------

An island is one row of cells. A whole island holds three ``tielo`` cells,
two each of ``nand2_1``, ``nor2_1`` and ``inv_2``, and one each of
``a21oi_1``, ``o21ai_1``, ``mux2_1``, ``xor2_1``, ``buf_4``,
``dlygate4sd3_1`` and ``antennanp``, and every third one an ``sdfrbp_1`` as
well. A gate island holds two ``tielo`` cells, the ``nand2_1``, ``nor2_1``
and ``inv_2`` pairs, the ``a21oi_1``, the ``o21ai_1`` and the
``antennanp``. Each tie cell feeds the 8 inputs to its right, within the
kit's fanout limit, so the 24 inputs of a whole island with a flop take
three ties and the 16 of a gate island two. A whole island covers 152.4 um2
(221.4 um2 with the flop), a gate island 81.6 um2.

The places follow the open areas of the floorplan, found from the macros'
boxes. West and east of the SRAM stack, a grid of 2 by 6 whole islands
covers each 441 um wide strip at about 220 by 199 um. South and north of
the stack one row of 4 gate islands covers the 117 um strips. Beside the
count memories, which are narrower than the stack, two gate islands stand
on each side. Each of the three pin channels takes a row of 4, 3 and 4 gate
islands spaced along it. The channel islands are placed after the registers
at the SRAM pins have taken their sites, on the free stretch of a row
nearest their aim. The table below gives the count and area against the
0.4% of the core that the plan allows.

=====================================  ===========  ==========================================
Item                                   Value        Derivation
=====================================  ===========  ==========================================
Islands                                47           24 whole beside the stack, 23 gate islands
                                                    (8 south and north, 4 beside the count
                                                    memories, 11 in the channels)
Islands with a flop                    8            every third whole island, from island 00
Cells                                  645          24 x 16 + 8 + 23 x 11
Area                                   6,087.3 um2  24 x 152.4 + 8 x 69.0 + 23 x 81.6
Share of the core (1,992,392.6 um2)    0.306%       at most 0.4%
Utilization at placement               55.8%        inside 54 +- 2%
Largest distance to an island          137.5 um     about 140 um, round the SRAMs
=====================================  ===========  ==========================================

The content was fixed in three layouts. The first base (run B1) had whole
islands everywhere and a flop in every fifth (762 cells, 0.394%) and placed
at 55.8%, but its flops in the strips and channels, far from other
registers, drew the latest clock leaf to 2.737 ns, past the 2.7 ns limit,
and the rest of the tree with it. With the flops only in the grids beside
the stack (run B2, 760 cells, 0.387%) the latest leaf fell to 2.523 ns, but
placement repair added about 3,000 um2 more than in the grade and the base
placed at 56.1%, outside the floorplan check's window. Gate islands in the
strips, beside the count memories and in the channels (run B3) brought it
back to 55.8% with the latest leaf at 2.506 ns. The plan's estimate of 36
to 40 islands left the strips beside the count memories and the channels'
far ends beyond 140 um. The distance is measured by the spare check along a
path that goes round the SRAMs, which block Metal1 to Metal3, on a 2 um
grid.

13.3 Insertion
--------------

flow/spare_cells.tcl runs in the base's hook ahead of the first global
placement, after the channel registers. Every spare takes placement status
LOCKED, which the release's hooks leave alone (they free only FIRM cells),
so placement, the tree, repair and fill work round them. Spare gates and
ties are dont_touch. The flops are not, since the tree builder does not
take a dont_touch sink. Gate inputs are on tie nets and gate outputs are
open. Each flop has its clock, reset and scan enable on the nets of
``u_regs.done_q`` (the ungated ``clk``, the core reset and ``scan_en``), its
``D`` on a tie, and is stitched by location like every other flop, so the
chains stay balanced (549 or 550 flops on each ``clk`` chain). Names are
``spare_<island>_<kind>_<n>``, and flow/spare_cells.tcl writes the
insertion list (results/spare_cells.txt) that the spare check compares.

scripts/check_spares.py is the project's spare check. It compares every
spare's master, place and orientation in a DEF with the insertion list,
counts the spares by kind, measures the largest distance from any standard
cell to an island, and checks that each gate input is on a tie of at most
8 loads, each output is open, and each flop is on the ungated tree, the core
reset, ``scan_en`` and its chain. Spares that the change uses keep kind and
place, and their wiring is the change's. Two planted faults show it failing:
a spare moved by one site and a spare input moved off its tie.

13.4 The change
---------------

The flag is set by ``advance & d2_valid & |over``, where ``over[k]`` is the
compare of lane k that already selects the ceiling, and held by
``clamped_q <= event | (clamped_q & ~clear)`` on the ungated ``clk`` with the
core reset. The patches in eco/clamped/ apply after both dose ceiling
patches. The patched copy is synthesized with the grade's settings, and that
netlist is the reference of the change's equivalence, not the source of its
cells.

The netlist points were found in the base's final netlist by evaluating
every net from the Liberty functions on random inputs and comparing it with
the function needed. Net names of the synthesis do not keep their function
from one layout to the next: in run B3 ``_1752_`` carries the complement of
``hold_wdata[1]`` where run B1 had it true, so the points are found again on
each base, and equivalence with the patched synthesis decides. Each tap is a net whose wiring lies on Metal1 to Metal4
and whose fanout stays within 8. Where the obvious net reaches Metal5 (the
clear of the sticky bits and the ``STATUS`` decode), an equal function is
built from two nets below it. The table below maps each new gate to its
spare; flow/metal_eco_map.txt holds the same connections.

======================  ==================  ========================================================
Function                Spare               Inputs
======================  ==================  ========================================================
lanes 0, 1 limited      island 20 nand2 0   not-over of lanes 0 and 1
lanes 3, 4 not limited  island 20 nor2 0    over of lanes 3 and 4
lanes 2 to 4 limited    island 20 nand2 1   not-over of lane 2, the output above
event, low              island 20 o21ai 0   both outputs above, the beat sent (``advance & d2_valid``)
event                   island 20 nor2 1    the output above on both inputs
event, low, driven      island 20 inv 1     the output above; drives the wire to island 15
clear                   island 15 nor2 0    ``hold_wdata[1]`` (low), the ``CTRL`` write decode (low)
flag's next state       island 15 o21ai 0   flag (low, from Q_N), clear, event (low)
flag                    island 15 sdfrbp 0  ``D`` from the gate above
STATUS read term        island 15 nor2 1    flag (low), decode of addresses 2, 6, 10 and 14 (low)
read bit 10, low        island 17 a21oi 0   decode of addresses 0 to 3 and 16 to 19, the term above,
                                            the read multiplexer's bit 10
read bit 10             island 17 inv 1     drives ``read_hold_q[10]``'s ``D``
ID read term, low       island 14 nand2 1   one input of the read multiplexer's bit 0 gate, on both
                                            inputs
ID read term            island 14 nor2 0    the output above, the ``ID`` address decode; it drives
                                            that input in its place, so bit 0 reads 1 at address 0
======================  ==================  ========================================================

The change uses 14 spares of four islands. The flag's event logic stands
in island 20, near the dose output's compares, the flag in island 15, next
to the register file, and the read logic in islands 17 and 14. The flag's
scan link on Q is not touched, since the logic reads Q_N. The event crosses
about 600 um to the flag, which an ``o21ai_1`` alone drove in 1.33 ns and
missed setup by 0.148 ns (run C2), so two spare inverters drive that wire.
The ID term first stood in island 12, 220 um from the read multiplexer, and
missed by 0.286 ns, so it moved to island 14 beside it.

The base's router runs some Metal2 wires of other nets across the islands,
and a spare input under such a wire has no access once that wire is held.
Such spares left a short in the change's routing session (run C2), and
an input taken from an ``inv`` next to a tie cell left a Metal1 spacing
fault of that tie's rerouted net against the ground rail, so the map takes
spares with no held Metal2 wire over their pins and leaves the first
inverter of an island on its tie.

13.5 Routing of the change
--------------------------

The change routes in a session of its own (flow/metal_route.tcl) from the
patched DEF, in which every other net, clock nets included, has its wires
as special wiring, so the router takes them as fixed shapes and moves no
neighbour. The nets that gained or lost a pin and the new nets are routed
on Metal1 to Metal4 with the release's detailed-router settings, on one
thread, and flow/splice_def.py puts their wiring into the patched DEF. The
stock flow's last stages then write the final reports, GDS and SPEF.

The plan asked for the touched nets to keep their wiring and gain only new
branches. The router cannot extend a wire that it holds, so each touched net
is routed again as a whole, below Metal5. None of them had a wire on Metal5
in the base, which is how the taps were chosen, so Metal5 and TopMetal1 keep
every shape. A tie net whose every input went to the change keeps only its
driver and needs no wire.

The bound on ``nets_rerouted`` follows from the map: 20 nets gain or lose a
pin (13 signal nets and 7 tie nets) and 14 nets are new. Every other net is
held, so the allowance for moved neighbours is 0, and the bound is 34.
Timing repair would use only spare buffers and delay cells, and antennas
only layer changes or spare diodes; neither was needed (section 13.6).

13.6 Sign-off of the two levels
-------------------------------

``gbr_165_spare`` passes the whole sign-off, the own checks of section 9.2
and the spare check on its final layout. ``gbr_165_metal`` passes the whole
sign-off with its ``[frozen]`` table and goals, its equivalence with the
patched synthesis and its rtl check against the patched RTL, and the own
checks on its layout and patched sources, the final equivalence proof
included. Its LEF has release 1.2's outline and all 209 pins with the same
places, layers and shapes. Its timing models are written with the inputs
of a gate timed one by one, as sign-off's timer does, and the view timing
check finds all 1,536 figures within its tolerance (run K1). The faults of
the two levels are listed below.

===============================  ==============================================  ==========================  =======
Fault                            Bad input                                       Caught by                   Release
===============================  ==============================================  ==========================  =======
Spare moved                      ``spare_00_nand2_0`` one site along its row     spare check (places)        yes
Spare input untied               one spare input on ``rst_n``                    spare check (tied inputs)   yes
Flag at the ceiling              ``over`` taken as greater or equal              bench                       no
Clear over an event              ``clamped_q <= (event | clamped_q) & ~clear``   bench                       no
DONE and flag late               DONE and CLAMPED set two clk cycles late        bench (collision run)       no
New cell for a spare             ``spare_20_nand2_0`` replaced by a new cell     frozen                      no
Wire moved on Metal5             one Metal5 segment two tracks up                frozen (Metal5)             no
===============================  ==============================================  ==========================  =======

14 Memory test
==============

14.1 Scope
----------

The six SRAMs take 514,000 um2, a quarter of the die, and until release 1.4
nothing tested them: their test ports were tied off and scan disables them.
Release 1.5 adds a memory built-in self-test (MBIST) that tests all six
macros at speed through the test port that each kit macro has, started and
read through the register port (interface specification, section 5.4). It
is level ``gbr_165_mbist``: release 1.3's function with the ``CLAMPED``
flag, the MBIST and ``ID`` version 0x04, at 6.06 ns, laid out afresh with
spare islands in the frozen outline and with release 1.3's pins, so that
the chip takes it as a drop-in at the footprint.

The table below gives the level's sources and build.

==================  ===============================================================================
Item                Decision
==================  ===============================================================================
Function            rtl/ with both dose ceiling patches, the flag's design patch,
                    eco/mbist/1_design.patch and the mends of section 14.9
                    (eco/mbist/3_mend_design.patch), applied to a copy in build/gbr_165_mbist/source
Bench               release 1.3's patched bench with eco/mbist/2_bench.patch and
                    eco/mbist/4_mend_bench.patch, and the level's own macro models (section 14.7)
Build               a fresh synthesis of the copy at 6.06 ns and the spare base's flow (floorplan,
                    grid, spare islands, tree, route, ECO) in build/gbr_165_mbist, with settings
                    that include the spare base's
``[frozen]``        release 1.1's final DEF: pins, pin order and outline
Released levels     no file that they read changes, except the Makefile, whose new targets stand
                    beside the old ones
==================  ===============================================================================

14.2 Algorithm
--------------

The test runs March C- over all 256 words of every macro, once for each of
seven data backgrounds. Background 0 is all zeros, and background k + 1
(k = 0 to 5) has bit i equal to bit k of i, so that any two bits of a word
differ in at least one background. The 48-bit count memories take bits 47:0
of each background. In the table below ``0`` is a word of the background
and ``1`` its complement.

=======  =========  ==============  ==========
Element  Order      Operations      Cycles
=======  =========  ==============  ==========
0        up         w0              256
1        up         r0, w1          512
2        up         r1, w0          512
3        down       r0, w1          512
4        down       r1, w0          512
5        up         r0              256
=======  =========  ==============  ==========

An element's operations are applied to one address before the next. Every
background runs elements 0 to 5 in order, and the backgrounds run from 0 to
6. One operation is made each cycle, on all six macros at once, so the
operations take 10 x 256 x 7 = 17,920 cycles. ``MBIST_STATUS.RUNNING`` is
high for 17,926 cycles: three before the first operation, for the test-port
select rule of section 14.4 and the command's way to the macros, and three
after the last, for its read, compare and record. A read is compared in
full, so a wrong bit anywhere in the word fails it.

14.3 Structure
--------------

The MBIST consists of a sequencer, ``gbr_mbist``, and one collar,
``gbr_mbist_collar``, in each of the three pin channels, serving the two
macros that face it: collar A banks 0 and 1, collar B banks 2 and 3, and
collar C the two count memories. The sequencer keeps the address, element,
background and operation counters and the first-failure record, and sends a
narrow command to the collars each cycle. The command's fields are listed
below.

==============  =====  =====================================================
Field           Bits   Meaning
==============  =====  =====================================================
``enable``      1      an operation is made in this command's cycle
``write``       1      the operation is a write, else a read
``invert``      1      the data is the complement of the background
``background``  3      background 0 to 6
``address``     8      word address
``select_on``   1      set the test-port select
``select_off``  1      clear the test-port select
``clear``       1      clear the collars' failure bits (accepted start)
==============  =====  =====================================================

A collar registers the command and decodes from it, through a few gates,
the test-port pins of both its macros: ``A_BIST_MEN``, ``A_BIST_WEN``,
``A_BIST_REN`` and ``A_BIST_ADDR`` from the fields, and ``A_BIST_DIN`` as
the background's pattern XOR ``invert``. ``A_BIST_BM`` is all ones. One
decoded data bus drives both macros of a channel. The collar keeps the
read's background and ``invert`` for two more cycles, and compares the read
registers' data with the expected word then. It keeps a sticky failure bit
for each of its macros and no register per data bit. The stages are listed
below, counted in ``clk`` edges from the edge at which the sequencer loads
an operation's command.

=====  =======================================================================
Edge   Step
=====  =======================================================================
0      sequencer loads the command
1      collar loads the command; the test-port pins follow through gates
2      macro performs the operation; a read's data appears on ``A_DOUT``
3      the read registers at the pins load ``A_DOUT``
4      collar loads the compare result and sets its macro's failure bit
5      sequencer records the first failure
=====  =======================================================================

The read data is taken from the existing read registers of the band store,
whose clock gate also opens at edge 3 of every MBIST read, so the functional
``A_DOUT`` nets (5.2 ns after the clock at the slow corner) get no new load.
The sequencer drives that enable from a flop of its own. Bits 47:44 of the
count memories have no read register, since the function writes them 0 and
never reads them, so collar C loads them into eight flops of its own at
edge 3, and every bit of every macro is tested.

The first-failure record holds the macro, address, element and background
of the earliest failing read. The sequencer carries the address, element
and background of each operation along the five stages, so that the record
at edge 5 names the read compared at edge 4. Where macros fail in the same
read, the lowest macro number is recorded.

The register file decodes ``MBIST_CTRL``, applies the start rule of the
interface specification (section 5.4) and sends the sequencer a one-cycle
start from a flop of its own, which also keeps ``MBIST_STATUS.REFUSED``,
since a refusal while no test runs finds the test's clock gate closed. A
strip's start is refused with code 1 while the test runs, and the stream
input's ready falls through a term of its own. The write-in-progress term of
the start rule is the band writer's ``write_load`` or ``hold``. The start
pulse is the command's ``select_on`` and ``clear`` as well, and each collar's
select flop takes ``select_on`` and ``select_off`` from the bus unregistered,
so that the select rises one edge ahead of the sequencer's first command.
``RUNNING`` is the start pulse or the sequencer's running flop, and that one
net enables the test's root clock gate.

14.4 Test-port select
---------------------

``A_BIST_EN`` selects the test port. The kit's SRAM datasheet (operation
tables) allows no read, write or write-through in the cycle before and the
cycle after a change of ``A_BIST_EN``, and the kit's Liberty gives the pin
no timing check. It is therefore a quasi-static select: if ``A_BIST_EN``
changes after rising edge n of ``clk``, neither ``A_MEN`` nor ``A_BIST_MEN``
is high at edges n, n + 1 and n + 2. It is listed as a macro pin without a
check, with this reason, and the level's macro models assert the rule at
every macro in every run.

A test's start and end keep the rule by their order. The select is set by
the command of the cycle after the start, so it rises after the first edge
of ``RUNNING``, and the first operation is made three edges later. After the
last operation the select is cleared one edge later, and ``RUNNING`` falls
two edges after that. No strip can start before an access that follows, so
``A_MEN`` is low around both changes.

A core reset keeps the rule too. ``A_BIST_MEN``, ``A_BIST_WEN`` and
``A_BIST_REN`` come from the collars' command flops, which ``rst_n`` clears
at once. The select flop of each collar has no reset: it holds itself and
is cleared by a flop that samples the synchronized core reset, so
``A_BIST_EN`` falls at the second rising edge of ``clk`` after ``rst_n``
falls, inside the reset's 120 ns (about 19 edges at 6.06 ns). The
functional enables are low in reset as well. The two flops of each collar
run on the free ``clk`` so that they see every edge of a reset.

While ``test_mode`` is high, each SRAM wrapper holds ``A_BIST_EN`` and
``A_BIST_MEN`` low, so scan capture never uses the test port. In scan shift
the macros stay disabled as before.

14.5 Clocks
-----------

``A_BIST_CLK`` is on the same net as ``A_CLK`` in each wrapper, with no gate
between them. The kit's Liberty times ``A_DOUT`` only from ``A_CLK``, so a
test read is then timed by that arc, and the macro's internal clock select
cannot glitch when ``A_BIST_EN`` changes. The tree's early SRAM branch ends
at twelve clock pins.

The sequencer and the collars, apart from the collars' two select flops,
sit behind a root clock gate of their own, enabled by the start pulse and
``RUNNING``, so the idle power is that of release 1.3 but for six flops on
the free clock.

14.6 Size and utilization
-------------------------

The MBIST's size was derived before the RTL from the structure of section
14.3, with the kit's areas of a scan flop (68.9 um2), a two-input XOR
(14.5 um2) and a four-input NOR or NAND (10.9 um2), and about 12 um2 for a
decoded data bit. The estimate is given below.

=================  =====  ============  ===================================================
Unit               Flops  Area (um2)    Derivation
=================  =====  ============  ===================================================
Sequencer          140    11,200        counters 18, command 17, record pipeline 70,
                                        record 18, status 4, delays 13; 1,500 of logic
Collar A           33     6,200         command and select 19, compare stages 10, result
                                        and failure bits 4; 128 XOR, 45 NOR or NAND,
                                        128 data bits decoded
Collar B           33     6,200         as collar A
Collar C           41     5,800         as collar A with the 8 flops of bits 47:44;
                                        96 XOR, 35 NOR or NAND, 96 data bits decoded
Total              247    29,400        about 1,270 cells
=================  =====  ============  ===================================================

The trial synthesis (run T2) gave the figures below, with each flop
counted as its scan twin as the floorplan report does. The logic is 1,605
cells (ties and buffers aside) where about 1,270 were estimated, since the
compares and the data decode map to more, smaller gates. Its area is 2%
and its flops 12% under the estimate.

=================  =====  =====  ============
Unit               Cells  Flops  Area (um2)
=================  =====  =====  ============
Sequencer          241    116    8,548
Collar A           538    31     7,223
Collar B           494    31     7,000
Collar C           332    39     6,002
Total              1,605  217    28,773
=================  =====  =====  ============

The register file adds two flops (the start pulse and ``REFUSED``). The
synthesized netlist has 34,516 cells and 598,079 um2 against 32,724 cells
and 568,089 um2 for the spare base, so the test adds 29,990 um2, 1.5% of
the frozen core (1,992,393 um2). The spare base placed at 55.8%, so the
level is expected at about 57.3% (run T2 placed at 57.5%), above the 52 to 56% window that the floorplan check
holds the released levels to. The requirements' 54% is the start of the
outline that RTL freeze fixed, and this level keeps that outline and its
pins, so its utilization follows from the cells that it adds. The level's
floorplan check therefore judges its placement against the figure derived
from its trial synthesis, within 1 point and at most 58%, with the spare
islands kept. The released levels keep their window. The level must route
without overflow and meet every limit.

14.7 Verification
-----------------

The bench cannot reach inside the design, so faults are made in the
memories' simulation models. The level names its own model of each macro
(``[[macro]]`` model): a wrapper of the kit's behavioural core, read from
the kit and not copied, which adds the faults named by the plusarg
``+mbist_faults``, at most one per macro. The value is a list of faults
separated by commas, each ``MACRO:KIND:ADDRESS:X[:Y]``, with the macro named
``bank0`` to ``bank3``, ``count_even`` or ``count_odd``. A model finds its
macro by that name in its instance path, which survives synthesis. The
kinds are listed below, with where March C- finds each first.

=========  =====================================  ==============================================  =========================================
Kind       Fields                                 Behaviour of the faulty macro                   First failure
=========  =====================================  ==============================================  =========================================
``sa0``    ADDRESS, X = bit                       the bit reads 0 whatever is written             element 2, background 0, at ADDRESS
``sa1``    ADDRESS, X = bit                       the bit reads 1 whatever is written             element 1, background 0, at ADDRESS
``tf``     ADDRESS, X = bit                       the bit cannot rise: a write of 1 over 0        element 2, background 0, at ADDRESS
                                                  leaves 0
``af``     ADDRESS, X = second address            every access to X reaches the word at ADDRESS   element 1, background 0, at the higher
                                                  instead                                         of the two addresses
``cf``     ADDRESS, X = aggressor, Y = victim     a write to the word stores the aggressor's      element 1, at ADDRESS, in background
                                                  new value in the victim bit                     k + 1 for the lowest bit k in which X and
                                                                                                  Y differ
=========  =====================================  ==============================================  =========================================

Without the plusarg the models behave as the kit's. Background 0 and its
complement write the aggressor and the victim alike, so a coupling fault
escapes a test with that background alone, and only the other backgrounds
find it. The reference model (``mbist_result`` in
model/gbr_model.py) runs the algorithm over the faulty memories and predicts
each macro's failure bit and the first failure's record. Its tests check
each class against the table above, the lowest-macro rule, a fault in bits
47:44 and the escape with one background. The bench patch's case generator
writes the prediction of each fault list that a run names into
tests/cases/mbist.txt, and the bench compares ``MBIST_STATUS`` and
``MBIST_FAIL`` with it.

The level keeps every check of release 1.3's twelve runs, in twelve runs,
with the memory test's checks added to some of them. Each run that names
faults places them in words that none of its strips uses (count addresses
128 to 255, whose address bit 7 the function ties low, and bank words of
slots beyond the run's rows), so that its strips keep their exact doses.
The runs and their faults are listed in the table below.

======================  ========================================================================
Run                     Memory test checks
======================  ========================================================================
``workload``            none
``stop``                none
``warp``                none
``edges``               none
``lines``               none
``refuse``              faults of list A; a test start during a strip refused; a strip start during
                        the test refused with code 1; a configuration write and ``CTRL.CLEAR``
                        performed during the test; a second test start refused; the result of list A
``regs``                reset values of the three registers, ``ID`` 0x04, ``MBIST_CTRL`` reading 0
``ceiling``             the runs ``ceiling`` and ``clamped`` of release 1.3, one after the other
``reset_core``          faults of list B; a whole test with the result of list B, then a test reset by
                        ``rst_n`` after its first failure is recorded, the registers' reset values,
                        and a strip with an access in the first cycle after the reset
``reset_cfg``           faults of list C; ``cfg_rst_n`` in mid-test, then the result of list C
``clash``               none
``mbist``               a fault-free test, ``FIGURE mbist_cycles``, a start with a ``tuser`` beat
                        waiting, then a strip with exact doses
======================  ========================================================================

Every run checks the test-port select rule at all six macros, through
resets. ``FIGURE mbist_cycles`` is the number of ``clk`` cycles in which
``s_axis_tready`` is low for the test, which equals the cycles of
``RUNNING``, 17,926. It is the level's own goal. The fault lists cover every
kind in a data bank and in a count memory, and a fault in bits 47:44.

The memory test does not cover the macros' functional address, data,
write and mask pins, since the test port bypasses them, nor the read
registers' paths to the lanes. Those are exercised by every strip of the
bench. The chip's own production test must cover them with functional
patterns, as it did before this release.

14.8 Layout
-----------

The level is laid out by the spare base's flow (flow/gbr_165_mbist.mk) with
the changes below, which trial T2 decided.

=====================  ================================================================
Item                   Setting
=====================  ================================================================
Macro stack            as the spare base, with channel C 60 um high in place of 50 um
Channel density limit  55% during global placement, in place of 40%
Collar registers       spread along the middle rows of their channel before the
                       placement that the chains follow, and held there through global
                       placement
Sequencer              left to the placer, which puts it south of the stack
Tree                   the early branch ends at the six ``A_CLK`` and six ``A_BIST_CLK``
                       pins and the writer's hold register, 1.0 ns ahead of the leaves
Spare islands          as the spare base, 47 islands and 645 cells
=====================  ================================================================

Channel C holds the count memories' registers at the pins (9,750 um2) and
its collar (6,000 um2), 51% of its area at a height of 50 um and 43% at
60 um. At a density limit of 45% the collars' logic was pushed to the
channels' west mouths and the global route found 356 gcell edges short of
tracks there, and at 55% it found 63, against 2 in the spare base. Regions
of the channels would hold the collars' logic in, but the placer closes a
region to every cell outside its group, which pushed the registers at the
pins out and grew the wire by half. The collars' logic therefore still sits
at the channels' west mouths, and the decoded test data runs from there
along the channel to the pins. Its worst path had +0.435 ns of setup in run
L1.

The layout with both mends of section 14.9 (run L2) placed at 57.6% of
the frozen core and finished at 59.2%, and met every limit of the grade,
with +0.138 ns of setup at the slow corner and +0.084 ns of hold at the
fast one (run S18). The memory test draws 13.7 mW in the standard cells
and 49.9 mW in the six SRAMs at the typical corner, against 106.1 mW in
the workload, and the static drop with its activity is at most 0.12% at
bumps every 150 um, against 0.27% with the workload's.

14.9 Strips that take no rows and the core reset at the register port
----------------------------------------------------------------------

Release 1.5 carries two mends of the function, in eco/mbist/3_mend_design.patch,
which its copy applies after the memory test's patches. Releases 1.0 to 1.4
keep the frozen RTL without them.

*Strips that take no rows.* At the end of the start checks the register
file decides from the sums of check 7 whether the strip takes rows
(interface specification, section 3.2), and keeps the answer for the
strip. The comparison needs one adder beside check 7's, since
(Ymax >>> 12) + FH > 0 is Ymax + 4096·FH ≥ 4096 and
(Ymin >>> 12) < 16·``SRC_ROWS`` is Ymin < 65536·``SRC_ROWS``. Pass tops
lie between Ymin and Ymax, so a strip that takes no rows reads none. At
such a start the band writer stays in ``IDLE``, where it discards beats
without ``tuser`` and takes no ``tuser`` beat, so the next strip's row 0
waits at the input. A strip that takes rows but reads none would otherwise
finish before its ``tuser`` beat arrives and leave its rows to the next
strip, so the generator holds the strip's last pass until the strip's row 0
has been written (``rows_written`` not 0), in the same way as it waits for
a row that a pass reads. A strip that reads a row has written row 0 before
its last pass, so the hold costs it nothing.

*Core reset at the register port.* ``core_released``, the port's copy of
the core reset, falls with ``rst_n`` at any instant, so a step of the port's
sequencer that it decides must change one flip-flop alone. The states are
encoded as in the table below. Bit 2 is the request level that the core
synchronizes, and bit 3 is ``cfg_ack`` itself.

=============  ======  ====================================================================
State          Code    Meaning
=============  ======  ====================================================================
``WAIT``       0000    after a port reset, until the core runs and shows no acknowledge
``IDLE``       0001    holding registers follow the pins
``REQUEST``    0101    request level high, waiting for the acknowledge
``ANSWER``     1101    ``cfg_ack`` high with the read data
``LOST``       1001    ``cfg_ack`` high, request level low after a core reset
``RELEASE``    0010    ``cfg_req`` low, waiting for the acknowledge to fall
=============  ======  ====================================================================

The three steps that ``core_released`` decides are ``WAIT`` to ``IDLE``
(bit 0), ``REQUEST`` to ``ANSWER`` (bit 3) and ``ANSWER`` to ``LOST``
(bit 2), and each flips one bit. The read data register loads on the
synchronized acknowledge in ``REQUEST`` alone, so a load that a reset leaves
unanswered is repeated when the access is performed again after the
release. A reset close to a ``cfg_clk`` edge therefore gives the old state
or the new one, and ``cfg_ack`` cannot rise while ``rst_n`` is low, since
its own flip-flop samples ``core_released`` directly. The other signals that
an asynchronous reset clears and that the other clock's flip-flops use
(the request level, the core's acknowledge level and its running status)
each enter a two-stage synchronizer, whose first stage is the only
flip-flop that samples them. A structural check (section 14.7) proves that
no state of the design lets two flip-flops depend on one such signal at
once.

The mends are tested as phases of two existing runs, added by
eco/mbist/4_mend_bench.patch, so the run list stays as in section 14.7.
The case generator marks each case that takes rows from the reference
model's rule, the source sends no row for a case that takes none, and every
finished strip's ``PROGRESS`` must show 0 rows written when it takes no
rows and at least 1 when it takes rows. The phases are listed in the table
below.

============  ======================================================================
Run           Phase
============  ======================================================================
``lines``     strips above (``OVER``, top edges 40 rows above row 0) and below
              (``UNDR``) the source, each with the next strip's rows sent from the
              cycle after its start is acknowledged and, in a second strip, before its
              start: two beats taken and ``s_axis_tready`` low while it runs and after
              it finishes, ``DONE`` with no row written, then the next strip with its
              doses and ``PROGRESS``
``edges``     both sides of each edge of the rule, with the two top edges one LSB
              apart (``EAB0`` and ``EAB1`` at (Ymax >>> 12) + FH of 0 and 1, ``EBL0``
              and ``EBL1`` at Ymin >>> 12 of 16·``SRC_ROWS`` and one less), each
              followed by a checked strip
``edges``     a strip that takes rows and reads none (``TAKE``), whose row 0 is sent
              long after its beats could have gone: still ``BUSY`` without ``DONE``
              and its last beat not sent, then the next strip on its own rows
============  ======================================================================

The ``OVER``, ``UNDR``, ``EAB0``, ``EBL0`` and ``TAKE`` phases fail on the
frozen RTL. ``EAB1`` and ``EBL1`` pass there, since the frozen RTL takes
rows for every strip, and they guard the new comparison only: each of the
eight comparison and sequencing faults planted in copies of the mended RTL
failed a phase. The register port's mend is checked by ``make
mbist-reset-decisions`` (scripts/check_reset_decisions.py), which runs in
the level's own checks and in ``make check``. It traces every flip-flop's
clock and asynchronous reset to the pins, takes every flip-flop that one
reset clears and whose output reaches, through logic alone, flip-flops of
the other clock or of the other reset, and proves with a SAT solver, over
all values of every flip-flop and pin, that no two of those flip-flops
depend on it at once. It fails on the frozen port in ``REQUEST`` (state bit
0, ``cfg_ack`` and the read data) and in ``ANSWER`` (state bits 2 and 1),
and passes on the mended one. All states are allowed, so it can fail on a
state that the design never reaches, and each source is taken alone.
