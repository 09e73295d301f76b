# Register-file report

RF_REPORT_ROOT ?= $(PROJECT_ROOT)/build/rfreport
RF_CASES ?= read_multicycle tight_clock
rf_report = PNR_CMD="$(PNR_CMD)" PLATFORM_DIR=$(PLATFORM_DIR) PROJECT_ROOT=$(PROJECT_ROOT) BUILD_DIR=$(BUILD_DIR) \
	python3 $(PROJECT_ROOT)/scripts/register_file.py

.PHONY: register-file-report register-file-test

# Run the timing sessions on two threads, one corner after the other.
register-file-report register-file-test: TOOL_THREADS = 2

register-file-report:
	RF_REPORT_DIR=$(RF_REPORT_ROOT)/pce_tile $(rf_report)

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
