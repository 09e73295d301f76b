# Hand-off views

include $(PROJECT_ROOT)/scripts/top_variant.mk

HANDOFF_DIR ?= $(CHECKS_DIR)/handoff$(TOP_SUFFIX)
HANDOFF_WORK ?= $(CHECKS_DIR)/handoff_work$(TOP_SUFFIX)
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func shift
HANDOFF_INSTANCES = u_tile0 u_tile1 u_tile2 u_tile3

# Model against flat timing: half the 0.05 ns hold uncertainty, so that an
# optimistic view can use up at most half of the hold margin at the chip.
HANDOFF_TOLERANCE ?= 0.025

# The reset inputs are bounded by a path delay that ignores clock latency,
# which a Liberty arc can not carry. They are compared as recovery checks
# against the clock that each releases into.
HANDOFF_PLAIN_PORTS = rst_n:clk aresetn:aclk

# libraries of each corner
handoff_stdcell_slow = sg13g2_stdcell_slow_1p08V_125C.lib
handoff_stdcell_typ = sg13g2_stdcell_typ_1p20V_25C.lib
handoff_stdcell_fast = sg13g2_stdcell_fast_1p32V_m40C.lib
handoff_sram_slow = $(SRAM)_slow_1p08V_125C.lib
handoff_sram_typ = $(SRAM)_typ_1p20V_25C.lib
handoff_sram_fast = $(SRAM)_fast_1p32V_m55C.lib
handoff_libs_pce_tile = $(PLATFORM_DIR)/lib/$(handoff_stdcell_$(1))
handoff_libs_pce_top = $(PLATFORM_DIR)/lib/$(handoff_stdcell_$(1)) $(PLATFORM_DIR)/lib/$(handoff_sram_$(1)) \
	$(HANDOFF_DIR)/pce_tile/pce_tile_$(1).lib

# final database and synthesis netlist of a level, the top's from its variant
handoff_results = $(if $(filter pce_top,$(1)),$(TOP_RESULTS),$(call results,$(1)))
handoff_synth = $(if $(filter pce_top,$(1)),$(TOP_SYNTH),$(BUILD_DIR)/$(1)/synth/$(1).v)

# One session of a level's views: level, step name, corner, settings. A
# session that exits on an error line fails too.
define handoff_session
	@echo "handoff: $(1) $(2)"; start=$$(date +%s); \
	LEVEL=$(1) OUT=$(HANDOFF_DIR)/$(1) WORK=$(HANDOFF_WORK)/$(1) DB=$(call handoff_results,$(1))/6_final.odb \
	LEVEL_SDC=$(PROJECT_ROOT)/constraints/$(1).sdc LIBS="$(call handoff_libs_$(1),$(3))" PLATFORM_DIR=$(PLATFORM_DIR) \
	PROJECT_ROOT=$(PROJECT_ROOT) $(4) $(PNR_CMD) $(PROJECT_ROOT)/scripts/handoff_views.tcl > $(HANDOFF_WORK)/$(1)/$(2).log 2>&1 \
	&& ! grep -q '^Error' $(HANDOFF_WORK)/$(1)/$(2).log \
	|| { tail -20 $(HANDOFF_WORK)/$(1)/$(2).log; echo "handoff: $(1) $(2) failed, see $(HANDOFF_WORK)/$(1)/$(2).log"; exit 1; }; \
	echo "handoff: $(1) $(2) done in $$(( $$(date +%s) - start )) s"
endef

# Every view of a level from its final database
define handoff_level
	@test -f $(call handoff_results,$(1))/6_final.odb || { echo "handoff: no $(call handoff_results,$(1))/6_final.odb, run the flow first"; exit 1; }
	@test -f $(call handoff_synth,$(1)) || { echo "handoff: no $(call handoff_synth,$(1)), run its synthesis first"; exit 1; }
	rm -rf $(HANDOFF_DIR)/$(1) $(HANDOFF_WORK)/$(1)
	mkdir -p $(HANDOFF_DIR)/$(1) $(HANDOFF_WORK)/$(1)
	cp $(call handoff_results,$(1))/6_final.gds $(HANDOFF_DIR)/$(1)/$(1).gds
	cp $(call handoff_synth,$(1)) $(HANDOFF_DIR)/$(1)/$(1)_synth.v
	$(call handoff_session,$(1),physical,slow,STEP=physical)
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_session,$(1),corner_$(corner),$(corner),STEP=corner CORNER=$(corner))
	)
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_session,$(1),mode_$(mode),slow,STEP=mode MODE=$(mode))
	)
endef

# register-file reports, the tile alone and each copy in the top
handoff_rf_top = RF_INSTANCE=$(1) DESIGN=pce_top RF_REPORT_DIR=$(HANDOFF_WORK)/register_file/$(1) \
	NETLISTS="$(HANDOFF_DIR)/pce_tile/pce_tile_final.v $(HANDOFF_DIR)/pce_top/pce_top_final.v" \
	LEFS="$(TECH_LEF) $(SC_LEF) $(SRAM_LEF)" SPEF_FILE=$(HANDOFF_WORK)/pce_top/pce_top.spef \
	TILE_SPEF_FILE=$(HANDOFF_WORK)/pce_tile/pce_tile.spef TILE_INSTANCES="$(HANDOFF_INSTANCES)" \
	SDC_FILE=$(PROJECT_ROOT)/constraints/pce_top.sdc SLOW_EXTRA_LIBS=$(PLATFORM_DIR)/lib/$(handoff_sram_slow) \
	FAST_EXTRA_LIBS=$(PLATFORM_DIR)/lib/$(handoff_sram_fast)

