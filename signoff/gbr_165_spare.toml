# ---------------------------------------------------------------------------
# gbr_165_spare.toml    Sign-off of the grade with spare cells
# ---------------------------------------------------------------------------

include = "signoff/gbr_165_spare.limits.toml"
design  = "designs/gbr_165_spare.json"

[files]
synth = "build/gbr_165_spare/flow/results/1_synth.v"
def   = "build/gbr_165_spare/flow/eco/results/6_final.def"
gds   = "build/gbr_165_spare/flow/eco/results/6_final.gds"

# ---------------------------------------------------------------------------
# Start of the base
# ---------------------------------------------------------------------------

# The base is a new layout of release 1.2's function with spare cells, in
# release 1.1's footprint, so only the pins and the outline carry over.
[frozen]
start  = "build/dose_max/eco/results/6_final.def"
keep   = ["pins", "pin_order", "outline"]
reason = "a drop-in for release 1.1 and 1.2: same outline and every pin at its place, layer and shape, while placement, spare cells, clock tree and routing are the base's own"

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

# A spare off its inserted place, and a spare input off its tie cell, each
# fail the spare check. Without the fault the check reads the final DEF.
[[fault]]
name    = "spare_moved"
build   = "python3 tests/cases/spare_moved.py --def build/gbr_165_spare/flow/eco/results/6_final.def --out build/faults/spare_moved.def"
command = "make spare-check SPARE_CHECK_DEF='$(firstword $(wildcard build/faults/spare_moved.def) $(SPARE_RESULTS)/6_final.def)'"
says    = "spare_00_nand2_0"
needs   = ["build/gbr_165_spare/flow/eco/results/6_final.def"]
release = true

[[fault]]
name    = "spare_input_untied"
build   = "python3 tests/cases/spare_input_untied.py --def build/gbr_165_spare/flow/eco/results/6_final.def --out build/faults/spare_input_untied.def"
command = "make spare-check SPARE_CHECK_DEF='$(firstword $(wildcard build/faults/spare_input_untied.def) $(SPARE_RESULTS)/6_final.def)'"
says    = "spare_00_nand2_0 A: on rst_n"
needs   = ["build/gbr_165_spare/flow/eco/results/6_final.def"]
release = true
