# Scan flush of the routed netlists

SCAN_BUILD ?= $(PROJECT_ROOT)/build/scanflush
SCAN_TILE_NETLIST ?= $(BUILD_DIR)/pce_tile/results/ihp-sg13g2/pce_tile/base/6_final.v
SCAN_TOP_NETLIST ?= $(BUILD_DIR)/pce_top/results/ihp-sg13g2/pce_top/base/6_final.v
SCAN_CUT_CASES ?= $(PROJECT_ROOT)/tests/cases/scan_cut_tile.toml $(PROJECT_ROOT)/tests/cases/scan_cut_top.toml
SCAN_SEED ?= 1
SCAN_TIMEOUT ?= 1800

.PHONY: scan-flush

# flush every chain of both levels, then the cut cases, which must fail
scan-flush:
	SIM_NETLIST_CMD="$(SIM_NETLIST_CMD)" python3 $(PROJECT_ROOT)/tests/scan/scan_flush.py \
	  --build $(SCAN_BUILD) --tile $(SCAN_TILE_NETLIST) --top $(SCAN_TOP_NETLIST) \
	  $(addprefix --case ,$(SCAN_CUT_CASES)) --seed $(SCAN_SEED) --timeout $(SCAN_TIMEOUT)
