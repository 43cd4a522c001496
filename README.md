# Toowoomba-GBR

Toowoomba-GBR is the area-coverage gray bitmap resampler of one 1,024-pixel
swath of a laser direct-imaging controller. It keeps the last 64 rows of a
one-bit source raster, arriving on a 64-bit AXI4-Stream, in six SRAM macros,
integrates the exposed area under each output pixel's footprint exactly, and
sends five 8-bit doses a beat to the modulator. It is hardened as one flat
macro on IHP SG13G2 at 137.5 MHz.

![Placed layout, run P2](doc/images/gbr_placed_p2.png)

*Placed layout of run P2 (commit cb2417d), drawn by `make picture`: the SRAM
stack at the center, source pins west, dose pins east, register port,
clocks and scan south.*

## Targets

The design is **not signed off**. The layout ends at global placement, and
the whole sign-off has not been run. The measured figures below come from
the runs named, at the slow corner unless stated.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Period, `clk` | 7.27 ns | +0.108 ns setup slack, ideal clocks | P2, cb2417d |
| Period, `cfg_clk` / shift | 20 ns / 40 ns | met, ideal clocks (shift +0.764 ns) | P2, cb2417d |
| Hold, slow and fast | 0 ns, 0.05 ns uncertainty | not repaired yet (before the clock tree) | -- |
| Port budgets | 3.3 / 2.9 / 10 ns outside | constrained; checked by early sign-off | P2, cb2417d |
| Clock insertion delay | 2.7 ns | not measured (no clock tree yet) | -- |
| Static IR drop | 3% per rail | not measured | -- |
| Idle / full-load power | 15% | not measured | -- |
| Throughput | 97% of the formula | 99% (`throughput_pct`) | bench, 4796168 |
| Skid after stop | 4 beats | 2 beats (`skid_beats`) | bench, 4796168 |
| Cells | about 31,000 | 31,802 (buffers and ties aside) | P2, cb2417d |
| Utilization | 54% at the start | 54% floorplan, 55.2% placed | P2, cb2417d |
| Die | about 1.4 : 1 | 1,687.20 x 1,217.16 um (core 1,668.00 x 1,194.48) | P2, cb2417d |

## Status

Closed: the specification (doc/), the reference model, the RTL at five
lanes, the self-checking testbench (nine runs, all passing), the mutant
draw (all caught), constraints for `func` and `shift`, and the flow through
global placement on a designed floorplan, with scan stitched and the placed
netlist proved equal to the RTL.

Open: clock tree, routing, GDS, hand-off views and the whole sign-off;
coverage; the project's own scan, four-state, insertion-delay and power
scripts. signoff/pending lists every open item with its reason.

## Use

The test command is `make check`. It runs the model tests, the sign-off
command's design, bench and mutant checks, the flow through global
placement (which stops on an unconstrained endpoint, a constraint that
matches nothing, an illegal macro or an unconnected supply), the
equivalence proof of the placed netlist, the early sign-off on the placed
DEF and the floorplan check. `.ci/run` installs what it needs and calls it.

| Command | Result |
|---|---|
| `make synth` | netlist and cell count per unit |
| `make place` | floorplan, grid, scan, global and detailed placement, timing reports |
| `make picture` | PNG of the placed layout |
| `make equivalence` | placed netlist against the RTL |
| `make early` | early sign-off on the placed DEF |
| `make check-floorplan` | floorplan and scan targets of the placed design |

Build results go to build/, which may be a link to a cache folder.

## Tools

The project needs the sign-off command `signoff` (1.6d), which judges the
design against the limits in signoff/gbr.limits.toml, OpenROAD-flow-scripts
with the IHP SG13G2 kit, Verilator, Python 3 with pytest, and the
synthesis, layout, simulation and equivalence tools named in tools/, whose
README gives their versions and the step that each runs.

## Contents

| Folder | Contents |
|---|---|
| doc/ | specification, interface, review table, integration notes |
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | top-level testbench |
| model/ | reference model |
| tests/ | model tests, testbench cases and their generator |
| constraints/ | SDC of the `func` and `shift` modes |
| flow/ | floorplan, grid, pin, scan and placement scripts and settings |
| tools/ | tool invocations and notes |
| scripts/ | floorplan check |
| signoff/ | sign-off configuration, limits and open items |
| runs/ | table and records of the layout runs |
