# ------------------------------------------------------------------------------
# spgemm.toml
# Top level sign-off configuration
# ------------------------------------------------------------------------------

include = "signoff/spgemm.limits.toml"
design  = "designs/spgemm.json"

[files]
synth = "build/spgemm/1_synth.v"
odb   = "build/spgemm/6_final.odb"
gds   = "build/spgemm/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/spgemm_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/spgemm_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros and inserted logic
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement"
