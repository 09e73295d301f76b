# Reset check from unknown inputs

include $(PROJECT_ROOT)/scripts/top_variant.mk

XRESET_DIR ?= $(CHECKS_DIR)/xreset$(TOP_SUFFIX)

# Level, expected verdict and case of each run. The check runs on the RTL, so
# a top variant runs the top's runs on the RTL that its design description
# names. The tile is the same in every variant and runs with base alone.
XRESET_TILE_RUNS = tile:pass tile:fail:xreset_bnd_busy
XRESET_TOP_RUNS = top:pass top:fail:xreset_bnd_busy top:fail:xreset_axil_bvalid
XRESET_RUNS = $(if $(filter base,$(TOP_VARIANT)),$(XRESET_TILE_RUNS)) $(XRESET_TOP_RUNS)

.PHONY: xreset

xreset: TOOL_THREADS = 2
xreset:
	@mkdir -p $(XRESET_DIR)
	@failed=0; \
	for run in $(XRESET_RUNS); do \
	  set -- $$(echo $$run | tr : ' '); \
	  design=$(PROJECT_ROOT)/designs/pce_tile.json; [ $$1 = top ] && design=$(TOP_DESIGN); \
	  SIM_CMD="$(SIM_CMD)" XRESET_DIR=$(XRESET_DIR) XRESET_DESIGN=$$design $(PROJECT_ROOT)/tests/xreset/run.sh $$1 $$2 \
	    $${3:+$(PROJECT_ROOT)/tests/cases/$$3.patch} || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -eq 0 ]; then echo "xreset: every run ended as expected"; \
	else echo "xreset: $$failed runs did not end as expected"; exit 1; fi
