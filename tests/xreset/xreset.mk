# Reset check from unknown inputs

XRESET_DIR = $(PROJECT_ROOT)/build/xreset

# level, expected verdict and case of each run
XRESET_RUNS = tile:pass top:pass \
	tile:fail:xreset_bnd_busy top:fail:xreset_bnd_busy top:fail:xreset_axil_bvalid

.PHONY: xreset

xreset: TOOL_THREADS = 2
xreset:
	@mkdir -p $(XRESET_DIR)
	@failed=0; \
	for run in $(XRESET_RUNS); do \
	  set -- $$(echo $$run | tr : ' '); \
	  SIM_CMD="$(SIM_CMD)" XRESET_DIR=$(XRESET_DIR) $(PROJECT_ROOT)/tests/xreset/run.sh $$1 $$2 \
	    $${3:+$(PROJECT_ROOT)/tests/cases/$$3.patch} || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -eq 0 ]; then echo "xreset: every run ended as expected"; \
	else echo "xreset: $$failed runs did not end as expected"; exit 1; fi
