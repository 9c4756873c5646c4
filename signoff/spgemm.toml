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
# Port budgets in the other mode
# ------------------------------------------------------------------------------

[[timing.port]]
name      = ["mem_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name      = ["ahb_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.9]
output_ns = [0.0, 0.9]

[[timing.port]]
name      = ["irq"]
modes     = ["shift"]
output_ns = [0.0, 1.0]

[[timing.port]]
name      = ["scan_in*"]
modes     = ["func"]
input_pct = [0.0, 40.0]

[[timing.port]]
name       = ["scan_out*"]
modes      = ["func"]
output_pct = [0.0, 40.0]

# ------------------------------------------------------------------------------
# Macros and inserted logic
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

[[macro]]
name = "spgemm_slice"
lef  = "build/spgemm_slice/spgemm_slice.lef"
gds  = "build/spgemm_slice/6_final.gds"
lib  = { slow = "build/spgemm_slice/spgemm_slice_ss.lib", typical = "build/spgemm_slice/spgemm_slice_tt.lib", fast = "build/spgemm_slice/spgemm_slice_ff.lib" }

[[allow]]
what   = "constant_output"
names  = ["mem_req_tag[4]", "mem_req_tag[5]"]
reason = "the read tags are 8'h00 to 8'h0F, 8'h40 to 8'h47 and 8'h80 to 8'h87, so bits 5 and 4 are always zero"

[[allow]]
what   = "latch"
names  = ["scan_lockup_0"]
reason = "lockup latch where top scan chain 0 passes from hclk to clk flops, transparent while hclk is low"

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement"
