# -----------------------------------------------------------------------------
# Makefile
# Broadcaster unit test, Icarus Verilog
# -----------------------------------------------------------------------------

ROOT  := ../../..
BUILD := $(ROOT)/build/rtl_top/unit_broadcaster
CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

RTL := $(ROOT)/rtl/common/clock_gate.v \
       $(ROOT)/rtl/common/sram_256x64.v \
       $(ROOT)/rtl/common/sram_256x32.v \
       $(ROOT)/sim/fakeram_256x64.v \
       $(ROOT)/sim/fakeram7_256x32.v \
       $(ROOT)/rtl/top/broadcaster.v \
       $(ROOT)/rtl/top/slice_repeater.v \
       $(ROOT)/rtl/top/staging.v

SEEDS := 1 7 23

.PHONY: test clean

test: $(BUILD)/top_broadcaster_tb.vvp
	@passed=0; failed=0; \
	for seed in $(SEEDS); do \
	    log=$(BUILD)/seed_$$seed.log; \
	    vvp -n $(BUILD)/top_broadcaster_tb.vvp +seed=$$seed > $$log 2>&1; \
	    grep -E "^(job|FAIL)" $$log; \
	    line=$$(grep -E "^[0-9]+ passed, [0-9]+ failed" $$log | tail -n 1); \
	    if [ -z "$$line" ]; then failed=$$((failed + 1)); continue; fi; \
	    set -- $$line; \
	    passed=$$((passed + $$1)); failed=$$((failed + $$3)); \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

$(BUILD)/top_broadcaster_tb.vvp: top_broadcaster_tb.v $(RTL)
	@mkdir -p $(BUILD)
	iverilog -g2005 -o $@ -s top_broadcaster_tb top_broadcaster_tb.v $(RTL) $(CELLS) 2>&1 | grep -v "sorry: ifnone" || true

clean:
	rm -rf $(BUILD)
