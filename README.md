# Toowoomba-GBR

Toowoomba-GBR is the area-coverage gray bitmap resampler of one 1,024-pixel
swath of a laser direct-imaging controller. It keeps the last 64 rows of a
one-bit source raster, arriving on a 64-bit AXI4-Stream, in six SRAM macros,
integrates the exposed area under each output pixel's footprint exactly, and
sends five 8-bit doses a beat to the modulator, each capped at the
programmable ceiling `DOSE_MAX`. It is hardened as one flat macro on IHP
SG13G2, 1,687.20 by 1,217.16 um.

This is release 1.4, commit 9da2d89: the design, layouts and views of
release 1.3, signed off again with a stronger testbench. Release 1.3 is the
165 MHz grade laid out again with 47 islands of spare cells, and one
metal-only change on that base, which adds the sticky `STATUS.CLAMPED` flag
(a dose above `DOSE_MAX` was limited) and reads `ID` version 0x03. The
change connects 14 spare cells and routes 34 nets on Metal1 to Metal4, so a
later change of the same kind needs new masks of those metals only. Release
1.4 changes no RTL, design patch, layout or view: its bench has new checks
in its existing runs, so that the mutants that earlier draws of the
sign-off command's mutants check left alive are caught, proved harmless or
listed with a reason. The chip keeps release 1.3's views, which rebuilt
byte for byte at release 1.4.

