# Flat timing

include $(PROJECT_ROOT)/scripts/top_variant.mk

FLAT_DIR ?= $(CHECKS_DIR)/flat$(TOP_SUFFIX)
flat_timing = PNR_CMD="$(PNR_CMD)" BUILD_DIR=$(BUILD_DIR) PLATFORM_DIR=$(PLATFORM_DIR) TILE_VIEWS=$(TILE_VIEWS) \
	TOP_RESULTS=$(TOP_RESULTS) PENDING=$(PROJECT_ROOT)/signoff/pending python3 scripts/flat_timing.py

.PHONY: flat-timing
flat-timing:
	FLAT_OUT=$(FLAT_DIR) $(flat_timing)

# Each case is a bad input. A case passes only where the check fails with
# the message expected of it, because the top's open setup miss fails every
# run on its own.
FLAT_CASES = $(PROJECT_ROOT)/tests/cases
flat_case = echo "flat-timing-cases: $(1)"; \
	FLAT_OUT=$(FLAT_DIR)/$(1) FLAT_MODES=func FLAT_CORNERS=slow $(2) $(flat_timing) > $(FLAT_DIR)/$(1).log 2>&1; \
	status=$$?; grep "FAIL" $(FLAT_DIR)/$(1).log; \
	if [ $$status -eq 0 ] || ! grep -q "$(3)" $(FLAT_DIR)/$(1).log; then \
	  echo "flat-timing-cases: $(1) did not fail with: $(3)"; exit 1; fi

.PHONY: flat-timing-cases
flat-timing-cases:
	@mkdir -p $(FLAT_DIR)
	@$(call flat_case,case_one_net_tile,TILE_SPEF_u_tile2=$(FLAT_CASES)/flat_one_net_tile.spef,drivers in u_tile2 have no parasitics)
	@$(call flat_case,case_tight_hold,FLAT_EXTRA_SDC=$(FLAT_CASES)/flat_tight_hold.sdc,flat_timing.func.slow.hold .* not pending)
	@echo "flat-timing-cases: both bad inputs failed as expected"

# Flow timing against a sign-off run's parasitics, for the run records. The
# tile is the same in every top variant, so a variant other than base runs
# the top alone against the sign-off run of its own configuration.
RESIDUAL_DIR ?= $(CHECKS_DIR)/residual$(TOP_SUFFIX)
timing_residual = PNR_CMD="$(PNR_CMD)" PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(BUILD_DIR) RESIDUAL_OUT=$(RESIDUAL_DIR) \
	python3 scripts/timing_residual.py

.PHONY: timing-residual
timing-residual:
ifeq ($(TOP_VARIANT),base)
	@test -n "$(SIGNOFF_RUN_TILE)" -a -n "$(SIGNOFF_RUN_TOP)" || { echo "timing-residual: give SIGNOFF_RUN_TILE and SIGNOFF_RUN_TOP"; exit 1; }
	$(timing_residual) pce_tile $(SIGNOFF_RUN_TILE)
else
	@test -n "$(SIGNOFF_RUN_TOP)" || { echo "timing-residual: give SIGNOFF_RUN_TOP, the sign-off run of the $(TOP_VARIANT) top"; exit 1; }
endif
	TOP_RESULTS=$(TOP_RESULTS) $(timing_residual) pce_top $(SIGNOFF_RUN_TOP)
