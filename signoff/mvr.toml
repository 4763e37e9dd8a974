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
