# -----------------------------------------------------------------------------
# Makefile
# Radix pass engine unit test, Icarus Verilog
# -----------------------------------------------------------------------------

.PHONY: test

test:
	python3 run.py
