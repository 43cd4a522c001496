.. ---------------------------------------------------------------------------
.. interface.rst    Ports, protocols and registers of gbr
.. ---------------------------------------------------------------------------

=====================================
Toowoomba-GBR interface specification
=====================================

1 Overview
==========

``gbr`` takes a one-bit-per-pixel source raster of 1,024 pixels a row on a
64-bit AXI4-Stream and sends 8-bit doses, ``LANES`` to a beat, on a valid link
with a stop. A register port on its own clock configures and starts each strip.
All stream and dose signals are synchronous to ``clk``, and all register-port
signals to ``cfg_clk``. The arithmetic that turns rows into doses is given in
the design specification, section 3.

Every input goes straight to a flip-flop, and every output comes straight from
one.

This specification describes release 1.5, which adds the memory test of
section 5.4. Releases 1.3 and 1.4 lack it: their ``ID`` reads version 0x03,
addresses 0x10 to 0x12 read 0 and ignore writes, and ``s_axis_tready`` has
no test term. Release 1.0 also lacks the dose ceiling: its ``ID`` reads
version 0x01, address 0x0E reads 0 and ignores writes, and its doses are
limited only by the saturation at 255. Releases 1.1 and 1.2 also lack the
``CLAMPED`` flag: their ``ID`` reads version 0x02 and ``STATUS`` bit 10
reads 0. Every other rule is the same in all releases.

2 Ports
=======

The ports are listed below for ``LANES`` = 5, the block's setting.

=================  ===  =====  ========  =====  ==============================================
Port               Dir  Width  Clock     Edge   Function
=================  ===  =====  ========  =====  ==============================================
``clk``            in   1      --        south  Core clock, 137.5 MHz (releases 1.0 and 1.1) or 165 MHz (1.2 on)
``rst_n``          in   1      --        south  Core reset, active low
``cfg_clk``        in   1      --        south  Register-port clock, 50 MHz, asynchronous to ``clk``
``cfg_rst_n``      in   1      --        south  Register-port reset, active low
``s_axis_tdata``   in   64     clk       west   Source pixels, pixel 64k+b of a row in bit b of beat k
``s_axis_tvalid``  in   1      clk       west   Beat valid
``s_axis_tlast``   in   1      clk       west   Last beat (k = 15) of a row
``s_axis_tuser``   in   1      clk       west   First beat of a strip (row 0, k = 0)
``s_axis_tready``  out  1      clk       west   Beat accepted when high with ``s_axis_tvalid``
``m_dose_data``    out  40     clk       east   Doses, lane n in bits 8n+7 to 8n
``m_dose_valid``   out  1      clk       east   One beat of doses in this cycle
``m_dose_stop``    in   1      clk       east   Stop request from the modulator FIFO
``cfg_req``        in   1      cfg_clk   south  Access request, four-phase
``cfg_write``      in   1      cfg_clk   south  Write when high, read when low
``cfg_addr``       in   6      cfg_clk   south  Word address
``cfg_wdata``      in   32     cfg_clk   south  Write data
``cfg_ack``        out  1      cfg_clk   south  Access done, four-phase
``cfg_rdata``      out  32     cfg_clk   south  Read data, valid while ``cfg_ack`` is high
``test_mode``      in   1      --        south  Scan test mode, low in functional use
``scan_en``        in   1      --        south  Scan shift enable, low in functional use
``scan_in``        in   9      --        south  Chain inputs, chains 0 to 7 on ``clk``, chain 8 on ``cfg_clk``
``scan_out``       out  9      --        south  Chain outputs
=================  ===  =====  ========  =====  ==============================================

3 Source stream
===============

3.1 Beats and rows
------------------

A source row is 1,024 pixels sent as 16 beats. Beat k of a row carries pixels
64k to 64k+63, pixel 64k+b in ``s_axis_tdata`` bit b. A one is an exposed
pixel. ``s_axis_tlast`` is expected on beat 15 of every row and
``s_axis_tuser`` on beat 0 of row 0 of a strip. A beat is transferred in a
cycle in which ``s_axis_tvalid`` and ``s_axis_tready`` are both high. The
source may hold ``s_axis_tvalid`` low for any number of cycles between beats.

