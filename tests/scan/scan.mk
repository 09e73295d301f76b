# Scan flush of the routed netlists

include $(PROJECT_ROOT)/scripts/top_variant.mk

SCAN_BUILD ?= $(CHECKS_DIR)/scanflush$(TOP_SUFFIX)
SCAN_TILE_NETLIST ?= $(BUILD_DIR)/pce_tile/results/ihp-sg13g2/pce_tile/base/6_final.v
SCAN_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
SCAN_CUT_CASES ?= $(addprefix $(PROJECT_ROOT)/tests/cases/,scan_cut_tile.toml scan_cut_top.toml scan_plain_top.toml)
SCAN_SEED ?= 1
SCAN_TIMEOUT ?= 1800

.PHONY: scan-flush

# Flush every chain of both levels, then the bad cases, which must fail. The
# chain lengths are traced from the netlists on every run.
scan-flush:
	SIM_NETLIST_CMD="$(SIM_NETLIST_CMD)" python3 $(PROJECT_ROOT)/tests/scan/scan_flush.py \
	  --build $(SCAN_BUILD) --tile $(SCAN_TILE_NETLIST) --top $(SCAN_TOP_NETLIST) \
	  $(addprefix --case ,$(SCAN_CUT_CASES)) --seed $(SCAN_SEED) --timeout $(SCAN_TIMEOUT)
