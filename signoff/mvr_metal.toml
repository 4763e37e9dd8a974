# ============================================================================
# mvr_metal.toml  Sign-off configuration of mvr release 1.2, metal-only ECO
# ============================================================================

include = "signoff/mvr.limits.toml"
name    = "mvr-metal"
design  = "build/mvr_metal/src/design.json"

[files]
synth = "build/mvr_metal/synth.v"
def   = "build/mvr_metal/final/mvr.def"
gds   = "build/mvr_metal/final/mvr.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/mvr_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mvr_shift.sdc"]

# ---------------------------------------------------------------------------
# Macros and their behavioural models
# ---------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_256x256"
model = ["rtl/model/fakeram7_256x256.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/model/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/model/fakeram7_128x64.v"]

# ---------------------------------------------------------------------------
# Scan, inserted after synthesis
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched after the floorplan"

# ---------------------------------------------------------------------------
# Netlist structure
# ---------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]",
          "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]",
          "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register holds bits 7:5 or 31:24 (interface, section 4.1)"

# ---------------------------------------------------------------------------
# Clock-domain crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.weights_request", "u_cdc.weights_acknowledge",
          "u_cdc.status_request", "u_cdc.status_acknowledge"]
reason = "four-phase handshake levels, each through a two-flop mvr_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.weights_held"]
to     = ["u_cdc.core_weights_reg"]
reason = "held from APPLY until the acknowledge returns; loaded only on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.status_held"]
to     = ["u_cdc.status_copy"]
reason = "held while the status request is up; copied only on the synchronized request"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset_sync.release_first"]
modes  = ["func"]
reason = "core reset pin, asserted and released through two flops of clk"

[[crossing]]
scheme = "reset"
from   = ["apb_rst_n"]
to     = ["u_apb_reset_sync.release_first"]
modes  = ["func"]
reason = "APB reset pin, asserted and released through two flops of apb_clk"

# ---------------------------------------------------------------------------
# The metal-only ECO against the rebuilt 1.1 layout
# ---------------------------------------------------------------------------

# Every cell of 1.1, fill included, keeps its master and place, and M5 to M9
# with their vias keep every shape. The change uses spare cells as placed.
[frozen]
start  = "build/mvr_eco/final/mvr.def"
keep   = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]
reason = "release 1.2 is a metal-only change on the routed 1.1 layout (architecture section 14.2)"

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

# Bound stated from the mapping before the first sign-off run of the change
# (doc/release_1.2.rst): the ten count and increment nets that gain a spare
# input, two of which also lose their loads at the adder, the eleven spare
# outputs, and the tie nets of spare clusters 32 and 33.
[[goal]]
figure = "nets_rerouted"
max    = 23

# ---------------------------------------------------------------------------
# Committed hand-off views of release 1.2
# ---------------------------------------------------------------------------

[[rebuilt]]
committed = "handoff/mvr.lef"
built     = "build/mvr_metal/handoff/mvr.lef"

[[rebuilt]]
committed = "handoff/mvr.sdc"
built     = "build/mvr_metal/handoff/mvr.sdc"

[[rebuilt]]
committed = "handoff/mvr_pins.txt"
built     = "build/mvr_metal/handoff/mvr_pins.txt"

[[rebuilt]]
committed = "handoff/mvr_ss.lib"
built     = "build/mvr_metal/handoff/mvr_ss.lib"

[[rebuilt]]
committed = "handoff/mvr_ff.lib"
built     = "build/mvr_metal/handoff/mvr_ff.lib"

[[rebuilt]]
committed = "handoff/mvr_spares.txt"
built     = "build/mvr_metal/handoff/mvr_spares.txt"