The block counts beats itself, from a strip's ``tuser`` beat until the strip
finishes. When ``s_axis_tlast`` is high on a beat that is not beat 15, or low
on beat 15, the beat is still taken as counted and ``STATUS.FRAMING`` is set.
Beats discarded while no strip runs, or before a strip's ``tuser`` beat, are
not checked.

3.2 Which beats are written
---------------------------

Each accepted beat is either written into the band buffer or discarded.
Whether a strip takes source rows at all is decided at its start. It takes
rows when the extent of its footprints meets source rows 0 to
``SRC_ROWS`` − 1, that is when

.. code-block:: text

   (Ymax >>> 12) + FH > 0   and   (Ymin >>> 12) < 16 * SRC_ROWS

   Ymin = Y0 + 1023 * min(DYDI, 0)
   Ymax = Y0 + (LINES - 1) * DYDJ + 1023 * max(DYDI, 0)

where Ymin and Ymax are the least and greatest top edge of the strip's
footprints (the sums of start check 7 in section 5.3), and >>> is an
arithmetic shift. Every strip that reads a source row takes rows. A strip
can take rows and read none, for example when only a pixel that is no
pass's middle lane reaches row 0. The rules for each beat are given in the
table below, by the state of the block.

=========================================================  ============================  ===================================
State                                                      Beat without ``tuser``        Beat with ``tuser``
=========================================================  ============================  ===================================
No strip running, or a strip that takes no rows running    discarded                     held until a start is accepted
Strip that takes rows running, its row 0 not yet begun     discarded                     begins row 0
Strip running, row n < ``SRC_ROWS`` expected               written when n < low mark+64  held until the strip finishes
Strip running, ``SRC_ROWS`` rows received                  discarded                     held until the strip finishes
=========================================================  ============================  ===================================

A strip's row 0 is therefore always the row that begins with
``s_axis_tuser``. The source sends a strip that takes rows at least the
rows that it reads, beginning with the ``tuser`` beat, and such a strip
finishes only once its row 0 has been written, even if none of its
footprints reads a row. The source sends no row for a strip that takes no
rows, and the next strip's ``tuser`` beat may follow at once: it waits at
the input until the next start is accepted. Discarded beats are taken at
one a cycle, so ``s_axis_tready`` stays high while the source sends beats
that are discarded. Rows left over from an earlier strip, or rows that
follow a core reset in mid-strip, are discarded until the next ``tuser``
beat. A row that the band buffer has no room for waits at the input, with
``s_axis_tready`` low, until the generator releases the rows of the current
line (section 3.5 of the design specification).

These rules hold from release 1.5. In releases 1.0 to 1.4 every strip takes
rows, so a strip that reads none takes the first ``tuser`` beat that
arrives while it runs as its own row 0 (integration notes, section 10).

3.3 Input buffer and ready
--------------------------

The input has a two-entry buffer, and ``s_axis_tready`` is registered. It is
high whenever the buffer has room for a beat, so a beat that must wait (a
``tuser`` beat before its start, or a row beyond the band buffer) is taken
into the buffer and waits there. ``s_axis_tready`` is low from the cycle
after the buffer fills until the waiting beat is consumed. At most two beats
of a new strip are therefore accepted before its start.

While the memory test runs (section 5.4), ``s_axis_tready`` is also low,
from the cycle after ``MBIST_STATUS.RUNNING`` rises until the cycle after it
falls. Beats already in the buffer are treated as with no strip running: a
``tuser`` beat waits for the next accepted start, and any other beat is
discarded. No beat reaches the band buffer during the test.

4 Dose stream
=============

4.1 Beats
---------

An output line is 1,024 doses. The doses of a strip are numbered
d = 1024j + i for output line j and pixel i, and beat b carries doses
``LANES``·b to ``LANES``·b + ``LANES`` − 1, dose ``LANES``·b + n in lane n.
Lines are packed without padding, so a beat can hold the end of one line and
the start of the next. The last beat of a strip is sent as soon as its doses
are ready, with the unused lanes at 0, and the next strip starts again in
lane 0. The receiver drops the unused lanes by counting doses (1,024 times
``LINES`` per strip).

4.2 Valid and stop
------------------

