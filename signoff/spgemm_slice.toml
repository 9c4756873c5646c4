# ------------------------------------------------------------------------------
# spgemm_slice.toml
# Slice partition sign-off configuration
# ------------------------------------------------------------------------------

include = "signoff/spgemm_slice.limits.toml"
design  = "designs/spgemm_slice.json"

[files]
synth = "build/spgemm_slice/1_synth.v"
odb   = "build/spgemm_slice/6_final.odb"
gds   = "build/spgemm_slice/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/spgemm_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/spgemm_slice_shift.sdc"]

# ------------------------------------------------------------------------------
# Partition port budgets
# ------------------------------------------------------------------------------

[[timing.port]]
name     = ["bcast_valid", "bcast_last", "bcast_tile*", "bcast_row*", "bcast_a_value*", "bcast_b_*", "cout_ready"]
input_ns = [0.0, 0.4]

# The reset is one top register beside each slice, and inside the slice it
# fans out to every counter and clock gate enable, so the top keeps 250 ps.
[[timing.port]]
name     = ["rst_n"]
input_ns = [0.0, 0.25]

[[timing.port]]
name      = ["bcast_credit", "bcast_release", "cout_valid*", "cout_key*", "cout_value*", "cout_tile*", "cout_done"]
output_ns = [0.0, 0.6]

[[timing.port]]
name      = ["scan_in*"]
input_pct = [0.0, 40.0]

[[timing.port]]
name       = ["scan_out*"]
output_pct = [0.0, 40.0]

# The scan enable is timed in shift mode only, at the scan inputs' share of
# the tester's period. Functional mode holds it at 0.
[[timing.port]]
name      = ["scan_en"]
modes     = ["shift"]
input_pct = [0.0, 40.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# ------------------------------------------------------------------------------
# Macros and inserted logic
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement"
