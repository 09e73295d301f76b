# Flat timing

.PHONY: flat-timing
flat-timing:
	PNR_CMD="$(PNR_CMD)" BUILD_DIR=$(BUILD_DIR) PLATFORM_DIR=$(PLATFORM_DIR) TILE_VIEWS=$(TILE_VIEWS) \
	FLAT_OUT=$(PROJECT_ROOT)/build/flat PENDING=$(PROJECT_ROOT)/signoff/pending \
	python3 scripts/flat_timing.py

# Each case is a bad input. A case passes only where the check fails with
# the message expected of it, because the top's open setup miss fails every
# run on its own.
FLAT_CASES = $(PROJECT_ROOT)/tests/cases
flat_case = echo "flat-timing-cases: $(1)"; \
	PNR_CMD="$(PNR_CMD)" BUILD_DIR=$(BUILD_DIR) PLATFORM_DIR=$(PLATFORM_DIR) TILE_VIEWS=$(TILE_VIEWS) \
	FLAT_OUT=$(PROJECT_ROOT)/build/flat/$(1) PENDING=$(PROJECT_ROOT)/signoff/pending \
	FLAT_MODES=func FLAT_CORNERS=slow $(2) python3 scripts/flat_timing.py > $(PROJECT_ROOT)/build/flat/$(1).log 2>&1; \
	status=$$?; grep "FAIL" $(PROJECT_ROOT)/build/flat/$(1).log; \
	if [ $$status -eq 0 ] || ! grep -q "$(3)" $(PROJECT_ROOT)/build/flat/$(1).log; then \
	  echo "flat-timing-cases: $(1) did not fail with: $(3)"; exit 1; fi

.PHONY: flat-timing-cases
flat-timing-cases:
	@mkdir -p $(PROJECT_ROOT)/build/flat
	@$(call flat_case,case_one_net_tile,TILE_SPEF_u_tile2=$(FLAT_CASES)/flat_one_net_tile.spef,drivers in u_tile2 have no parasitics)
	@$(call flat_case,case_tight_hold,FLAT_EXTRA_SDC=$(FLAT_CASES)/flat_tight_hold.sdc,flat_timing.func.slow.hold .* not pending)
	@echo "flat-timing-cases: both bad inputs failed as expected"

# Flow timing against a sign-off run's parasitics, for the run records
.PHONY: timing-residual
timing-residual:
	@test -n "$(SIGNOFF_RUN_TILE)" -a -n "$(SIGNOFF_RUN_TOP)" || { echo "timing-residual: give SIGNOFF_RUN_TILE and SIGNOFF_RUN_TOP"; exit 1; }
	PNR_CMD="$(PNR_CMD)" PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(BUILD_DIR) python3 scripts/timing_residual.py pce_tile $(SIGNOFF_RUN_TILE)
	PNR_CMD="$(PNR_CMD)" PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(BUILD_DIR) python3 scripts/timing_residual.py pce_top $(SIGNOFF_RUN_TOP)
