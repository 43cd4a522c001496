.. ---------------------------------------------------------------------------
.. l1_mbist_layout.rst    Layout and sign-off of the memory test level
.. ---------------------------------------------------------------------------

========================================================
L1 and S17: layout and sign-off of the memory test level
========================================================

Run L1 laid out level ``gbr_165_mbist`` with ``make mbist-eco`` at commit
40c07e4, with the settings of trial T2e (collar registers along the
channels, channel C 60 um high, channel density limit 55%). Synthesis,
floorplan, spare islands, tree, route, ECO and GDS took 138 s on eight
cores. The source copy was made again at feeb26a, whose bench prints the
memory test's power windows, and the flow run again from it gave the same
synthesized netlist, final DEF and GDS, byte for byte (sha256 9898000d,
df329b25 and a2cb0102). Run S17 is the whole sign-off of the level on that
layout, ``signoff run signoff/gbr_165_mbist.toml --record`` on eight
threads (1,417 s), followed by ``make mbist-own-checks``.

Layout
======

The figures below are sign-off's, against release 1.3's level
``gbr_165_metal`` (run S15).

===========================  ==============  ==============
Figure                       Release 1.3     L1
===========================  ==============  ==============
Cells after synthesis        34,264          36,051
Cell area, final (um2)       628,590         663,152
Utilization, placed / final  55.8% / --      57.6% / 59.1%
Wire (m)                     2.57            2.81
Power, workload (mW)         105.5           106.7
Hold slack, fast (ns)        +0.068          +0.065
Setup slack, slow (ns)       +0.220          +0.418
===========================  ==============  ==============

The slack of each mode and corner is given below, in ns.

=====  ==========  ==========  ==========
Mode   Corner      Setup       Hold
=====  ==========  ==========  ==========
func   slow        +0.418      +0.218
func   typical     +1.396      +0.151
func   fast        +1.781      +0.065
shift  slow        +1.094      +0.218
shift  fast        +4.221      +0.065
=====  ==========  ==========  ==========

The worst setup path of ``clk`` is release 1.3's, from lane 0's sum into
the output stage's product (+0.418 ns). Next come the collars' data decode
into the test-port pins, ``u_band_store.u_collar_a.background_q[0]`` to
``A_BIST_DIN`` of banks 0 and 1 (+0.435 ns), since collar A's logic sits at
the channel's west mouth while the pins run its whole length. The worst
hold ends are the generator's registers fed from the band store's sideband
(+0.065 ns at the fast corner). The tree's early branch ends at the six
``A_CLK`` pins, the six ``A_BIST_CLK`` pins on the same nets and the
writer's hold register, 13 pins, each 1.0 ns ahead of the leaves. The ECO
stage found no end under its margins and kept the routed layout.

Sign-off
========

The verdict was SIGNOFF PASS with 31 checks passed, and ``rebuilt``,
``levels`` and ``record`` not applicable (the run wrote the level's 24
figures to runs/signoff.csv). The first run, without ``--record``, passed
the same 31 and failed only ``record``, which had no row. Some lines of
the report follow.

::

    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  faults       5 of 5 items passed
    PASS  goals        5 of 5 items passed
    PASS  frozen       3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  coverage     3 of 3 items passed
    SIGNOFF PASS gbr_165_mbist: 31 passed; not applicable: rebuilt, levels, record

``gatesim`` ran every run of the bench on the synthesized and final
netlists, so the level's SRAM models found their macros by the parts of
their instance names that survive synthesis. The goal
``bench_mbist_cycles`` is 17,926. The default mutant draw caught all 50
mutants (4 more were replaced as equivalent), and coverage passed.

Own checks
==========

``make mbist-own-checks`` passed every check. The test's power and drop
are new for this level: ``test-power`` runs the bench's ``mbist`` run on
the final netlist and takes its window inside the fault-free test (6,272
to 104,272 ns), and ``test-ir`` the static drop with that activity.

