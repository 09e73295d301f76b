# Strict antenna check of the top's merged layout (scripts/antenna_strict.py)

include $(PROJECT_ROOT)/scripts/top_variant.mk

ANTENNA_STRICT_GDS ?= $(TOP_RESULTS)/6_final.gds
ANTENNA_STRICT_OUT ?= $(CHECKS_DIR)/antenna_strict$(TOP_SUFFIX)
ANTENNA_STRICT_THREADS ?= 4
ANTENNA_STRICT_CASES_OUT ?= $(CHECKS_DIR)/antenna_strict_cases

.PHONY: antenna-strict antenna-strict-cases

# The whole top, tiles and SRAMs included, read flat: about 23 minutes.
antenna-strict:
	@rm -rf $(ANTENNA_STRICT_OUT)
	python3 $(PROJECT_ROOT)/scripts/antenna_strict.py --gds $(ANTENNA_STRICT_GDS) --top pce_top \
	  --out $(ANTENNA_STRICT_OUT) --threads $(ANTENNA_STRICT_THREADS)

# Planted layouts: two must fail, and one, whose diode joins at Metal2, must pass.
antenna-strict-cases:
	@rm -rf $(ANTENNA_STRICT_CASES_OUT) && mkdir -p $(ANTENNA_STRICT_CASES_OUT)
	klayout -b -r $(PROJECT_ROOT)/tests/cases/antenna_strict_cases.py -rd out_dir=$(ANTENNA_STRICT_CASES_OUT)
	@for case in plate_no_diode:fail diode_on_metal3:fail diode_on_metal2:pass; do \
	  name=$${case%:*}; expect=$${case#*:}; \
	  python3 $(PROJECT_ROOT)/scripts/antenna_strict.py --gds $(ANTENNA_STRICT_CASES_OUT)/$$name.gds --top $$name \
	    --out $(ANTENNA_STRICT_CASES_OUT)/$$name --threads 1 --expect $$expect || exit 1; \
	done; echo "antenna-strict-cases: both bad layouts failed and the protected one passed"
