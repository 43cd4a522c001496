# ---------------------------------------------------------------------------
# gbr_165_mbist.toml    Sign-off of the memory test level
# ---------------------------------------------------------------------------

include = "signoff/gbr_165_mbist.limits.toml"
design  = "designs/gbr_165_mbist.json"

[files]
synth = "build/gbr_165_mbist/flow/results/1_synth.v"
def   = "build/gbr_165_mbist/flow/eco/results/6_final.def"
gds   = "build/gbr_165_mbist/flow/eco/results/6_final.gds"

# ---------------------------------------------------------------------------
# Start of the level
# ---------------------------------------------------------------------------

[frozen]
start  = "build/dose_max/eco/results/6_final.def"
keep   = ["pins", "pin_order", "outline"]
reason = "a drop-in for releases 1.1 to 1.4: same outline and every pin at its place, layer and shape, while placement, spare cells, clock tree and routing are the level's own"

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

# The level's own models wrap the kit's behavioural core and add the faults
# that a run names. A_BIST_EN has no timing check in the kit's Liberty: it
# is a quasi-static select that changes only with both enables low in the
# cycle before, of and after the change (the kit's SRAM datasheet, operation
# tables), which the models assert at every macro in every run
# (specification, section 14.4). No key of this file applies to it.
[[macro]]
name  = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["build/gbr_165_mbist/source/tb/gbr_sram_fault_pkg.sv", "build/gbr_165_mbist/source/tb/gbr_sram_fault.sv",
         "build/gbr_165_mbist/source/tb/RM_IHPSG13_1P_256x64_c2_bm_bist.sv",
         "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

[[macro]]
name  = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = ["build/gbr_165_mbist/source/tb/gbr_sram_fault_pkg.sv", "build/gbr_165_mbist/source/tb/gbr_sram_fault.sv",
         "build/gbr_165_mbist/source/tb/RM_IHPSG13_1P_256x48_c2_bm_bist.sv",
         "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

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
# Goals of the level
# ---------------------------------------------------------------------------

# Cycles of a whole memory test (specification, section 14.2)
[[goal]]
figure = "bench_mbist_cycles"
min    = 17926
max    = 17926

# ---------------------------------------------------------------------------
# Faults
# ---------------------------------------------------------------------------

# Each adds a third patch to eco/mbist/ in the copy, which the bench's runs
# of the memory test must catch
[[fault]]
patch = "eco/mbist/faults/compare_ignores_bit.patch"
build = "make mbist-source"
fails = "bench"

[[fault]]
patch = "eco/mbist/faults/element_dropped.patch"
build = "make mbist-source"
fails = "bench"

[[fault]]
patch = "eco/mbist/faults/select_left_high.patch"
build = "make mbist-source"
fails = "bench"

[[fault]]
patch = "eco/mbist/faults/start_during_strip.patch"
build = "make mbist-source"
fails = "bench"

# A coupling fault escapes a test with one background (specification,
# section 14.7), which fault list A's run shows
[[fault]]
patch = "eco/mbist/faults/single_background.patch"
build = "make mbist-source"
fails = "bench"

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

# The LEF and timing models of the level in views/gbr_165_mbist/ are copies
# of a build (make mbist-release-views), compared with each new one
[[rebuilt]]
committed = "views/gbr_165_mbist/gbr.lef"
built     = "build/gbr_165_mbist/views/gbr.lef"

[[rebuilt]]
committed = "views/gbr_165_mbist/gbr_slow.lib"
built     = "build/gbr_165_mbist/views/gbr_slow.lib"

[[rebuilt]]
committed = "views/gbr_165_mbist/gbr_fast.lib"
built     = "build/gbr_165_mbist/views/gbr_fast.lib"

[[rebuilt]]
committed = "views/gbr_165_mbist/gbr_shift_slow.lib"
built     = "build/gbr_165_mbist/views/gbr_shift_slow.lib"

[[rebuilt]]
committed = "views/gbr_165_mbist/gbr_shift_fast.lib"
built     = "build/gbr_165_mbist/views/gbr_shift_fast.lib"