``m_dose_valid`` is high for exactly one cycle per beat, with the beat's
doses on ``m_dose_data``. ``m_dose_data`` holds its last beat between beats.
``m_dose_stop`` is registered once on entry. While the registered stop is
high, the read pipeline does not advance and no new beat is sent. A beat is
never lost or repeated by a stop.

At most two beats are sent after the cycle in which ``m_dose_stop`` rises.
The receiver's FIFO must take every beat that is sent, and allows four.

5 Register port
===============

5.1 Handshake
-------------

An access is a four-phase handshake on ``cfg_clk``:

1. The host drives ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` and raises
   ``cfg_req``. They may change in the cycle in which ``cfg_req`` rises, and
   must stay stable while it is high.
2. The block performs the access in the ``clk`` domain and raises
   ``cfg_ack``. For a read, ``cfg_rdata`` is valid from the cycle in which
   ``cfg_ack`` rises until ``cfg_req`` falls. For a write its value has no
   meaning.
3. The host lowers ``cfg_req``.
4. The block lowers ``cfg_ack``. The next access may begin with ``cfg_req``
   rising in any later cycle.

Counting the first rising edge of ``cfg_clk`` with ``cfg_req`` high as
edge 1, ``cfg_ack`` rises at edge 5, 6 or 7 at the specified clocks (``clk``
period 6.06 to 7.27 ns, ``cfg_clk`` 20 ns), up to 24 ``clk`` cycles later for
a write of ``CTRL.START``, and falls at edge 2 counted likewise from the first
edge with ``cfg_req`` low. Each access is performed exactly once in the
``clk`` domain, except as section 7 states for resets.

5.2 Register map
----------------

The registers are 32 bits wide at word addresses. Unlisted addresses read 0
and ignore writes. Writes to read-only registers are ignored.

=======  ================  ====  ============================================================
Address  Name              Type  Contents
=======  ================  ====  ============================================================
0x00     ``ID``            RO    bits 31:16 = 0x4742, bits 11:8 = ``LANES``, bits 7:0 = 0x04
0x01     ``CTRL``          WO    bit 0 ``START``, bit 1 ``CLEAR``; reads 0
0x02     ``STATUS``        RO    see section 5.3
0x03     ``PROGRESS``      RO    counts of the last accepted strip since its start, kept
                                 until the next accepted start (0 after ``rst_n``):
                                 bits 15:0 output lines whose last read has been issued,
                                 bits 31:16 source rows written
0x04     ``X0``            RW    x of the footprint's left edge at pixel 0 of line 0
0x05     ``Y0``            RW    y of the footprint's top edge at pixel 0 of line 0
0x06     ``DXDI``          RW    x step from one output pixel to the next
0x07     ``DXDJ``          RW    x step from one output line to the next
0x08     ``DYDI``          RW    y step from one output pixel to the next
0x09     ``DYDJ``          RW    y step from one output line to the next
0x0A     ``FOOT``          RW    bits 9:0 footprint width FW, bits 24:16 height FH, in 1/16 pixel
0x0B     ``LINES``         RW    bits 15:0 output lines in the strip
0x0C     ``SRC_ROWS``      RW    bits 14:0 source rows in the strip
0x0D     ``GAIN``          RW    bits 15:0 dose gain
0x0E     ``DOSE_MAX``      RW    bits 7:0 dose ceiling
0x10     ``MBIST_CTRL``    WO    bit 0 ``START``; reads 0
0x11     ``MBIST_STATUS``  RO    see section 5.4
0x12     ``MBIST_FAIL``    RO    first failure of the memory test, see section 5.4
=======  ================  ====  ============================================================

``X0`` to ``DYDJ`` are signed two's complement numbers with 16 fraction bits,
in source pixels (x) and source rows (y). The unused bits of ``FOOT``,
``LINES``, ``SRC_ROWS``, ``GAIN`` and ``DOSE_MAX`` read 0. Every RW register
resets to 0 on ``rst_n``, except ``DOSE_MAX``, which resets to 0xFF.
``cfg_rst_n`` resets none of them.

Every dose is limited to ``DOSE_MAX``, in every lane of every beat:
dose = min(saturate(round(S·``GAIN``)), ``DOSE_MAX``), where the rounding
(half to even) and the saturation at 255 are those of the design
specification. A ceiling of 0 is legal and gives doses of 0, and 0xFF gives
the doses of release 1.0. ``DOSE_MAX`` is a configuration register like
``X0`` to ``GAIN``: a write while ``BUSY`` is not performed and sets
``WRITE_REFUSED``, so a strip never changes its ceiling, and the start checks
do not read it. The ceiling adds no cycle of latency.

A core reset (``rst_n``) returns ``DOSE_MAX`` to 0xFF, like the other
configuration registers, which return to 0. The host must therefore write
``DOSE_MAX`` again after every core reset, before the next start, or the next
strip runs without a ceiling.

5.3 Status and control
----------------------

The bits of ``STATUS`` are listed below.

=====  ==================  =====================================================================
Bits   Name                Meaning
=====  ==================  =====================================================================
0      ``BUSY``            A strip is running: from its accepted start until its last beat is sent
1      ``DONE``            Sticky: a strip has finished
2      ``REFUSED``         Sticky: the last start was refused, with the reason in ``ERR_CODE``
6:4    ``ERR_CODE``        Reason of the last refused start (table below), 0 after an accepted one
8      ``WRITE_REFUSED``   Sticky: a configuration write came while ``BUSY`` and was not performed
9      ``FRAMING``         Sticky: ``s_axis_tlast`` disagreed with the beat count
10     ``CLAMPED``         Sticky: a dose above ``DOSE_MAX`` was limited to it
=====  ==================  =====================================================================

``CLAMPED`` is set in the ``clk`` cycle in which a beat is loaded into
``m_dose_data`` (the cycle that raises ``m_dose_valid`` with it) and, in at
least one lane, the dose before the ceiling is greater than ``DOSE_MAX``. A
dose equal to the ceiling leaves it as it is. A start, accepted or refused,
does not clear it, so it reports every strip since the last clear.

Writing 1 to ``CTRL.CLEAR`` clears ``DONE``, ``REFUSED``, ``ERR_CODE``,
``WRITE_REFUSED``, ``FRAMING`` and ``CLAMPED``. An event that sets one of them in the
cycle of the clear wins, so no event is lost. Writing 1 to ``CTRL.START`` checks the
configuration. If it passes, the strip starts (``BUSY`` rises, ``DONE``,
``REFUSED`` and ``ERR_CODE`` clear). If not, the strip does not run,
``REFUSED`` is set and ``ERR_CODE`` gives the first failing check below. A
write with both bits set clears first and then starts.

====  ===========  ==================================================================================
Code  Name         Refused when
====  ===========  ==================================================================================
1     ``BUSY``     a strip or the memory test is running
2     ``SIZE``     FW is 0 or above 512, or FH is 0 or above 256
3     ``COUNT``    ``LINES`` or ``SRC_ROWS`` is 0
4     ``XSTEP``    ``DXDI`` is negative or above 32.0 (0x0020_0000)
5     ``YSTEP``    \|``DYDI``\| is above 2^-6 (0x400), or ``DYDJ`` is negative
6     ``SPAN``     (((1023·\|``DYDI``\| + ``DYDJ``) >> 12) + FH + 1) is above 1008
7     ``RANGE``    ``Y0`` + (``LINES`` − 1)·``DYDJ`` + 1023·max(``DYDI``, 0) is 2^31 or more, or
                   ``Y0`` + 1023·min(``DYDI``, 0) is below −2^31
====  ===========  ==================================================================================

Code 6 refuses a warp whose two consecutive lines together touch more than 64
source rows, and code 7 one whose top edges would wrap (design specification,
section 3.5). The products and sums of codes 6 and 7 are exact, without
wrapping. The checks take up to 24 ``clk`` cycles, and the write of
``CTRL.START`` is acknowledged only after them, so ``STATUS`` read after the
acknowledge already shows the outcome.

5.4 Memory test
---------------

The memory test (MBIST) checks the six SRAMs of the band buffer through
each macro's own test port, at the speed of ``clk``. It runs March C- over
all 256 words of every macro, once for each of seven data backgrounds, with
all six macros in step and one operation a cycle. The design specification,
section 14, gives the algorithm and the failure record's fields in full.
The test takes exactly 17,926 ``clk`` cycles from the cycle after its start
is accepted, which is 108.6 us at 165 MHz.

The host starts the test by writing 1 to ``MBIST_CTRL.START``. The start is
accepted only while no strip runs (``STATUS.BUSY`` low), no group of the band
writer is still being written, and no test runs. An accepted start clears
``DONE``, ``FAIL``, ``REFUSED``, the six macro bits and ``MBIST_FAIL``, and
sets ``RUNNING`` in the next ``clk`` cycle. A refused start sets
``REFUSED`` and changes nothing else, so a test that runs goes on. The
write of ``MBIST_CTRL`` is acknowledged as any other write, and
``MBIST_STATUS`` read after the acknowledge already shows the outcome.
Writing 0 to ``START`` has no effect.

The bits of ``MBIST_STATUS`` are listed below. Macros are numbered 0 to 3
for the data banks 0 to 3, 4 for the even count memory and 5 for the odd
count memory.

=====  ==============  =======================================================================
Bits   Name            Meaning
=====  ==============  =======================================================================
0      ``RUNNING``     The test runs: high for exactly 17,926 ``clk`` cycles after an accepted start
1      ``DONE``        Sticky: the test has finished
2      ``FAIL``        A failure has been found: the OR of bits 13:8
3      ``REFUSED``     Sticky: the last start was refused
13:8   ``MACRO_FAIL``  Sticky: bit 8 + m is set once a read of macro m returned a wrong value
=====  ==============  =======================================================================

A macro bit is set during the test, in the cycle after the read's data is
compared, so ``FAIL`` and the macro bits can be read while ``RUNNING`` is
high. The test passes when ``DONE`` is high and ``FAIL`` is low. The other
bits read 0.

``MBIST_FAIL`` holds the first failure found since the last accepted start.
Where two or more macros fail in the same read, the lowest macro number is
recorded. The fields are listed below.

=====  ==============  ==========================================================
Bits   Name            Meaning
=====  ==============  ==========================================================
7:0    ``ADDRESS``     Word address of the failing read
10:8   ``ELEMENT``     March element of the read, 0 to 5 (design specification, 14.2)
14:12  ``BACKGROUND``  Data background of the read, 0 to 6
18:16  ``MACRO``       Macro number, 0 to 5
31     ``VALID``       A failure has been recorded
=====  ==============  ==========================================================

Every other bit reads 0, and the register reads 0 while ``VALID`` is low.

Results hold until the next accepted start or ``rst_n``. ``CTRL.CLEAR``
does not clear them. During the test, ``CTRL.START`` is refused with code 1,
configuration registers can be read and written as while no strip runs, and
``CTRL.CLEAR`` is performed. ``s_axis_tready`` is low (section 3.3),
``m_dose_valid`` stays low, and ``m_dose_stop`` has no effect on the test.

After the test the contents of every SRAM are undefined. A strip never
reads a source row that it has not written, so the next strip runs normally.
The test reaches each macro through its test port, so the functional
address, data and write pins of the macros are not exercised by it.

6 Outcomes where requests meet
==============================

The cases in which two requests can meet on one register, memory or beat are
listed below with their outcome.

==============================================  ==========================================================================================
Case                                            Outcome
==============================================  ==========================================================================================
Writer and reader on the band SRAMs             The writer wins. Its write cycle stalls the read pipeline for that cycle, and a row is read only after all four of its groups are written.
Configuration write while ``BUSY``              Not performed. ``WRITE_REFUSED`` is set and ``cfg_ack`` is given as usual. The running strip never sees a change.
``CTRL`` write while ``BUSY``                   ``CLEAR`` is performed. ``START`` is refused with code 1.
``STATUS`` or ``PROGRESS`` read while changing  Returns the value of one ``clk`` cycle inside the access.
Start while a strip runs                        Refused with code 1. The host starts the next strip after ``DONE``.
Stop during a writer hold                       Both stall the read pipeline. The order in which they end is free, and each beat is sent once.
``tuser`` beat while a strip runs               Begins row 0 if the strip takes rows and its row 0 has not begun (section 3.2). Otherwise held at the input until the strip finishes and the next start is accepted.
``MBIST_CTRL.START`` while a strip runs         Refused: ``MBIST_STATUS.REFUSED`` is set, nothing else changes. The same holds in the two cycles after a strip ends while the band writer's last group is still being written.
``MBIST_CTRL.START`` while the test runs        Refused: ``MBIST_STATUS.REFUSED`` is set, and the test goes on with its results.
``CTRL.START`` while the test runs              Refused with code 1. ``STATUS.BUSY`` stays low.
Configuration write while the test runs         Performed, as while no strip runs.
``CTRL.CLEAR`` while the test runs              Performed on ``STATUS``. ``MBIST_STATUS`` and ``MBIST_FAIL`` are not changed.
Beats waiting when the test starts              Kept or discarded as with no strip running (section 3.3). The next accepted strip takes its ``tuser`` beat as usual.
Write and read of one register port access      Impossible: the handshake carries one access at a time.
==============================================  ==========================================================================================

7 Resets
========

Both resets are asserted asynchronously and released synchronously inside
the block, through two flip-flops of their own clock. Each must be held low
for at least 120 ns, with both clocks running, which covers the release of
either synchronizer and the hand-over of an access in flight. The table below
states what each reset does alone.

===============  ===================================================================================================================
Reset            Effect
===============  ===================================================================================================================
``rst_n``        Every ``clk`` register with a reset returns to it. A running memory test ends, ``MBIST_STATUS`` and ``MBIST_FAIL`` read 0, and the SRAMs' contents are undefined. A running strip ends without ``DONE``, the configuration returns to 0 and ``DOSE_MAX`` to 0xFF, so the host must write ``DOSE_MAX`` again before the next start, the band buffer's contents are lost, and beats in the input buffer are dropped. The source must be reset with ``rst_n``, or send no further beat of a strip that the reset ended, because a ``tuser`` beat of that strip would be held for the next start. ``s_axis_tready`` is low from the assertion and rises on the third ``clk`` edge after the release. ``m_dose_valid`` is low from the assertion. A register-port access whose ``cfg_ack`` has not risen when ``rst_n`` falls is performed after the release, so a write lands in the reset register file and a read returns a value from after the reset. An access whose ``cfg_ack`` has risen is complete and is not repeated, and ``cfg_ack`` stays high until ``cfg_req`` falls. ``cfg_ack`` never rises while ``rst_n`` is low, because the register port sees the core reset through a reset synchronizer of its own that ``rst_n`` clears at once. From release 1.5 these rules hold whatever the instant at which ``rst_n`` falls, also next to a ``cfg_clk`` edge (design specification, section 14.9).
``cfg_rst_n``    The register port returns to idle and ``cfg_ack`` falls. The core keeps running, a running memory test included, and its results can be read once the port is running again. An access in flight is performed once or not at all (the order is free), and a performed write carries the host's data, since the port's holding registers have no reset. The port takes a new request only once the core side has finished the interrupted handshake. ``cfg_req`` must be low while ``cfg_rst_n`` is low, because a request still high after the release is taken as a new access.
===============  ===================================================================================================================

After either reset the first access may start in the first ``cfg_clk`` cycle
after ``cfg_rst_n`` is high. It is acknowledged once both sides are running.
After a release of ``cfg_rst_n``, counting the first rising edge of
``cfg_clk`` with ``cfg_rst_n`` high as edge 1, the first ``cfg_ack`` rises at
edge 9 at the earliest, whatever the frequency of ``clk``. The port leaves
reset at edge 2, through its own synchronizer. The core's running level then
takes two edges to cross, the port takes one edge to become idle and one to
raise its request, and the acknowledge takes at least two edges to cross back
before the edge that raises ``cfg_ack``.

8 Test ports
============

In functional use ``test_mode`` and ``scan_en`` are held low and ``scan_in``
is ignored. While ``test_mode`` is high, the SRAMs' test ports are held
deselected and disabled, so that scan capture never uses them. ``scan_out`` is low in the RTL and carries the chains after
stitching. In scan shift both are held high, every root clock gate is forced
on, the reset synchronizers are bypassed, and the SRAMs are disabled. There
are eight chains on ``clk`` and one on ``cfg_clk``.
