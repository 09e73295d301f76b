# Register-file report

include $(PROJECT_ROOT)/scripts/top_variant.mk

RF_REPORT_ROOT ?= $(CHECKS_DIR)/rfreport$(TOP_SUFFIX)
RF_CASES ?= read_multicycle tight_clock
RF_INSTANCES = u_tile0 u_tile1 u_tile2 u_tile3
rf_report = PNR_CMD="$(PNR_CMD)" PLATFORM_DIR=$(PLATFORM_DIR) PROJECT_ROOT=$(PROJECT_ROOT) BUILD_DIR=$(BUILD_DIR) \
	python3 $(PROJECT_ROOT)/scripts/register_file.py

# one tile copy in the variant's final top netlist
rf_tile_results = $(BUILD_DIR)/pce_tile/results/ihp-sg13g2/pce_tile/base
rf_copy = RF_INSTANCE=$(1) DESIGN=pce_top RF_REPORT_DIR=$(RF_REPORT_ROOT)/$(1) \
	NETLISTS="$(rf_tile_results)/6_final.v $(TOP_RESULTS)/6_final.v" \
	LEFS="$(TECH_LEF) $(SC_LEF) $(SRAM_LEF)" SPEF_FILE=$(TOP_RESULTS)/6_final.spef \
	TILE_SPEF_FILE=$(rf_tile_results)/6_final.spef TILE_INSTANCES="$(RF_INSTANCES)" \
	SDC_FILE=$(PROJECT_ROOT)/constraints/pce_top.sdc SLOW_EXTRA_LIBS=$(PLATFORM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib \
	FAST_EXTRA_LIBS=$(PLATFORM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib

.PHONY: register-file-report register-file-test

# Run the timing sessions on two threads, one corner after the other.
register-file-report register-file-test: TOOL_THREADS = 2

# The released run reports the tile alone. A top variant reports the tile
# alone and each copy in its own top as well, because the tile's clock and
# port paths are timed at the top.
register-file-report:
	RF_REPORT_DIR=$(RF_REPORT_ROOT)/pce_tile $(rf_report)
ifneq ($(TOP_VARIANT),base)
	@for instance in $(RF_INSTANCES); do \
	  echo "register-file-report: $$instance in $(TOP_RESULTS)/6_final.v"; \
	  mkdir -p $(RF_REPORT_ROOT)/$$instance; \
	  $(call rf_copy,$$instance) $(rf_report) > $(RF_REPORT_ROOT)/$$instance/output.txt 2>&1; status=$$?; \
	  tail -1 $(RF_REPORT_ROOT)/$$instance/output.txt; \
	  [ $$status = 0 ] || { echo "register-file-report: $$instance failed (exit $$status)"; exit 1; }; \
	done
endif

# Expect each bad input to fail with the lines of its .expect file.
register-file-test:
	@failed=0; for case in $(RF_CASES); do \
	  name=register_file_$$case; dir=$(RF_REPORT_ROOT)/$$name; mkdir -p $$dir; \
	  echo "register-file-test: $$case"; \
	  if RF_REPORT_DIR=$$dir EXTRA_SDC=$(PROJECT_ROOT)/tests/cases/$$name.sdc PENDING_FILE=$(PROJECT_ROOT)/tests/cases/$$name.pending \
	    $(rf_report) > $$dir/output.txt 2>&1; then \
	    echo "register-file-test: $$case passed, but must fail"; failed=$$((failed + 1)); continue; fi; \
	  missing=0; [ -s $(PROJECT_ROOT)/tests/cases/$$name.expect ] || { echo "register-file-test: $$case has no expected lines"; missing=1; }; \
	  while IFS= read -r line; do \
	    grep -qF -- "$$line" $$dir/output.txt || { echo "register-file-test: $$case lacks: $$line"; missing=1; }; \
	  done < $(PROJECT_ROOT)/tests/cases/$$name.expect; \
	  if [ $$missing = 0 ]; then echo "register-file-test: $$case failed as expected"; else failed=$$((failed + 1)); fi; \
	done; \
	echo "register-file-test: $$(( $(words $(RF_CASES)) - failed )) passed, $$failed failed"; [ $$failed = 0 ]
