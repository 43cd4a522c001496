# ---------------------------------------------------------------------------
# gbr_165_metal.toml    Sign-off of the metal-only change
# ---------------------------------------------------------------------------

include = "signoff/gbr_165_metal.limits.toml"
design  = "designs/gbr_165_metal.json"

[files]
synth = "build/gbr_165_metal/synth/gbr.v"
def   = "build/gbr_165_metal/eco/results/6_final.def"
gds   = "build/gbr_165_metal/eco/results/6_final.gds"

# ---------------------------------------------------------------------------
# Start of the change
# ---------------------------------------------------------------------------

# The change only connects spare cells of the base, so every base layer,
# every cell's place and the upper two metals with their vias stay as the
# base's final layout has them.
[frozen]
start  = "build/gbr_165_spare/flow/eco/results/6_final.def"
keep   = ["base_layers", "placement", "pins", "pin_order", "outline"]
layers = ["Metal5", "TopMetal1", "Via4", "TopVia1"]
reason = "a metal-only change: the masks of Metal1 to Metal4 and Via1 to Via3 are made again, and nothing below or above them changes"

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
# Goals of the change
# ---------------------------------------------------------------------------

# Bounds derived in the specification from the spare map: no cell changes,
# and only the nets that gain or lose a pin and the new nets are routed
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 34

# ---------------------------------------------------------------------------
# Faults
# ---------------------------------------------------------------------------

# Each RTL fault adds a fourth patch to the copy, which the bench's runs of
# the flag must catch
[[fault]]
patch = "tests/cases/clamp_at_ceiling.patch"
build = "make metal-source"
fails = "bench"

[[fault]]
patch = "tests/cases/clear_over_clamp.patch"
build = "make metal-source"
fails = "bench"

# DONE and CLAMPED set together two cycles late, which only the clash run's
# exact flag of each access edge catches
[[fault]]
patch = "eco/clamped/faults/status_events_late.patch"
build = "make metal-source"
fails = "bench"

# A new cell in place of a used spare, and a wire moved on a held layer,
# each written into the final DEF of the change
[[fault]]
name  = "spare_replaced"
build = "python3 tests/cases/spare_replaced.py --cell spare_20_nand2_0 --def build/gbr_165_metal/eco/results/6_final.def --out build/gbr_165_metal/eco/results/6_final.def"
fails = "frozen"

[[fault]]
name  = "metal5_moved"
build = "python3 tests/cases/metal5_moved.py --def build/gbr_165_metal/eco/results/6_final.def --out build/gbr_165_metal/eco/results/6_final.def"
fails = "frozen"

# ---------------------------------------------------------------------------
# Released views
# ---------------------------------------------------------------------------

# The LEF and timing models of release 1.3 in views/gbr_165_metal/ are
# copies of a build (make metal-release-views), compared with each new one
[[rebuilt]]
committed = "views/gbr_165_metal/gbr.lef"
built     = "build/gbr_165_metal/views/gbr.lef"

[[rebuilt]]
committed = "views/gbr_165_metal/gbr_slow.lib"
built     = "build/gbr_165_metal/views/gbr_slow.lib"

[[rebuilt]]
committed = "views/gbr_165_metal/gbr_fast.lib"
built     = "build/gbr_165_metal/views/gbr_fast.lib"

[[rebuilt]]
committed = "views/gbr_165_metal/gbr_shift_slow.lib"
built     = "build/gbr_165_metal/views/gbr_shift_slow.lib"

[[rebuilt]]
committed = "views/gbr_165_metal/gbr_shift_fast.lib"
built     = "build/gbr_165_metal/views/gbr_shift_fast.lib"
