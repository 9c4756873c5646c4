# -----------------------------------------------------------------------------
# Makefile
# Slice smoke test against the model, Icarus Verilog
# -----------------------------------------------------------------------------

.PHONY: test

test:
	python3 run.py
