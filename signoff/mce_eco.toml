# ============================================================================
# mce_eco.toml  Sign-off configuration of the release 2.2 ECO
# ============================================================================

include = "signoff/mce.limits.toml"
design = "design_eco.json"

# The ECO's database is built from the release 2.0.1 database under
# build/eco/flow, and the patched RTL is synthesized alone under
# build/eco/synth as the reference of the equivalence check. Both grades
# judge the same ECO database.
[vars]
flow = "build/eco/flow"

[files]
synth = "build/eco/synth/mce.v"
def = "$flow/final.def"
gds = "$flow/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc = ["constraints/mce_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mce_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets beyond the specification's functional ones
# ----------------------------------------------------------------------------

# Scan ports: the specification's 2.0 ns against the shift clock, and the
# tile ports' 400 ps in functional use, where they are idle.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# Functional ports keep their functional budgets in shift mode.
[[timing.port]]
name = "tile_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "vis_*"
modes = ["shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# ----------------------------------------------------------------------------
# Committed views
# ----------------------------------------------------------------------------

[[rebuilt]]
committed = "views/eco/mce.lef"
built = "build/eco/views/mce.lef"

[[rebuilt]]
committed = "views/eco/mce_slow.lib"
built = "build/eco/views/mce_slow.lib"

[[rebuilt]]
committed = "views/eco/mce_fast.lib"
built = "build/eco/views/mce_fast.lib"

[[rebuilt]]
committed = "views/eco/mce_shift_slow.lib"
built = "build/eco/views/mce_shift_slow.lib"

[[rebuilt]]
committed = "views/eco/mce_shift_fast.lib"
built = "build/eco/views/mce_shift_fast.lib"

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------

# The ECO is metal-only: it starts from the release 2.0.1 final layout and
# keeps every cell where it is, fill included, and with it the placement,
# the clock tree, the ports, pins and their order, and the outline. The
# power grid's layers and the signal layers above the ECO's routing keep
# every shape. The held layers are those that the trial ECO run left
# unchanged (run record 017). M1 is not held: its GDS mask stays the same,
# but the check counts each new M1-M2 via's landing on a pin as M1.
[frozen]
start = "build/flow/final.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8"]

# No cell is added, removed, moved or resized, and the rerouted nets have a
# ceiling of the trial run's count (39) with a margin of 20%, since the
# router may meet the held wires differently in another run (run record 018).
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 46

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "outside pins, each into mce_reset_sync in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request_level", "u_config.acknowledge_level", "u_core_reset.late_stage"]
reason = "request, acknowledge and core reset levels, each through mce_sync"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.request_write", "u_register_port.request_address", "u_register_port.request_data",
        "u_config.response_data", "u_config.response_error"]
reason = "words held stable while the synchronized level that qualifies them is high"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "tester inputs, held constant in each mode"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what = "unread_input"
names = ["vis_in_data[32]", "vis_in_data[56]"]
reason = "the lowest fraction bits of u and v lie below the kernel's 128 phases, which are u[7:1] and v[7:1] (interface specification, section Footprint)"
