# ============================================================================
# mvr_1250.toml  Sign-off configuration of release 3.1, the 1.25 GHz grade
# ============================================================================

include = "signoff/mvr_1250.limits.toml"
name    = "mvr-1250"
design  = "build/mvr_1250/src/design.json"

[files]
synth = "build/mvr_1250/synth.v"
def   = "build/mvr_1250/final/mvr.def"
gds   = "build/mvr_1250/final/mvr.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

# 3.1's own files: the shared ones at 800 ps with the clock-path slew limit
# of 100 ps on clk (specification, section 14.1).
[[mode]]
name = "func"
sdc  = ["constraints/mvr_1250/mvr_func.sdc"]
vars = { MVR_CLK_PERIOD = "800" }

[[mode]]
name = "shift"
sdc  = ["constraints/mvr_1250/mvr_shift.sdc"]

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

[[crossing]]
scheme = "other"
from   = ["apb_rst_n"]
to     = ["u_apb.apply_reg", "u_apb.weights"]
modes  = ["func"]
reason = "the pin holds the APB write enables off from its fall, as it holds apb_pready (interface 5); the synchronized reset clears both registers two edges later, and a fall at an edge settles within the apb_clk cycle before either is read"

# ---------------------------------------------------------------------------
# Drop-in for release 2.1
# ---------------------------------------------------------------------------

# Release 3.1 is built again from its RTL, so only what the top sees of the
# block is held to the rebuilt 2.1 layout.
[frozen]
start  = "build/mvr_fast_lp/final/mvr.def"
keep   = ["pins", "pin_order", "outline"]
reason = "release 3.1 is a drop-in for release 2.1, with its outline and pins (specification sections 14 and 15)"

# ---------------------------------------------------------------------------
# Committed hand-off views of release 3.1
# ---------------------------------------------------------------------------

[[rebuilt]]
committed = "handoff/release_3.1/mvr.lef"
built     = "build/mvr_1250/handoff/mvr.lef"

[[rebuilt]]
committed = "handoff/release_3.1/mvr.sdc"
built     = "build/mvr_1250/handoff/mvr.sdc"

[[rebuilt]]
committed = "handoff/release_3.1/mvr_pins.txt"
built     = "build/mvr_1250/handoff/mvr_pins.txt"

[[rebuilt]]
committed = "handoff/release_3.1/mvr_ss.lib"
built     = "build/mvr_1250/handoff/mvr_ss.lib"

[[rebuilt]]
committed = "handoff/release_3.1/mvr_ff.lib"
built     = "build/mvr_1250/handoff/mvr_ff.lib"
