.. ---------------------------------------------------------------------------
.. l2_mend_layout.rst    Mends of release 1.5, their tests, layout and sign-off
.. ---------------------------------------------------------------------------

==================================================================
U2, L2 and S18: the mends of release 1.5, laid out and signed off
==================================================================

Release 1.5 (level ``gbr_165_mbist``) carries two mends of faults that the
frozen RTL, and so releases 1.0 to 1.4, carry (specification, section
14.9). Run U2 is the bench and structural check that show both faults,
run L2 the new layout of the level with both mends, and run S18 its whole
sign-off. The patches are eco/mbist/3_mend_design.patch and
eco/mbist/4_mend_bench.patch, committed in 7270864.

Faults
======

*A strip that reads no source row.* The band writer's ``FIRST`` state
takes every ``tuser`` beat that arrives while a strip runs as that strip's
row 0. A strip whose footprints all lie above or below the source reads no
row, so it took the next strip's ``tuser`` beat and rows, and the next
strip then waited for a ``tuser`` beat that had already gone, until
``rst_n``. The writer cannot know from its own inputs that a strip reads no
row. The mend decides at the start, from the sums of start check 7, whether
the strip takes rows at all (interface specification, section 3.2). A
strip that takes no rows leaves the writer in ``IDLE``. A strip that takes
rows but reads none holds its last pass until its row 0 is written, so
that it has consumed its own ``tuser`` beat before it finishes. The bench
had sent rows to every strip, also to those that read none, which the old
writer took as theirs: the case generator now sends none to a strip that
takes no rows, and all twelve runs pass with that alone.

*Core reset at the register port.* ``core_released`` falls with ``rst_n``
at any instant and fed the next state of several ``cfg_clk`` flops at once
through separate logic: in ``REQUEST`` state bit 0, ``cfg_ack_q`` and the
load of the 32 read data flops, and in ``ANSWER`` state bits 2 and 1.
A reset within the spread of those paths before a ``cfg_clk`` edge could
split the state. The mend encodes the states in four bits so that each of
the three steps that the reset decides flips one bit, takes ``cfg_ack``
from bit 3, and loads the read data on the synchronized acknowledge alone.
Zero-delay simulation cannot show the split, so the fault is shown by a
structural check.

U2: tests
=========

The new phases of ``lines`` and ``edges`` (specification, section 14.9)
were run with the full bench of the level on the frozen RTL (the level's
copy without eco/mbist/3_mend_design.patch) and on the mended one. On the
frozen RTL both runs fail, 428 and 430 error lines, the first of them::

    OVER with rows from the start, while it runs: 19 beats taken, tready 1; expected 2 and 0 at 85015.74 ns
    OVER: PROGRESS 00040001, expected 1 lines and 0 to 0 rows
    NEXT: 205 dose beats missing after 21641 cycles at 219283.30 ns (STATUS 00000001, PROGRESS 00000000, 1200 source beats taken)
    EAB0: PROGRESS 00030004, expected 4 lines and 0 to 0 rows
    TAKE: STATUS 00000402 with 0 beats to come, 820 cycles after its start without its row 0

