# ---------------------------------------------------------------------------
# gbr_165.toml    Sign-off of the 165 MHz grade
# ---------------------------------------------------------------------------

include = "signoff/gbr_165.limits.toml"
design  = "designs/gbr_165.json"

[files]
synth = "build/gbr_165/flow/results/1_synth.v"
def   = "build/gbr_165/flow/eco/results/6_final.def"
gds   = "build/gbr_165/flow/eco/results/6_final.gds"

# ---------------------------------------------------------------------------
# Start of the grade
# ---------------------------------------------------------------------------

# The grade is a new layout of release 1.1's function in release 1.1's
# footprint, so only the pins and the outline carry over.
[frozen]
start  = "build/dose_max/eco/results/6_final.def"
keep   = ["pins", "pin_order", "outline"]
reason = "a drop-in for release 1.1: same outline and every pin at its place, layer and shape, while synthesis, placement, clock tree and routing are the grade's own"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/gbr_165_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/gbr_165_shift.sdc"]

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
workload = "test=workload,period_ns=6.06"
from_ns  = "full_start_ns"
to_ns    = "full_end_ns"

# ---------------------------------------------------------------------------
# Faults
# ---------------------------------------------------------------------------

# A pin that left its release 1.1 place fails the floorplan check, which
# compares the placed pins with the grade's pin script.
[[fault]]
name    = "pin_moved"
build   = "make -o build/gbr_165/flow/results/3_place.odb grade-place-def && python3 tests/cases/pin_moved.py --def build/gbr_165/flow/results/3_place.def --out build/faults/pin_moved.def"
command = "make -o build/gbr_165/flow/results/3_place.odb grade-check-floorplan GRADE_FLOORPLAN_DEF='$(firstword $(wildcard build/faults/pin_moved.def) $(GRADE_FLOW)/results/3_place.def)'"
says    = "s_axis_tdata[0] moved"
needs   = ["build/gbr_165/flow/results/3_place.odb"]
release = true

# A bench left at release 1.1's period runs every test at 7.27 ns, since
# the bench takes the first period argument, so no run applies 6.06 ns.
[[fault]]
patch = "tests/cases/bench_old_period.patch"
fails = "bench"

# ---------------------------------------------------------------------------
# Released views
# ---------------------------------------------------------------------------

# The LEF and timing models of release 1.2 in views/gbr_165/ are copies of
# a build (make grade-release-views), compared with each new one
[[rebuilt]]
committed = "views/gbr_165/gbr.lef"
built     = "build/gbr_165/views/gbr.lef"

[[rebuilt]]
committed = "views/gbr_165/gbr_slow.lib"
built     = "build/gbr_165/views/gbr_slow.lib"

[[rebuilt]]
committed = "views/gbr_165/gbr_fast.lib"
built     = "build/gbr_165/views/gbr_fast.lib"

[[rebuilt]]
committed = "views/gbr_165/gbr_shift_slow.lib"
built     = "build/gbr_165/views/gbr_shift_slow.lib"

[[rebuilt]]
committed = "views/gbr_165/gbr_shift_fast.lib"
built     = "build/gbr_165/views/gbr_shift_fast.lib"