Release 1.5 is in work and not released. It adds a memory built-in self-test
of the six SRAMs (March C- with seven data backgrounds, through each
macro's test port, started and read through the register port at 0x10 to
0x12, `ID` version 0x04) as level `gbr_165_mbist`, laid out afresh in the
frozen outline with release 1.3's pins. It also mends two faults of the
function that releases 1.0 to 1.4 carry: a strip whose footprints read no
source row took the next strip's rows, so that the next strip hung, and a
core reset next to a `cfg_clk` edge at which the register port answers an
access could split the port's state, so that an access was repeated or a
later write lost (doc/integration.rst, section 10; specification section
14.9). The level with both mends was laid out again (run L2, commit
7270864) and passed its whole sign-off (run S18, SIGNOFF PASS with 32
checks, setup +0.138 ns, hold +0.084 ns, all five planted faults caught)
and every own check, the idle power at 7.7% of full load at the slow
corner among them. A test takes 17,926 `clk` cycles. Its LEF and timing
models are committed in views/gbr_165_mbist/ and pass the view timing
check. Run S19, a clean `make signoff` of a fresh checkout of 627682d (197
minutes, 26 GB), gave SIGNOFF PASS at all six levels (32, 33, 33, 31, 33
and 33 checks) with every own check passing, and rebuilt releases 1.0 to
1.4 as released; the release runs of all six levels are not yet made
(runs/l2_mend_layout.rst, runs/s19_clean_signoff.rst, specification
section 14).
doc/images/gbr_165_mbist.png shows its layout with the sequencer and the
three collars highlighted (run L2's layout, `make mbist-picture`).

![Release 1.3 with its spare islands](doc/images/gbr_165_spare.png)

*The base of release 1.3 with its 47 spare islands highlighted (run B3,
commit 45ebc10, drawn by `make spare-picture`): the SRAM stack at the
center, whole islands in the grids west and east of it, gate islands in the
strips, beside the count memories and along the three pin channels.
doc/images/gbr_165_metal.png shows the change of run C3 as rebuilt in run
S9 (`make metal-picture`): its 14 spares as enlarged red markers in islands
14, 15, 17 and 20, outlined in white and numbered, the 43 untouched islands
outlined faintly, and the 33 routed nets in yellow (the 34th, a tie net left
with its driver alone, has no wire).*

## What the chip takes

Release 1.4's views are release 1.3's, those of level `gbr_165_metal`, built by `make
metal-views` and `make metal-handoff` into build/gbr_165_metal/views/ with
a manifest of checksums: GDS, LEF, Liberty (`func` and `shift`, slow and
fast), netlist, SPEF (slow, fast) and SDC. The LEF and the four timing
models are committed in views/gbr_165_metal/. The LEF has release 1.2's
outline and all 209 pins with the same places, layers and shapes. The chip
balances its clock to release 1.3's mean arrival at the port registers
(doc/integration.rst, section 12). The manifest of run S15, the clean
sign-off of release 1.4, gives these checksums (sha256, first 16 digits),
which are those of release 1.3's manifest (run S11).
The timing models are written with the inputs of a gate timed one by one,
as sign-off's timer does (run K1); the other views equal run C3's.

| View | sha256 |
|---|---|
| gbr.gds | 2710e29b08f1fc54 |
| gbr.lef | e3bb83b9d6b82060 |
| gbr_slow.lib, gbr_fast.lib | dc5b5c24fa26bfdd, 5ebe229ed7f5830d |
| gbr_shift_slow.lib, gbr_shift_fast.lib | 1643f22d8a0f3530, 5e58e7aa55a68a2c |
| gbr.v | 65751b4a60fb1d2f |
| gbr_slow.spef, gbr_fast.spef | 50cb727ee3ad4384, 5e0c9025a3533073 |
| gbr_func.sdc, gbr_shift.sdc | 797cf8190fe21e3f, aa66069f121b0a6c |

## Targets of release 1.4

The figures below are those of the sign-off command on the final layout of
the metal-only change (level `gbr_165_metal`) in run S15, the clean
sign-off of release 1.4, whose layout equals those of runs C3 and S11 by
checksum, unless a project check is named. They are at the slow corner (1.08 V,
125 C) unless stated.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Period, `clk` | 6.06 ns | met, setup slack +0.220 ns | S15 |
| Period, `cfg_clk` | 20 ns | met | S15 |
| Period, shift | 40 ns | met, setup slack +0.596 ns | S15 |
| Setup, typical / fast | 0 ns | +1.119 / +1.618 ns | S15 |
| Hold, slow / typical / fast | 0 ns, 0.05 ns uncertainty | +0.165 / +0.113 / +0.068 ns (shift fast +0.068 ns) | S15 |
| Port budgets | 3.3 / 2.9 / 10 ns outside | met; port registers within 0.347 ns of the mean arrival | S15 |
| Clock insertion delay | 2.7 ns | 2.506 ns at the latest leaf register, 2.350 ns mean (`make metal-own-checks`) | S15 |
| Static IR drop | 3% per rail | 0.21% VDD, 0.15% VSS fed at the pins; 0.23% / 0.20% from a 150 um bump grid | S15 |
| Idle / full-load power | 15% | 8.1%: 4.02 mW idle, 49.34 mW full load, standard cells, `workload` at 6.06 ns (8.3% at typical, 4.99 / 60.04 mW, S15) | I1 |
| Throughput | 97% of the formula | 99% (`workload` run at 6.06 ns) | S15 |
| Skid after stop | 4 beats | 2 beats | S15 |
| Cells | 62,000 | 32,685 logic cells, 41,139 placed, 645 of them spares | S15 |
| Spares | at most 0.4% of the core, about 140 um apart | 6,087 um2 (0.306%) in 47 islands, 137.5 um to the farthest cell (spare check) | S15 |
| Change | no cell added, removed, moved or resized | 0 / 0 / 0 / 0; 14 spares used, 34 nets rerouted (bound 34) on Metal1 to Metal4 | S15 |
| Held layers | Metal5, TopMetal1, Via4, TopVia1 and base layers unchanged | unchanged (frozen check) | S15 |
| Utilization | 54% +- 2 at placement | 55.8% at placement, 57.4% finished | B3 |
| Outline and pins | 2,053,600 um2, release 1.1's pins | 2,053,592 um2; pins, pin order and outline unchanged (frozen check) | S15 |
| DRC, LVS, antennas | none | 0 markers, LVS clean, no antenna violation | S15 |
| Equivalence | equal | sign-off's equiv with the patched synthesis and rtl with the patched RTL; own proof of the final netlist (eqcheck, exit 0) | S15 |
| Timing views against sign-off | 10 ps and each input's wire delay | 1,536 of 1,536 figures within; fast hold at `s_axis_tvalid` 0.5 ps from sign-off | K1, S15 |
| Power, workload | -- | 105.5 mW at typical and 165 MHz, of which 45.1 mW SRAMs | S15 |

## Status

Release 1.4 is commit 9da2d89. Run S15, a clean `make signoff` of a fresh
checkout of that commit (140 minutes, 21 GB in the build folder), rebuilt
all five levels and gave **SIGNOFF PASS** at each: `gbr` 32 checks,
`gbr_dose_max` 33, `gbr_165` 33, `gbr_165_spare` 31 and `gbr_165_metal`
33. Every own check passed at every level, the view timing check of all
1,536 figures, the spare check of the base and the change, and the final
equivalence proof (eqcheck, exit 0) included. The bench passed every run
on the RTL and, in the gatesim check, on each level's synthesized and
final netlist; the record check found every figure of every level within
2% of release 1.3's, so the new checks moved neither the power windows,
the throughput nor the skid. Run S16, `signoff run signoff/NAME.toml
--release` of each level on S15's build at 9da2d89, each with its own
output folder, gave **SIGNOFF PASS** at all five levels (32, 33, 33, 32 and
33 checks) with every planted fault caught: 7 of 7 at `gbr`, 3 of 3 at
`gbr_dose_max`, 2 of 2 at `gbr_165`, 2 of 2 at the base and 5 of 5 at the
change.
Every view of releases 1.2 and 1.3 rebuilt equal to its manifest. Release
1.0's detailed route came out as the second of its two routes (run D2), as
in run S11, so the rebuilt GDS and SPEF of releases 1.0 and 1.1 differ from
their manifests while their netlists, LEFs and models equal the released
ones and both passed the same sign-off; the chip keeps the manifests' GDS
and SPEF for them (doc/integration.rst, section 13). The record is
runs/s15_release_1_4.rst.

What release 1.4's bench checks beyond release 1.3's, each as a phase or
case of an existing run, so that no level's run list changed (spec 9.1):
rows taken at one beat a cycle while the band buffer has room, rows beyond
`SRC_ROWS` and leftover rows discarded, strips that read no row, lines 32
rows apart and a single line on row 127 (`lines`); the 14-cycle latency
from a row to the first beat that waits for it, sticky and saturation
corners of the output rounding and a top edge that ends on a sixteenth of
a row (`edges`); a warm core reset in each of 20 cycles with the pipeline
full, a reset with `cfg_req` held, and long strips of 129 and 4,097 lines
ended by a reset (`reset_core`); `STATUS` while a stop holds the last beat
(`stop`); a strip refused by `SPAN` (`refuse`); a write to an unlisted
address while `BUSY` (`regs`); and in every run, the first `cfg_ack` after
a release of `cfg_rst_n` no earlier than `cfg_clk` edge 9 (interface
section 7). All runs of a level take 1.1 to 1.5 s of simulation (run S15),
against the sign-off command's 40 s.

Surviving mutants. The sign-off command's default draw catches every
mutant at every level. Other draws of its mutants check (`--seed N`) left
survivors, which the bench's new checks answer. The figures below count
survivors at the four levels with a bench, by the command's count (which
knows only its own proof of equivalence).

