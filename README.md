# Toowoomba-GBR

Toowoomba-GBR is the area-coverage gray bitmap resampler of one 1,024-pixel
swath of a laser direct-imaging controller. It keeps the last 64 rows of a
one-bit source raster, arriving on a 64-bit AXI4-Stream, in six SRAM macros,
integrates the exposed area under each output pixel's footprint exactly, and
sends five 8-bit doses a beat to the modulator, each capped at the
programmable ceiling `DOSE_MAX`. It is hardened as one flat macro on IHP
SG13G2, 1,687.20 by 1,217.16 um.

This is release 1.2. It holds two grades of the same function: release
1.1 at 137.5 MHz, and a new layout of it at 165 MHz, where five lanes give
the dose rate that six gave at 137.5 MHz. The 165 MHz grade has release
1.1's outline, pins and pin order, so its LEF replaces release 1.1's in the
chip, while its clock tree and timing models are its own.

![Final layout of the 165 MHz grade](doc/images/gbr_165_final.png)

*Final layout of the 165 MHz grade (run G1b, commit bd58e7e), drawn by
`make grade-picture`: the SRAM stack at the
center, the lanes west of it, the footprint generator, register file and
dose output east, source pins west, dose pins east, register port, clocks
and scan south. doc/images/gbr_165_place.png shows the placement coloured
by unit.*

## Grades

Both grades are built and signed off from this checkout, each at a sign-off
level of its own.

| Grade | Level | `clk` | Dose rate at full load | Layout | Views |
|---|---|---|---|---|---|
| 137.5 MHz (release 1.1) | `gbr_dose_max` | 7.27 ns | 680.6 million doses/s | ECO of the release 1.0 layout | views/dose_max/ |
| 165 MHz (release 1.2) | `gbr_165` | 6.06 ns | 816.8 million doses/s | own synthesis and layout, release 1.1's pins | views/gbr_165/ |

The dose rate is the `workload` run's throughput (99% of the formula)
times five doses a beat times the clock. Release 1.0 (level `gbr`, without
the dose ceiling) stays buildable as well.

## Targets of the 165 MHz grade

The figures below are those of the sign-off command on the final layout of
the 165 MHz grade (level `gbr_165`, run G1b, commit bd58e7e, rebuilt byte
for byte by run S6 of the release commit), unless a project check is
named. They are at the slow corner (1.08 V, 125 C) unless stated.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Period, `clk` | 6.06 ns | met, setup slack +0.267 ns (`s_axis_tvalid` into the stream input) | G1b |
| Period, `cfg_clk` | 20 ns | met | G1b |
| Period, shift | 40 ns | met, setup slack +1.155 ns | G1b |
| Setup, typical / fast | 0 ns | +1.136 / +1.652 ns | G1b |
| Hold, slow / typical / fast | 0 ns, 0.05 ns uncertainty | +0.209 / +0.100 / +0.028 ns (shift fast +0.028 ns) | G1b |
| Port budgets | 3.3 / 2.9 / 10 ns outside | met; port registers within 0.394 ns of the mean arrival | G1b |
| Clock insertion delay | 2.7 ns | 2.511 ns at the latest leaf register, 2.342 ns mean (`make grade-own-checks`) | G1b |
| Static IR drop | 3% per rail | 0.14% VDD, 0.13% VSS fed at the pins; 0.19% / 0.18% from a 150 um bump grid | G1b |
| Idle / full-load power | 15% | 6.9%: 4.06 mW idle, 58.65 mW full load, standard cells at typical, `workload` at 6.06 ns | G1b |
| Throughput | 97% of the formula | 99% (`workload` run at 6.06 ns) | G1b |
| Skid after stop | 4 beats | 2 beats (`stop` run at 6.06 ns) | G1b |
| Cells | 62,000 | 32,724 logic cells (31,896 in release 1.1), 40,160 placed (39,833) | G1b |
| Utilization | -- | 55.5% of the core at placement, 57.1% finished | T1, G1b |
| Outline | 2,053,600 um2, release 1.1's pins | 2,053,592 um2; pins, pin order and outline unchanged (frozen check) | G1b |
| DRC, LVS, antennas | none | 0 markers, LVS clean, no antenna violation | G1b |
| Final netlist against RTL | equal | proved against the patched RTL (`make grade-own-checks`) | G1b |
| Timing views against sign-off | 10 ps and each input's wire delay | 1,536 figures within, `func` and `shift` (`make grade-own-checks`) | G1b |
| Power, workload | -- | 104.1 mW at typical and 165 MHz, of which 45.1 mW SRAMs | G1b |

## Status

Release 1.2 is commit f2e245a. Run S6, a clean `make signoff` of that
commit from a fresh checkout, gave **SIGNOFF PASS** at all three levels
(`gbr` 32 checks, `gbr_dose_max` 33, `gbr_165` 33, lock and record
included), and every own check passed on each layout. Run S7, `signoff run
... --release` of each configuration on S6's build, gave **SIGNOFF PASS**
at all three, with every planted fault caught (7 of 7 at `gbr`, 3 of 3 at
`gbr_dose_max`, 2 of 2 at `gbr_165`). The grade's layout in S6 equals that
of run G1b byte for byte. The records are runs/t1_grade_trial.rst,
runs/g1_grade_layout.rst, runs/d1_repeatable_route.rst and
runs/s6_release_1_2.rst. Nothing is pending.

