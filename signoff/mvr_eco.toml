# ============================================================================
# mvr_eco.toml  Sign-off configuration of mvr release 1.1, an ECO on 1.0
# ============================================================================

include = "signoff/mvr.limits.toml"
name    = "mvr-eco"
design  = "build/mvr_eco/src/design.json"

[files]
synth = "build/mvr_eco/synth.v"
def   = "build/mvr_eco/final/mvr.def"
gds   = "build/mvr_eco/final/mvr.gds"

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
# The ECO against the rebuilt 1.0 layout
# ---------------------------------------------------------------------------

# Every 1.0 cell keeps its place, the pins their shapes and order, the die
# and core their outline, and the clock tree its cells, places and sinks.
[frozen]
start  = "build/mvr/final/mvr.def"
keep   = ["placement", "pins", "pin_order", "outline", "clock_tree"]
# Only what the check reports is excepted (design review E2): placement
# reports the 46 1.0 gates that the patch left without loads and removed,
# and clock_tree the 78 new flops (the data-cost choice in two stages, the
# count, and bits 68:45 of the held status word on both sides), which the
# tree clocks, and the 40 spare scan flops, whose clock pins are tied low
# and which the check reports as added all the same.
except = ["_054669_", "_054672_", "_054673_", "_054675_", "_054676_", "_054677_",
          "_054678_", "_054679_", "_054681_", "_054683_", "_054684_", "_054686_",
          "_054687_", "_054688_", "_054768_", "_063539_", "_063540_", "_063541_",
          "_063542_", "_063543_", "_063544_", "_063546_", "_063547_", "_063549_",
          "_063550_", "_054665_", "_054671_", "_054674_", "_054680_", "_054682_",
          "_054685_", "_054767_", "_054766_", "_054659_", "_054689_", "_054690_",
          "_063545_", "_063548_", "rebuffer4951", "_054664_", "_054765_",
          "_054666_", "_054661_", "_054655_", "_054660_", "_054372_",
          "u_decide.cost_choice_3*", "u_decide.cost_choice_4*",
          "u_decide.override_count*", "u_cdc.status_held*45*",
          "u_cdc.status_held*46*", "u_cdc.status_held*47*",
          "u_cdc.status_held*48*", "u_cdc.status_held*49*",
          "u_cdc.status_held*50*", "u_cdc.status_held*51*",
          "u_cdc.status_held*52*", "u_cdc.status_held*53*",
          "u_cdc.status_held*54*", "u_cdc.status_held*55*",
          "u_cdc.status_held*56*", "u_cdc.status_held*57*",
          "u_cdc.status_held*58*", "u_cdc.status_held*59*",
          "u_cdc.status_held*60*", "u_cdc.status_held*61*",
          "u_cdc.status_held*62*", "u_cdc.status_held*63*",
          "u_cdc.status_held*64*", "u_cdc.status_held*65*",
          "u_cdc.status_held*66*", "u_cdc.status_held*67*",
          "u_cdc.status_held*68*", "u_cdc.status_copy*45*",
          "u_cdc.status_copy*46*", "u_cdc.status_copy*47*",
          "u_cdc.status_copy*48*", "u_cdc.status_copy*49*",
          "u_cdc.status_copy*50*", "u_cdc.status_copy*51*",
          "u_cdc.status_copy*52*", "u_cdc.status_copy*53*",
          "u_cdc.status_copy*54*", "u_cdc.status_copy*55*",
          "u_cdc.status_copy*56*", "u_cdc.status_copy*57*",
          "u_cdc.status_copy*58*", "u_cdc.status_copy*59*",
          "u_cdc.status_copy*60*", "u_cdc.status_copy*61*",
          "u_cdc.status_copy*62*", "u_cdc.status_copy*63*",
          "u_cdc.status_copy*64*", "u_cdc.status_copy*65*",
          "u_cdc.status_copy*66*", "u_cdc.status_copy*67*",
          "u_cdc.status_copy*68*",
          "spare_*_9"]
reason = "release 1.1 is an ECO on the routed 1.0 layout; the 46 removed gates drove only logic that the patch replaced, and the 118 flops are new (architecture section 13.2)"

# Bounds written from the patch's synthesis before the first sign-off run
# of the ECO (doc/release_1.1.rst): 815 patch cells, one buffer for each of
# the 80 D(k) bits, 440 spare cells (40 clusters of 11) and up to 125 repair
# cells give 1,460 cells, and a new cell's edge cuts at most one 1.0 filler,
# which a new half-width filler replaces: at most 2,200 cells added. The
# check turned out to count no fill, so that allowance goes unused. The
# patch's own nets (about 1,300), the 1.0 nets whose M1 and M2 wiring
# crosses a new cell's pins (about one for each new cell) and a tenth more
# for the router's rule repair give at most 3,000 nets rerouted.
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 2200

[[goal]]
figure = "nets_rerouted"
max    = 3000

# ---------------------------------------------------------------------------
# Committed hand-off views of release 1.1, kept beside those of 1.0
# ---------------------------------------------------------------------------

[[rebuilt]]
committed = "handoff/release_1.1/mvr.lef"
built     = "build/mvr_eco/handoff/mvr.lef"

[[rebuilt]]
committed = "handoff/release_1.1/mvr.sdc"
built     = "build/mvr_eco/handoff/mvr.sdc"

[[rebuilt]]
committed = "handoff/release_1.1/mvr_pins.txt"
built     = "build/mvr_eco/handoff/mvr_pins.txt"

[[rebuilt]]
committed = "handoff/release_1.1/mvr_ss.lib"
built     = "build/mvr_eco/handoff/mvr_ss.lib"

[[rebuilt]]
committed = "handoff/release_1.1/mvr_ff.lib"
built     = "build/mvr_eco/handoff/mvr_ff.lib"

[[rebuilt]]
committed = "handoff/release_1.1/mvr_spares.txt"
built     = "build/mvr_eco/handoff/mvr_spares.txt"
