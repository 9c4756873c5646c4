# -----------------------------------------------------------------------------
# Makefile
# Host interface unit test, Icarus Verilog
# -----------------------------------------------------------------------------

ROOT  := ../../..
BUILD := $(ROOT)/build/rtl_host/unit

RTL := $(ROOT)/rtl/common/sync_2ff.v \
       $(ROOT)/rtl/common/reset_sync.v \
       $(ROOT)/rtl/top/ahb_slave.v \
       $(ROOT)/rtl/top/host_irq.v \
       $(ROOT)/rtl/top/host_core_regs.v \
       $(ROOT)/rtl/top/host_event_send.v \
       $(ROOT)/rtl/top/host_if.v

# clk period, hclk period and hclk phase in ps. The odd periods drift, and
# the slow clk of the last one stretches the handshake beyond the interface.
CONFIGS := 1000:2000:300 1000:2013:0 1000:1987:700 997:2000:1100 3000:2000:300

.PHONY: test mutants clean

test: $(BUILD)/host_if_tb.vvp
	@passed=0; failed=0; \
	for config in $(CONFIGS); do \
	    set -- $$(echo $$config | tr ':' ' '); \
	    log=$(BUILD)/run_$$1_$$2_$$3.log; \
	    vvp -n $(BUILD)/host_if_tb.vvp +clk_period=$$1 +hclk_period=$$2 +hclk_phase=$$3 +seed=$$2 > $$log 2>&1; \
	    grep -E "^(clk|FAIL|      read|      first|core write|set and|hresetn sweep|hresetn watch|rst_n sweep)" $$log; \
	    line=$$(grep -E "^[0-9]+ passed, [0-9]+ failed" $$log | tail -n 1); \
	    echo "$$line"; \
	    if [ -z "$$line" ]; then failed=$$((failed + 1)); continue; fi; \
	    set -- $$line; \
	    passed=$$((passed + $$1)); failed=$$((failed + $$3)); \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

$(BUILD)/host_if_tb.vvp: host_if_tb.v $(RTL)
	@mkdir -p $(BUILD)
	iverilog -g2005 -Wall -Wno-timescale -o $@ -s host_if_tb host_if_tb.v $(RTL)

mutants:
	python3 mutants.py

clean:
	rm -rf $(BUILD)