Each phase was also run alone on the frozen RTL. ``OVER`` and ``UNDR``
(with the next strip's rows sent from the start and before it), ``EAB0``,
``EBL0`` and ``TAKE`` fail. ``EAB1`` and ``EBL1`` pass, since the frozen
RTL takes rows for every strip, and they guard the new comparison. Eight
faults were planted in copies of the mended RTL and each failed a phase:
the comparison of either edge made inclusive or moved by one sixteenth of
a row, the Ymax or Ymin term dropped, the old generator (only ``TAKE``
fails) and the old writer step. All twelve runs pass on the mended RTL, in
3.4 s of simulation with Verilator against 3.7 s before.

The structural check (``make mbist-reset-decisions``) on the frozen port
fails::

    source u_core_reset_port_sync.sync_q (clocked by cfg_clk, cleared by rst_n) -> 36 flops in cfg_clk/cfg_rst_n: u_cfg_port.cfg_ack_q u_cfg_port.state_q[2:0]; cfg_clk: u_cfg_port.rdata_q[31:0]: FAIL
      witness: u_cfg_port.cfg_ack_q and u_cfg_port.state_q[0] (also u_cfg_port.rdata_q[29,25]) both follow u_core_reset_port_sync.sync_q at ... u_cfg_port.state_q=3'b100 ...
      witness: u_cfg_port.state_q[1] and u_cfg_port.state_q[2] both follow u_core_reset_port_sync.sync_q at ... u_cfg_port.req_q=1'b1 u_cfg_port.state_q=3'b101 ...
    reset_decisions: FAIL 4 split decisions: ...

and passes on the mended one, where it finds the same five signals that
reach the other domain (the reset pin through the synchronizers' test
bypass, the port's copy of the core reset, the request level, and the
core's acknowledge and running levels), each deciding one flop at a time::

    reset_decisions: PASS 5 signals, each decides at most one flop at a time (3 s)

A copy of the mended port whose read data loads on the answer again, as
before, also fails it (``state_q[3]`` with ``rdata_q[26]`` in ``REQUEST``).

L2: layout
==========

``make mbist-eco mbist-views`` laid the level out from a fresh source copy
with both mends, on the flow and settings of L1, unchanged. The flow took
about three minutes on eight cores. Run from a second source copy made with
the final bench patch, it gave the same synthesized netlist, final DEF,
final netlist and GDS, byte for byte (sha256 d3b8d54d, 7bc7662b, 081dff73
and 4f58c446). The last pass of the global route reported 41 gcell edges
short of tracks (63 in L1), and the detailed route ended with no
violation. The ECO stage found three setup ends under its margin, repaired
them from -0.100 to +0.054 ns in the flow's timer, and rerouted 249 nets.

S18: sign-off
=============

``signoff run signoff/gbr_165_mbist.toml --record`` on eight threads gave
SIGNOFF PASS with 32 checks passed, ``levels`` and ``record`` not
applicable, after the new LEF and timing models had been committed under
the level's ``[[rebuilt]]`` (5 of 5 equal). It also ran the level's five
planted faults, and the bench caught each. A first run on the same layout,
before the views were committed and without ``--record``, failed only
``rebuilt`` and ``record`` (0.138 ns against the recorded 0.418 ns). The
figures below are sign-off's, against L1 (run S17).

===========================  ==============  ==============
Figure                       L1 (S17)        L2 (S18)
===========================  ==============  ==============
Cells after synthesis        36,051          36,313
Cell area, final (um2)       663,152         664,720
Utilization, placed / final  57.6% / 59.1%   57.6% / 59.2%
Wire (m)                     2.81            2.87
Power, workload (mW)         106.7           106.1
Setup slack, slow (ns)       +0.418          +0.138
Hold slack, fast (ns)        +0.065          +0.084
===========================  ==============  ==============

The slack of each mode and corner is given below, in ns.

=====  ==========  ==========  ==========
Mode   Corner      Setup       Hold
=====  ==========  ==========  ==========
func   slow        +0.138      +0.210
func   typical     +1.148      +0.135
func   fast        +1.637      +0.084
shift  slow        +0.938      +0.210
shift  fast        +4.120      +0.084
=====  ==========  ==========  ==========

The worst setup paths of ``clk`` now start at configuration registers:
``u_regs.y0_q[1]`` into the generator's next-line top edge
(``next_y_next_line[31]``, +0.138 ns) and ``u_regs.gain_q[3]`` into the
output stage's product (+0.216 ns). Both registers are written only while
no strip runs, but they are timed as single-cycle paths, as in every
release. The placement moved with the larger netlist, and these paths
lost the margin that L1 had. The mend's own logic is not on them.

The mean ``clk`` arrival at the port registers is 2.266, 1.447 and 0.996
ns at the slow, typical and fast corners, and that of ``cfg_clk`` 0.358,
0.230 and 0.158 ns. The port registers of ``clk`` lie within 0.399 ns of
the mean at the slow corner. Some lines of the report follow::

    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  coverage     3 of 3 items passed
    PASS  faults       5 of 5 items passed
    PASS  rebuilt      5 of 5 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    SIGNOFF PASS gbr_165_mbist: 32 passed; not applicable: levels, record

Own checks
==========

``make mbist-own-checks`` passed every check, the idle power now at the
slow corner (run I1)::

    SCAN SHIFT PASS: 9 chains of 84 to 582 flops, 614-bit patterns at 40 ns, 6_final.v
    FOUR-STATE PASS: 4 control outputs known in 2480 samples from 21.515 ns to the end, reset released at 121.515 ns
    INSERTION DELAY PASS: 2.381 ns at most, 0.358 ns at least, mean 2.231 ns over 4738 registers, limit 2.7 ns, 6_final.def
    IDLE POWER PASS: idle 3.840 mW is 7.7% of full load 49.592 mW, limit 15%, slow corner, 6_final.v
    POWER REPORT PASS: mbist 13.737 mW of cells and 49.918 mW of macros, 63.655 mW in all; mbist_idle 4.744 mW of cells, typical corner, 6_final.v
    eqcheck Verdict: EQUIVALENT (exit 0)
    reset_decisions: PASS 5 signals, each decides at most one flop at a time (4 s)

The floorplan check found the placement at 57.6%, inside the level's
window, and the spare check all 645 spares at their places and tied. The
static drop at bumps every 150 um is given below, at the typical corner.

=========  =====  ========  ========  ==========  ==========
Activity   Net    Pins L1   Pins L2   Bumps L1    Bumps L2
=========  =====  ========  ========  ==========  ==========
workload   VDD    0.13%     0.24%     0.18%       0.27%
workload   VSS    0.10%     0.14%     0.15%       0.18%
test       VDD    0.09%     0.08%     0.13%       0.11%
test       VSS    0.12%     0.08%     0.17%       0.12%
=========  =====  ========  ========  ==========  ==========

The workload's drop on VDD rose by about half, to 0.27% against the 3%
limit. Sign-off's own drop check puts its worst point at a repair buffer at
(445, 348) um. The cause was not followed further.

Views
=====

``make mbist-views`` wrote the level's views from L2's final layout, and
``make mbist-release-views`` copied its LEF and four timing models into
views/gbr_165_mbist/. ``make mbist-view-timing`` read the models back
against S18's timing::

    VIEW TIMING PASS: 1536 figures in 2 modes at 2 corners within 10 ps of sign-off, with each input's wire delay

The LEF's outline (1,687.2 by 1,217.16 um) and all
209 pins equal those of release 1.3's LEF in direction, layer and every
rectangle. The antenna figures of the pins changed with the routing.

Not done
========

The level's manifest and hand-off set, which need the summary of a ``make
signoff`` run, the clean ``make signoff`` of all six levels and the release
runs were not made. The mend of the register port is shown by the
structural check, not by a netlist simulation with a reset at each
``cfg_clk`` edge. Every state is allowed in the check, and each source
signal is taken alone.
