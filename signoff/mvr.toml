# ============================================================================
# mvr.toml  Sign-off configuration of the mvr hard macro
# ============================================================================

include = "signoff/mvr.limits.toml"
design  = "design.json"

[files]
synth = "build/mvr/synth.v"
def   = "build/mvr/final/mvr.def"
gds   = "build/mvr/final/mvr.gds"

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