::

    SCAN SHIFT PASS: 9 chains of 84 to 582 flops, 614-bit patterns at 40 ns, 6_final.v
    FOUR-STATE PASS: 4 control outputs known in 2480 samples from 21.515 ns to the end, reset released at 121.515 ns
    INSERTION DELAY PASS: 2.481 ns at most, 0.461 ns at least, mean 2.337 ns over 4737 registers, limit 2.7 ns, 6_final.def
    IDLE POWER PASS: idle 5.062 mW is 8.3% of full load 60.851 mW, limit 15%, 6_final.v
    POWER REPORT PASS: mbist 15.132 mW of cells and 49.918 mW of macros, 65.050 mW in all; mbist_idle 5.052 mW of cells, 6_final.v
    eqcheck Verdict: EQUIVALENT (exit 0)

The static drop at bumps every 150 um is given below for both activities.

=========  =====  =============  =============
Activity   Net    Pins (%)       Bumps (%)
=========  =====  =============  =============
workload   VDD    0.13           0.18
workload   VSS    0.10           0.15
test       VDD    0.09           0.13
test       VSS    0.12           0.17
=========  =====  =============  =============

The test keeps all six SRAMs busy in every cycle, so their power rises
from 45.0 mW in the workload to 49.9 mW, while the cells, with the lanes
and the output stage idle, draw 15.1 mW against 60.9 mW. The floorplan
check found the placement at 57.6%, inside the level's window, and the
spare check found all 645 spare cells at their places and tied.

Released levels
===============

The level changed files that the released levels' builds also read: the
Makefile (new targets and hook lists), the floorplan check (a tolerance and
a ceiling that default to the released window), the power script (a run
name that defaults to the workload) and the simulator include (SRAM models
that default to the kit's). No flow script or setting of theirs changed.
The five released layouts were built again on a fresh clone of e0ecc70
(``make eco dose-max-synth dose-max-eco grade-eco spare-eco metal-synth
metal-eco``, with build/ empty), and their files compared by sha256 with
those of release 1.4's clean build (run S15) and with the released
manifests.

=====================  ===========  ===========  ===========  =========================================
Level                  Synthesis    Final DEF    Final        Result
                                                 netlist
=====================  ===========  ===========  ===========  =========================================
release 1.0            29a4bc0d     f072767e     5467ab04     equal to its manifest (route A of run D2)
``gbr_dose_max``       51343962     3f74aa5b     865d57d7     equal to its manifest (route A)
``gbr_165``            169a66da     1091bab7     5af416d1     equal to S15 and to its manifest
``gbr_165_spare``      169a66da     2fb1082a     4dc68bd3     equal to S15
``gbr_165_metal``      0de1d91c     a6815ae8     65751b4a     equal to S15
=====================  ===========  ===========  ===========  =========================================

The final DEFs of releases 1.0 and 1.1 came out as their released ones
(route A), where S15 had given route B (e732bdc5 and 4eea5544); the
integration notes, section 13, give both.

Views
=====

``make mbist-views mbist-view-timing`` wrote the level's views from the
final layout of L1 into build/gbr_165_mbist/views (GDS, LEF, Liberty of
``func`` and ``shift`` at the slow and fast corners, netlist, SPEF, SDC),
each timing model in a session of its own, and read the models back
against S17's timing:

::

    VIEW TIMING PASS: 1536 figures in 2 modes at 2 corners within 10 ps of sign-off, with each input's wire delay

The LEF's outline (1,687.2 by 1,217.16 um) and all 209 pins, supplies
included, equal those of release 1.3's committed LEF (views/gbr_165_metal)
in direction, layer and every rectangle.

Not done
========

The LEF and four timing models were committed afterwards in
views/gbr_165_mbist/ (``make mbist-release-views``, commit bc77a72) under
the level's ``[[rebuilt]]``, whose check passed on this build (5 of 5). The
views have no manifest yet, since the level's hand-off needs the summary of
a ``make signoff`` run. The released levels' views, sign-off and release
runs were not repeated.