.PHONY: handoff handoff-tile handoff-top handoff-register-file handoff-check handoff-check-cases

handoff: handoff-tile handoff-top handoff-register-file
	@$(MAKE) --no-print-directory handoff-check
	@echo "handoff: views in $(HANDOFF_DIR)"
	@cd $(HANDOFF_DIR) && find . -type f | sort | xargs ls -l | awk '{printf "%12d  %s\n", $$5, $$9}'
ifeq ($(TOP_VARIANT),base)
	@echo "handoff: ECO 1 top"
	@$(MAKE) --no-print-directory handoff TOP_VARIANT=eco1
endif

handoff-tile:
	$(call handoff_level,pce_tile)

handoff-top: handoff-tile
	$(call handoff_level,pce_top)

handoff-register-file: TOOL_THREADS = 2
handoff-register-file: handoff-tile handoff-top
	@echo "handoff: register file of pce_tile"
	@RF_REPORT_DIR=$(HANDOFF_WORK)/register_file/pce_tile SPEF_FILE=$(HANDOFF_WORK)/pce_tile/pce_tile.spef \
	$(rf_report) > $(HANDOFF_WORK)/register_file_pce_tile.log 2>&1 || { tail -5 $(HANDOFF_WORK)/register_file_pce_tile.log; exit 1; }
	@cp $(HANDOFF_WORK)/register_file/pce_tile/report.txt $(HANDOFF_DIR)/pce_tile/pce_tile_register_file.txt
	@tail -1 $(HANDOFF_DIR)/pce_tile/pce_tile_register_file.txt
	@for instance in $(HANDOFF_INSTANCES); do \
	  echo "handoff: register file of $$instance"; \
	  $(call handoff_rf_top,$$instance) $(rf_report) > $(HANDOFF_WORK)/register_file_$$instance.log 2>&1 \
	    || { tail -5 $(HANDOFF_WORK)/register_file_$$instance.log; exit 1; }; \
	  cp $(HANDOFF_WORK)/register_file/$$instance/report.txt $(HANDOFF_DIR)/pce_top/pce_top_register_file_$$instance.txt; \
	  tail -1 $(HANDOFF_DIR)/pce_top/pce_top_register_file_$$instance.txt; \
	done

# the check as integration reads the views
handoff_check = PNR_CMD="$(PNR_CMD)" PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_WORK=$(HANDOFF_WORK) \
	HANDOFF_TOLERANCE=$(HANDOFF_TOLERANCE) HANDOFF_PLAIN_PORTS="$(HANDOFF_PLAIN_PORTS)" python3 $(PROJECT_ROOT)/scripts/check_handoff.py

handoff-check:
	HANDOFF_DIR=$(HANDOFF_DIR) CHECK_OUT=$(HANDOFF_WORK)/check $(handoff_check)
	cp $(HANDOFF_WORK)/check/check.txt $(HANDOFF_DIR)/handoff_check.txt

# Each case edits a linked copy of the views with its script and must fail
# with every line of its .expect file. The cases check the top's fast corner.
HANDOFF_CASES = $(basename $(notdir $(wildcard $(PROJECT_ROOT)/tests/cases/handoff/*.sh)))
handoff-check-cases:
	@failed=0; for case in $(HANDOFF_CASES); do \
	  copy=$(HANDOFF_WORK)/cases/$$case; rm -rf $$copy; mkdir -p $$copy; \
	  cp -rs $(HANDOFF_DIR)/pce_tile $(HANDOFF_DIR)/pce_top $$copy/; \
	  echo "handoff-check-cases: $$case"; \
	  (cd $$copy && bash $(PROJECT_ROOT)/tests/cases/handoff/$$case.sh) || { echo "handoff-check-cases: $$case could not edit the copy"; failed=$$((failed + 1)); continue; }; \
	  if HANDOFF_DIR=$$copy CHECK_OUT=$$copy/check HANDOFF_LEVELS=pce_top HANDOFF_CORNERS=fast $(handoff_check) > $$copy/output.txt 2>&1; then \
	    echo "handoff-check-cases: $$case passed, but must fail"; failed=$$((failed + 1)); continue; fi; \
	  missing=0; \
	  while IFS= read -r line; do \
	    grep -qF -- "$$line" $$copy/output.txt || { echo "handoff-check-cases: $$case lacks: $$line"; missing=1; }; \
	  done < $(PROJECT_ROOT)/tests/cases/handoff/$$case.expect; \
	  grep 'FAIL' $$copy/output.txt | head -5; \
	  if [ $$missing = 0 ]; then echo "handoff-check-cases: $$case failed as expected"; else failed=$$((failed + 1)); fi; \
	done; \
	echo "handoff-check-cases: $$(( $(words $(HANDOFF_CASES)) - failed )) of $(words $(HANDOFF_CASES)) cases failed as expected"; \
	[ $(words $(HANDOFF_CASES)) -gt 0 ] && [ $$failed = 0 ]
