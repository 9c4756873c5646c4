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

# The scan ports carry data only in shift, at the tester's period. In func
# mode they keep a nominal outside share of 10% of the core period.
[[timing.port]]
name      = ["scan_in*"]
modes     = ["func"]
input_pct = [0.0, 10.0]

[[timing.port]]
name       = ["scan_out*"]
modes      = ["func"]
output_pct = [0.0, 10.0]

# The scan enable is timed in shift mode only, at the scan inputs' share of
# the tester's period. Functional mode holds it at 0.
[[timing.port]]
name      = ["scan_en"]
modes     = ["shift"]
input_pct = [0.0, 40.0]

# ------------------------------------------------------------------------------
# Clock-domain crossings (specification, section 4.1 and 4.2)
# ------------------------------------------------------------------------------

# hclk and clk are asynchronous. Register accesses and interrupt events cross
# by four-phase handshakes: each request and acknowledge is a level that
# stays up until the other side answers, and enters a two-flop synchronizer.
# The core's alive flag is a level that changes only with the core reset.
[[crossing]]
scheme = "synchroniser"
from   = ["u_host_if.u_ahb_slave.request", "u_host_if.u_host_core_regs.acknowledge",
          "u_host_if.u_host_event_send.request", "u_host_if.u_host_irq.acknowledge",
          "u_host_if.u_host_core_regs.alive"]
reason = "four-phase handshake levels and the core's alive flag, each into a two-flop synchronizer"

# Each reset is asserted asynchronously and released through its own
# two-flop synchronizer.
[[crossing]]
scheme = "reset"
from   = ["hresetn"]
to     = ["u_fabric_reset_sync.sync_stage"]
reason = "fabric reset: asynchronous assertion, release through the two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset_sync.sync_stage"]
reason = "core reset: asynchronous assertion, release through the two-flop reset synchronizer"

# Held words: the AHB side holds index, data and direction from its request
# until the acknowledge returns, and the core takes them on the synchronized
# request; the core holds its read word and error flag until the request
# falls, and the AHB side takes them on the synchronized acknowledge; the
# event sender holds done and error until the interrupt side's synchronized
# request takes them.
[[crossing]]
scheme = "qualified"
from   = ["u_host_if.u_ahb_slave.hold_index", "u_host_if.u_ahb_slave.hold_data",
          "u_host_if.u_ahb_slave.hold_write"]
reason = "access word held stable while the request is up, taken in clk on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_host_if.u_host_core_regs.read_hold", "u_host_if.u_host_core_regs.error_hold"]
reason = "read word and error flag held while the acknowledge is up, taken in hclk on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_host_if.u_host_event_send.done_hold", "u_host_if.u_host_event_send.error_hold"]
reason = "event flags held while the event request is up, taken in hclk on the synchronized request"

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
what   = "unread_input"
names  = [
    "ahb_addr[8]", "ahb_addr[9]", "ahb_addr[10]", "ahb_addr[11]",
    "ahb_addr[12]", "ahb_addr[13]", "ahb_addr[14]", "ahb_addr[15]",
    "ahb_addr[16]", "ahb_addr[17]", "ahb_addr[18]", "ahb_addr[19]",
    "ahb_addr[20]", "ahb_addr[21]", "ahb_addr[22]", "ahb_addr[23]",
    "ahb_addr[24]", "ahb_addr[25]", "ahb_addr[26]", "ahb_addr[27]",
    "ahb_addr[28]", "ahb_addr[29]", "ahb_addr[30]", "ahb_addr[31]",
    "ahb_burst[0]", "ahb_burst[1]", "ahb_burst[2]", "ahb_prot[0]",
    "ahb_prot[1]", "ahb_prot[2]", "ahb_prot[3]", "ahb_trans[0]"
]
reason = "the AHB slave decodes ahb_addr[7:0] only, HBURST and HPROT are not used (bursts are taken beat by beat), and HTRANS[1] alone tells NONSEQ and SEQ from IDLE and BUSY (Riom-SpGEMM Interface, sections 1.1 and 4.1)"

[[allow]]
what   = "latch"
names  = ["scan_lockup_0"]
reason = "lockup latch where top scan chain 0 passes from hclk to clk flops, transparent while hclk is low"

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement"
