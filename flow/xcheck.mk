# Four-state check of the control outputs after reset, in Icarus Verilog
PYTHON ?= python3
BUILD ?= build

.PHONY: xcheck
xcheck:
	$(PYTHON) scripts/xcheck.py --work $(BUILD)/xcheck