| Draws | Commit, run | A `gbr` | B `gbr_dose_max` | B* `gbr_165` | C `gbr_165_metal` | Distinct |
|---|---|---|---|---|---|---|
| Seeds 2 to 8, before (working draws) | 40c6a95, W1 | 33 | 34 | 35 | 36 | 36 |
| Seeds 9 to 12, before (held out) | 9156755, W2 | 17 | 15 | 15 | 15 | 17 |
| Default and seeds 1 to 12, final | 9da2d89, W3 | 29 | 29 | 29 | 30 | 29 |
| of which seeds 2 to 8 | 9da2d89, W3 | 19 | 19 | 19 | 21 | |
| of which seeds 9 to 12 | 9da2d89, W3 | 9 | 9 | 9 | 8 | |

Every one of the 52 final draws passed its level. No survivor that a test
had answered came back, and none was new. Of the 29 distinct final
survivors, 8 are answered by the project's own proof that the mutant
changes no output (`make mutant-proofs`: a miter of the draw's design with
and without the mutant, both resets free in every step after the start),
proved at variants A, B and C, except survivor 13, which is proved at A
and (by a second engine run by hand) at C, and stays undecided at B. The
other 21 stay listed, each with the attempts made in runs W2 and W3: six
lost resets of flops that clear on the first `clk` edge of a reset and
before it reach only clock-gate enables and flops held in reset; three
mutants of the band store's read gate, which load data of invalid entries;
an extra count-memory write that is overwritten before it is read; flags
that feed only a lane's clock gate, a weight or read that a height of 0 or
a held advance makes harmless, and a footprint width of 0 that is refused;
all of these are undecided by the own proof. Two more are high counter
bits (`rows_written[15]`, `lines_done[9]`) that only strips of 524,000 and
104,858 cycles reach, beyond the bench's time and beyond any register that
the host writes. The records are runs/w1_mutant_draws.rst (W1),
runs/w2_mutant_answers.rst (W2, with each new check's failing line) and
runs/s15_release_1_4.rst (W3).

Release 1.3 is commit 149ddac. Its clean run S11 (at 4e9f27b, which
differs from 149ddac only in two release-only fault entries) and its
release runs S14 gave **SIGNOFF PASS** at all five levels with every planted
fault caught, after release runs S12 and S13 had found the base's two
faults misconfigured (runs/s11_release_1_3.rst).

Closed in release 1.3: spare islands on a grid beside the SRAM stack and
along each channel, inserted LOCKED ahead of placement and checked by the
project's spare check (runs B1 to B3); the `CLAMPED` flag and `ID` 0x03 in
the RTL, model, model tests and bench (two new runs, no surviving mutant);
the metal-only change on 14 spares with 34 nets routed on Metal1 to Metal4
in a session where every other wire is held (runs C1 to C3); the models'
hold spread at `s_axis_tvalid`, which was the stricter side and came from
the router's timer reading an AOI22 whose two inputs follow that signal as
switching together, cured in the change's view settings (run K1); the
bench's collision run, which now holds every read to the flag predicted
for its access edge and catches a planted fault that moves DONE and
`CLAMPED` together; the review findings H1 to H5, h1, h2 and k1 to k3
(doc/design_review.rst).

Open and known weaknesses: releases 1.0 to 1.4 carry the two faults that
release 1.5 mends (a strip that reads no source row takes the next strip's
rows; a core reset next to the register port's answer can split the port's
state), which their drivers must avoid as doc/integration.rst, section 10,
says; the structural check of release 1.5's register port allows every
state, reachable or not, and takes each asynchronously cleared signal
alone, and no netlist simulation places a reset at each `cfg_clk` edge;
two of the new bench phases (`EAB1`, `EBL1`) pass on the frozen RTL too
and guard only the new comparison; in the simulator's four-state runs the
port's assertion `a_ack_in_handshake` reports a failure at 13.3 ns of every
run, before the first reset, while the port's state is still unknown (the
sign-off bench, two-state, does not see it, and the runs pass); the level's
workload drop on VDD rose from 0.18% (L1) to 0.27% at bumps, cause not
followed; the 21 listed surviving mutants above, and
survivor 13 at variant B, where the own proof is undecided; the own
proofs of variant B were run by hand on the final draw (run W3) and are
not in the list that `make mutant-proofs` repeats; the bench's sink
numbers doses six to a beat in its messages, where a beat holds five, so
dose numbers in its failure lines are too high by a sixth; the base's
release faults of release 1.3 were first configured so that they could not
run, which only the release runs found (runs S12 and S13); a Metal1 notch of the kind found in run G1
is caught by sign-off but not cured by the flow, since the kit's own Metal1
rules do not flag it (run N1); the change routes each touched net again
below Metal5 instead of adding a branch to its held wiring (spec 13.5);
spare pins under held Metal2 wires of the base are not reachable, so later
changes must choose their spares as the map does; net names of the
synthesis do not keep their function from one layout to the next, so a
later change must find its taps again on its base; releases 1.0 and 1.1
rebuild to one of two detailed routes (run D2), and S11 and S15 gave the other one;
the collision run's prediction rests on the register port's cycle counts
(two synchronizer stages, the port's states) and holds only at a `clk`
period below a third of `cfg_clk`'s, so it runs at 6.06 ns only; the
change's timing models are written with a timer setting that the models of
releases 1.0 to 1.2 do not use; the earlier weaknesses of release 1.2 stand
(IR from ideal pins or an assumed bump plan, no test access to the SRAMs,
an unobservable count offset, arithmetic points of sign-off's rtl check
left to random cycles and proved by the own check, four crossing exceptions
lost before the tree, lumped input wires in the models, long scan links of
the dose ceiling ECO, no start-to-first-beat latency in the specification,
which now gives only the latency from a row to the first beat that waits for it).

## Releases

| Release | Level | Function | `clk` | Build | Views |
|---|---|---|---|---|---|
| 1.0 (20f5b1f) | `gbr` | resampler | 7.27 ns | `make eco views` | views/ |
| 1.1 (3f1954e) | `gbr_dose_max` | + `DOSE_MAX` ceiling, ECO of 1.0 | 7.27 ns | `make dose-max-eco dose-max-views` | views/dose_max/ |
| 1.2 (f2e245a) | `gbr_165` | release 1.1's, new layout | 6.06 ns | `make grade-eco grade-views` | views/gbr_165/ |
| 1.3 (149ddac) | `gbr_165_spare` | release 1.2's, new layout with spare cells | 6.06 ns | `make spare-eco` | -- |
| 1.3 (149ddac) | `gbr_165_metal` | + `CLAMPED`, ID 0x03, metal-only change | 6.06 ns | `make metal-synth metal-eco metal-views` | views/gbr_165_metal/ |
| 1.4 (9da2d89) | all five | release 1.3's design and views, stronger bench | as above | `make signoff` | as release 1.3 |

Every release builds from this checkout. `make signoff` rebuilds all five
levels from a clean build and signs each off. Releases 1.0 and 1.1 rebuild
to the same netlists, LEF and models as released; their detailed route on
eight threads can end in either of two results two nets apart (run D2), so
a rebuilt layout may differ from the release in its final DEF, GDS and SPEF
while it passes the same sign-off. The GDS and SPEF handed off for them are
those of their manifests (doc/integration.rst, section 13). The 165 MHz
grade and both levels of release 1.3 route on one thread.

## Use

The test command is `make check`. It first checks that the commands,
Python packages and kit files of the build are there (`make
prerequisites`), then runs the model tests, the sign-off command's lock,
design, bench, mutant and coverage checks of releases 1.0 and 1.1 (release
1.1 on the patched copy), the lock, design and bench checks of the 165 MHz
grade, of its base with spare cells and of the metal-only change (the last
on the copy with the flag's patches), each bench at 6.06 ns, the flow
through global placement (which stops on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected
supply), the equivalence proof of the placed netlist, the early sign-off of
each layout level on a placed DEF (release 1.1 on its patched RTL taken
through the same flow, the grade and the base on their own placements),
the floorplan check of the release, of the grade and of the base, whose
pins it compares with release 1.1's, the spare check on the base's
placement, and for the memory test level its bench, early sign-off,
floorplan check and the structural check of its register port's reset
decisions. `.ci/run` installs what it needs and calls it.

| Command | Result |
|---|---|
| `make synth` | netlist and cell count per unit |
| `make place` | floorplan, grid, scan, global and detailed placement, timing reports |
| `make cts`, `make route`, `make finish`, `make eco` | clock tree, routing, GDS, ECO of the routed layout |
| `make views` | GDS, LEF, Liberty (`func` and `shift`, slow and fast), netlist, SPEF (slow, fast), SDC (`func`, `shift`) in build/views, all without a date, so a rebuild of the same layout gives the same bytes |
| `make prerequisites` | commands, Python packages and kit files that the build needs |
| `make signoff` | clean rebuild of all six levels to GDS, and for each the whole sign-off run, the own checks and the hand-off set (none yet for the memory test level) |
| `make handoff` | the views with the judging sign-off report and a manifest of checksums and commit |
| `make release-views` | copies the LEF and timing models into views/ for commit |
| `make dose-max-source`, `make dose-max-synth` | the patched copy of release 1.1 in build/dose_max/source, and its synthesis |
| `make dose-max-eco` | the dose ceiling ECO on the release 1.0 layout, its repair, GDS and timing reports |
| `make dose-max-views`, `dose-max-handoff`, `dose-max-release-views`, `dose-max-view-timing` | the same for release 1.1, from the layout of its ECO, in build/dose_max/views and views/dose_max/ |
| `make dose-max-own-checks`, `make dose-max-picture` | the own checks on the ECO's layout, netlist, chains and patched sources, and its picture |
| `make grade-synth`, `grade-place`, `grade-grt`, `grade-route`, `grade-eco` | the 165 MHz grade in build/gbr_165, stage by stage, with its pin-access stage and ECO |
| `make grade-views`, `grade-handoff`, `grade-release-views`, `grade-view-timing` | the grade's views in build/gbr_165/views and views/gbr_165/ |
| `make grade-own-checks`, `grade-bench`, `grade-early`, `grade-check-floorplan`, `grade-picture`, `grade-pins` | the grade's own checks, bench, early sign-off, floorplan check, pictures, and its pin script against a rebuilt release 1.1 |
| `make dose-max-eco-picture` | release 1.1 with the ECO's cells highlighted |
| `make spare-synth`, `spare-place`, `spare-route`, `spare-eco` | the base of release 1.3 with spare islands in build/gbr_165_spare, stage by stage |
| `make spare-bench`, `spare-early`, `spare-check-floorplan`, `spare-check-placed`, `spare-check`, `spare-own-checks`, `spare-picture` | the base's bench, early sign-off, floorplan check, spare check on its placement or final layout, own checks and picture |
| `make metal-source`, `metal-synth`, `metal-bench` | the copy with the flag's patches (eco/clamped/) in build/gbr_165_metal/source, its synthesis and its bench |
| `make metal-eco` | the metal-only change on the base's final layout, to GDS and timing reports |
| `make metal-views`, `metal-handoff`, `metal-release-views`, `metal-view-timing` | release 1.3's views in build/gbr_165_metal/views and views/gbr_165_metal/ |
| `make metal-own-checks`, `metal-spare-check`, `metal-picture` | the own checks and the spare check on the change's layout, and its picture |
| `make mbist-source`, `mbist-bench`, `mbist-synth`, `mbist-place`, `mbist-eco` | the memory test level's copy (eco/mbist/) in build/gbr_165_mbist/source, its bench, and its layout stage by stage to GDS |
| `make mbist-early`, `mbist-check-floorplan`, `mbist-own-checks`, `mbist-spare-check`, `mbist-picture` | its early sign-off, floorplan check, own checks (the test's power and drop included), spare check and picture |
| `make mbist-reset-decisions` | proves that no signal cleared by one reset decides two flops of the other domain at once in the level's RTL |
| `make own-checks` | the project's own checks |
| `make mutant-proofs` | the own proof of each surviving mutant listed in tests/mutant_proofs.txt, on the draw that left it |
| `make picture` | PNGs of the placed and the routed layout |
| `make equivalence`, `make final-equivalence` | placed or final netlist against the RTL |
| `make early` | early sign-off on the placed DEF |
| `make check-floorplan` | floorplan and scan targets of the placed design |

Build results go to build/, which may be a link to a cache folder.

## Tools

The project needs the sign-off command `signoff` (1.6d), which judges the
design against the limits in signoff/gbr.limits.toml, the ECO level
against signoff/gbr_dose_max.limits.toml, the 165 MHz grade against
signoff/gbr_165.limits.toml and the two levels of release 1.3 against
signoff/gbr_165_spare.limits.toml and signoff/gbr_165_metal.limits.toml,
OpenROAD-flow-scripts
and OpenROAD with the IHP SG13G2 kit, Verilator, Python 3 with pytest, and
the synthesis, layout, simulation and equivalence tools named in tools/,
whose README gives their versions and the step that each runs.

## Contents

| Folder | Contents |
|---|---|
| doc/ | specification, interface, review table, integration notes |
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | top-level testbench |
| eco/ | patches of release 1.1 to the RTL, model, bench and test cases, in eco/clamped/ those of the flag of release 1.3, and in eco/clamped/faults/ a planted fault of the flag |
| designs/ | design descriptions of release 1.1, of the 165 MHz grade and of the two levels of release 1.3 for the sign-off command |
| model/ | reference model |
| tests/ | model tests, testbench cases, planted faults and their generators |
| constraints/ | SDC of the `func` and `shift` modes, the release's and the 165 MHz grade's |
| flow/ | floorplan, grid, pin, scan, placement, repair, ECO and view scripts and settings |
| tools/ | tool invocations and notes |
| scripts/ | own checks and timing triage |
| signoff/ | sign-off configuration and limits |
| views/ | released LEF and timing models, generated by `make release-views` (views/dose_max/ for release 1.1, views/gbr_165/ for the 165 MHz grade, views/gbr_165_metal/ for release 1.3) |
| runs/ | table and records of the layout runs |
