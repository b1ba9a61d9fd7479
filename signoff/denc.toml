# =============================================================================
# denc.toml  Sign-off configuration of the DENC block
# =============================================================================

include = "signoff/denc.limits.toml"
design  = "design.json"
patience = 3

# cfg_clk is divided outside from the core_clk source and rises on every
# other core_clk edge, so the two are timed as one synchronous system
related_clocks = [["core_clk", "cfg_clk"]]

[files]
synth = "build/flow/results/asap7/denc/base/1_synth.v"
odb   = "build/flow/results/asap7/denc/base/6_final.odb"
gds   = "build/flow/results/asap7/denc/base/6_final.gds"

# =============================================================================
# Macros and their own models
# =============================================================================

[[macro]]
name  = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

# =============================================================================
# Modes
# =============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/denc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/denc_shift.sdc"]

# =============================================================================
# Scan and clock relations
# =============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement, so the RTL ties scan_out low and leaves scan_in unread"
