#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# signoff_sdc.py
# Modes and SDC files of a sign-off configuration
# ------------------------------------------------------------------------------
import sys
import tomllib

with open(sys.argv[1], "rb") as file:
    config = tomllib.load(file)

modes = config.get("mode", [])
if not modes:
    sys.exit(f"{sys.argv[1]}: no [[mode]] section")

for mode in modes:
    print(mode["name"], " ".join(mode["sdc"]))