Release 1.1 is commit 3f1954e and release 1.0 commit 20f5b1f. The same
checkout rebuilds both: `make eco views` builds release 1.0 (level `gbr`),
and `make dose-max-eco dose-max-views` builds release 1.1 on it (level
`gbr_dose_max`); `make grade-eco grade-views` builds the 165 MHz grade.
`make signoff` rebuilds all three from a clean build and signs each off.
The grade has its own constraints (constraints/gbr_165.sdc) and settings
(flow/gbr_165.mk, which includes the release's), so no constraint, flow
script or setting of the released layouts changed. The tools' synthesis
script and make include and the Makefile did change; in run S6 the rebuilt
netlists, placed, routed and final databases and final DEFs of releases 1.0
and 1.1 equal those of run S5 by checksum.

Closed in release 1.2: the 165 MHz grade at every limit of its own, with
release 1.1's pins placed from its final DEF, a trial at 6.06 ns that kept
the floorplan, tree and synthesis settings (run T1), one router thread and
repeated builds equal by checksum (run D1), a pin-access stage that clears a
notch sign-off's rule check found (run G1), and two planted faults of its
own; the ECO level's resized cells bounded at 0; a picture of release 1.1
with the ECO's cells highlighted (doc/images/gbr_release_1_1_eco.png); and a
check of the commands, Python packages and kit files before the first stage
(`make prerequisites`).

Known weaknesses: the grade's worst hold path at the fast corner has
0.028 ns, from the writer's hold register on the early branch into the
generator; the pin-access stage names one cell and its net from run G1 and
fails, rather than guessing, if a later layout no longer has them; the
cause of the two nets that the router laid differently in one build of
release 1.0 (run S4) was not found, and the released levels still route on
eight threads; the IR figures rest on ideal supplies at the pins or an
assumed bump plan; sign-off's rtl check leaves arithmetic points to random
cycles, which the own proof of the final netlist decides; the SRAMs have no
test access of their own; an offset in the stored running counts cannot be
seen at the outputs, since lanes use only their differences; the flow's
stages from the floorplan to the clock tree lose four crossing exceptions
when the scan flops replace the plain ones, and see them again only behind
the tree; the timing models lump each input's wire into its pin, within the
allowance that the view timing check and the integration notes give; the
ECO's scan links to chains 0 and 1 run over 700 um; the specification
states no latency from start to first beat, so "latency unchanged" rests on
the unchanged pipeline and the skid and throughput checks.

## Use

The test command is `make check`. It first checks that the commands,
Python packages and kit files of the build are there (`make
prerequisites`), then runs the model tests, the sign-off command's lock,
design, bench, mutant and coverage checks of releases 1.0 and 1.1 (release
1.1 on the patched copy), the lock, design and bench checks of the 165 MHz
grade with the bench at 6.06 ns, the flow through global placement (which
stops on an unconstrained endpoint, a constraint that matches nothing, an
illegal macro or an unconnected supply), the equivalence proof of the placed
netlist, the early sign-off of each level on a placed DEF (release 1.1 on
its patched RTL taken through the same flow, the grade on its own placement)
and the floorplan check of the release and of the grade, whose pins it
compares with release 1.1's. `.ci/run` installs what it needs and calls it.

| Command | Result |
|---|---|
| `make synth` | netlist and cell count per unit |
| `make place` | floorplan, grid, scan, global and detailed placement, timing reports |
| `make cts`, `make route`, `make finish`, `make eco` | clock tree, routing, GDS, ECO of the routed layout |
| `make views` | GDS, LEF, Liberty (`func` and `shift`, slow and fast), netlist, SPEF (slow, fast), SDC (`func`, `shift`) in build/views, all without a date, so a rebuild of the same layout gives the same bytes |
| `make prerequisites` | commands, Python packages and kit files that the build needs |
| `make signoff` | clean rebuild of all three levels to GDS, and for each the whole sign-off run, the own checks and the hand-off set |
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
| `make own-checks` | the project's own checks |
| `make picture` | PNGs of the placed and the routed layout |
| `make equivalence`, `make final-equivalence` | placed or final netlist against the RTL |
| `make early` | early sign-off on the placed DEF |
| `make check-floorplan` | floorplan and scan targets of the placed design |

Build results go to build/, which may be a link to a cache folder.

## Tools

The project needs the sign-off command `signoff` (1.6d), which judges the
design against the limits in signoff/gbr.limits.toml, the ECO level
against signoff/gbr_dose_max.limits.toml and the 165 MHz grade against
signoff/gbr_165.limits.toml, OpenROAD-flow-scripts
and OpenROAD with the IHP SG13G2 kit, Verilator, Python 3 with pytest, and
the synthesis, layout, simulation and equivalence tools named in tools/,
whose README gives their versions and the step that each runs.

## Contents

| Folder | Contents |
|---|---|
| doc/ | specification, interface, review table, integration notes |
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | top-level testbench |
| eco/ | patches of release 1.1 to the RTL, model, bench and test cases |
| designs/ | design descriptions of release 1.1 and of the 165 MHz grade for the sign-off command |
| model/ | reference model |
| tests/ | model tests, testbench cases, planted faults and their generators |
| constraints/ | SDC of the `func` and `shift` modes, the release's and the 165 MHz grade's |
| flow/ | floorplan, grid, pin, scan, placement, repair, ECO and view scripts and settings |
| tools/ | tool invocations and notes |
| scripts/ | own checks and timing triage |
| signoff/ | sign-off configuration and limits |
| views/ | released LEF and timing models, generated by `make release-views` (views/dose_max/ for release 1.1, views/gbr_165/ for the 165 MHz grade) |
| runs/ | table and records of the layout runs |
