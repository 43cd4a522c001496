# ---------------------------------------------------------------------------
# gbr_dose_max.toml    Sign-off of the dose ceiling ECO
# ---------------------------------------------------------------------------

include = "signoff/gbr_dose_max.limits.toml"
design  = "designs/gbr_dose_max.json"

[files]
synth = "build/dose_max/synth/gbr.v"
def   = "build/dose_max/eco/results/6_final.def"
gds   = "build/dose_max/eco/results/6_final.gds"

# ---------------------------------------------------------------------------
# Start of the ECO
# ---------------------------------------------------------------------------

# The release's routed DEF is the start, since sign-off's OpenROAD cannot
# read the router's database. The ECO adds cells and nets, so the netlist,
# logic, clock tree and base layers change by design.
[frozen]
start  = "build/flow/eco/results/6_final.def"
keep   = ["pins", "pin_order", "outline", "placement"]
reason = "a functional ECO in front of the released logic: new cells go into free sites and no start cell moves or goes, while the netlist, the clock tree (one new buffer and eight sinks) and the base layers change by design"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/gbr_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/gbr_shift.sdc"]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_port.state_q[2]", "u_regs.acknowledge_q", "u_regs.running_q"]
reason = "request and acknowledge levels and the core's running status, each through a two-stage synchronizer of the other clock"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_port.hold_write_q", "u_cfg_port.hold_address_q", "u_cfg_port.hold_wdata_q"]
reason = "holding registers of the register port, stable while the core sees the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.read_hold_q"]
reason = "read data holding register of the core, stable while the register port sees the synchronized acknowledge"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_n", "cfg_rst_n"]
reason = "each reset is released through a two-stage synchronizer of every clock that it resets"

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

[power]
mode     = "func"
workload = "test=workload"
from_ns  = "full_start_ns"
to_ns    = "full_end_ns"

# ---------------------------------------------------------------------------
# ECO size
# ---------------------------------------------------------------------------

# Bounds derived in the specification, section 11.4, from the cells that
# the ECO writes and the nets that it touches
[[goal]]
figure = "cells_added"
max    = 190

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

# The ECO only adds cells, and its repair stage adds buffers without
# resizing a cell of the released layout
[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 400

# ---------------------------------------------------------------------------
# Faults
# ---------------------------------------------------------------------------

# Each RTL fault adds a third patch to the copy
[[fault]]
patch = "tests/cases/ceiling_ignored.patch"
build = "make dose-max-source"
fails = "bench"

[[fault]]
patch = "tests/cases/clamp_ahead_of_rounding.patch"
build = "make dose-max-source"
fails = "bench"

[[fault]]
name    = "flop_out_of_chain"
build   = "python3 tests/cases/flop_out_of_chain.py --def build/dose_max/eco/results/6_final.def --out build/faults/flop_out_of_chain.def"
command = "make check-floorplan FLOORPLAN_DEF='$(firstword $(wildcard build/faults/flop_out_of_chain.def) $(DOSE_MAX_RESULTS)/6_final.def)'"
says    = "scan flops in no chain"
release = true

# ---------------------------------------------------------------------------
# Released views
# ---------------------------------------------------------------------------

# The LEF and timing models of release 1.1 in views/dose_max/ are copies of
# a build (make dose-max-release-views), compared with each new one
[[rebuilt]]
committed = "views/dose_max/gbr.lef"
built     = "build/dose_max/views/gbr.lef"

[[rebuilt]]
committed = "views/dose_max/gbr_slow.lib"
built     = "build/dose_max/views/gbr_slow.lib"

[[rebuilt]]
committed = "views/dose_max/gbr_fast.lib"
built     = "build/dose_max/views/gbr_fast.lib"

[[rebuilt]]
committed = "views/dose_max/gbr_shift_slow.lib"
built     = "build/dose_max/views/gbr_shift_slow.lib"

[[rebuilt]]
committed = "views/dose_max/gbr_shift_fast.lib"
built     = "build/dose_max/views/gbr_shift_fast.lib"
