#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# mutants.py
# Runs the host interface bench on broken copies of the RTL
# -----------------------------------------------------------------------------
"""Each mutant breaks one behaviour that the bench checks. A mutant passes
when the bench reports at least one failure on it."""

import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
BUILD = os.path.join(ROOT, "build", "rtl_host", "mutants")
BENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "host_if_tb.v")
COMMON = ["rtl/common/sync_2ff.v", "rtl/common/reset_sync.v"]
HOST = ["rtl/top/ahb_slave.v", "rtl/top/host_irq.v", "rtl/top/host_core_regs.v",
        "rtl/top/host_event_send.v", "rtl/top/host_if.v"]
RUNS = [["+clk_period=1000", "+hclk_period=2013", "+hclk_phase=0", "+seed=7"],
        ["+clk_period=3000", "+hclk_period=2000", "+hclk_phase=300", "+seed=7"]]

# name, file, text, replacement
MUTANTS = [
    ("size check", "ahb_slave.v",
     "(ahb_size == 3'b010) & (ahb_addr[1:0] == 2'b00)", "(ahb_addr[1:0] == 2'b00)"),
    ("alignment check", "ahb_slave.v",
     "(ahb_size == 3'b010) & (ahb_addr[1:0] == 2'b00)", "(ahb_size == 3'b010)"),
    ("unmapped offsets", "ahb_slave.v",
     "(accept_index <= INDEX_C_ADDR)", "(accept_index <= 6'd19)"),
    ("B_COUNT limit", "ahb_slave.v",
     "(|ahb_wdata[31:11]) | (ahb_wdata[10] & (|ahb_wdata[9:0]))", "(|ahb_wdata[31:11])"),
    ("ROW_COUNT zero", "ahb_slave.v", "(zero | above_511)", "above_511"),
    ("busy refusal", "host_core_regs.v",
     "core_write & job_target & (job_busy | start)", "1'b0"),
    ("core reset not seen", "ahb_slave.v",
     "        .data_in  (core_alive),", "        .data_in  (1'b1),"),
    ("abandon on core reset", "ahb_slave.v",
     "end else if (!alive_sync) begin\n                    state_next = STATE_ERROR1;", "end else if (1'b0) begin\n                    state_next = STATE_ERROR1;"),
    ("holding register reset", "ahb_slave.v",
     "        if (state == STATE_ISSUE) begin\n            hold_index",
     "        if (!hrst_n) begin\n            hold_index <= 6'd0;\n            hold_data <= 32'd0;\n            hold_write <= 1'b0;\n        end else if (state == STATE_ISSUE) begin\n            hold_index"),
    ("request before load", "ahb_slave.v",
     "request  <= (state_next == STATE_WAIT);",
     "request  <= (state_next == STATE_WAIT) | (state_next == STATE_ISSUE);"),
    ("issue with acknowledge high", "ahb_slave.v",
     "end else if (!acknowledge_sync) begin\n                    state_next = STATE_ISSUE;",
     "end else begin\n                    state_next = STATE_ISSUE;"),
    ("alive synchronizer reset by hrst_n", "ahb_slave.v",
     "        .rst_n    (1'b1),\n        .data_in  (core_alive),", "        .rst_n    (hrst_n),\n        .data_in  (core_alive),"),
    ("readyout reset low", "ahb_slave.v", "readyout <= 1'b1;", "readyout <= 1'b0;"),
    ("one-cycle ERROR", "ahb_slave.v",
     "STATE_ERROR1: begin\n                state_next = STATE_ERROR2;", "STATE_ERROR1: begin\n                state_next = STATE_IDLE;"),
    ("IDLE transfer taken", "ahb_slave.v",
     "ahb_sel & ahb_trans[1] & ahb_ready", "ahb_sel & ahb_ready"),
    ("ID value", "ahb_slave.v", "32'h5350_4731", "32'h5350_4730"),
    ("B_COUNT width", "host_core_regs.v",
     "INDEX_B_COUNT:   b_count   <= core_write_data[10:0];", "INDEX_B_COUNT:   b_count   <= {1'b0, core_write_data[9:0]};"),
    ("counter read mux", "host_core_regs.v",
     "INDEX_DROP_A:     read_value = count_drop_a;", "INDEX_DROP_A:     read_value = count_drop_b;"),
    ("DONE not cleared by START", "host_core_regs.v",
     "done        <= (done & ~start) | job_done;", "done        <= done | job_done;"),
    ("read performs a write", "host_core_regs.v",
     "wire store  = take & core_write & ~refuse;", "wire store  = take & ~refuse;"),
    ("take without acknowledge edge", "host_core_regs.v",
     "wire take = request_sync & ~acknowledge;", "wire take = request_sync;"),
    ("clear wins over set", "host_irq.v",
     "(status & ~clear) | set", "(status | set) & ~clear"),
    ("irq one cycle late", "host_irq.v",
     "irq_out     <= |(status_next & enable_next);", "irq_out     <= |(status & enable);"),
    ("event lost while in flight", "host_event_send.v",
     "error_pending <= (error_pending & ~send) | job_error;", "error_pending <= job_error;"),
]


def run(command, cwd):
    return subprocess.run(command, cwd=cwd, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                          text=True, timeout=120)


def main():
    sources = {}
    for path in COMMON + HOST:
        with open(os.path.join(ROOT, path)) as handle:
            sources[os.path.basename(path)] = handle.read()

    caught = 0
    missed = 0
    for index, (name, file_name, text, replacement) in enumerate(MUTANTS):
        folder = os.path.join(BUILD, "m%02d" % index)
        os.makedirs(folder, exist_ok=True)
        if sources[file_name].count(text) != 1:
            print("%-36s pattern not found once" % name)
            missed += 1
            continue
        files = []
        for base, body in sources.items():
            if base == file_name:
                body = body.replace(text, replacement)
            with open(os.path.join(folder, base), "w") as handle:
                handle.write(body)
            files.append(base)
        compiled = run(["iverilog", "-g2005", "-Wno-timescale", "-o", "tb.vvp", "-s", "host_if_tb",
                        BENCH] + files, folder)
        if compiled.returncode != 0:
            print("%-36s does not compile" % name)
            missed += 1
            continue
        fails = []
        for arguments in RUNS:
            result = run(["vvp", "-n", "tb.vvp"] + arguments, folder)
            fails += [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
        if fails:
            caught += 1
            print("%-36s caught: %s" % (name, fails[0]))
        else:
            missed += 1
            print("%-36s MISSED" % name)

    print("%d passed, %d failed" % (caught, missed))
    return 0 if missed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
