# Static IR drop and electromigration of both levels

IR_EM_BUILD ?= $(BUILD_DIR)
IR_EM_OUT ?= $(PROJECT_ROOT)/build/irem
IR_EM_TILE_DB ?= $(IR_EM_BUILD)/pce_tile/results/ihp-sg13g2/pce_tile/base/6_final
IR_EM_TOP_DB ?= $(IR_EM_BUILD)/pce_top/results/ihp-sg13g2/pce_top/base/6_final
IR_EM_TILE_VIEWS ?= $(IR_EM_BUILD)/pce_tile/views
IR_EM_PENDING ?= $(PROJECT_ROOT)/signoff/pending
IR_EM_SUPPLY = 1.2

# Every net is given 0.2 transitions a cycle, because the sustained workload
# keeps the rotation and boundary units busy on near-random channel data while
# the control, the SRAMs' address paths and the idle tile parts switch less.
# No workload activity file is read, so the drops are estimates on this figure.
IR_EM_ACTIVITY ?= 0.2

TYP_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SRAM_TYP_LIB = $(PLATFORM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
IR_EM_LIBS_pce_tile = $(TYP_LIB)
IR_EM_LIBS_pce_top = $(TYP_LIB) $(SRAM_TYP_LIB) $(IR_EM_TILE_VIEWS)/pce_tile_typ.lib
IR_EM_SOURCE_pce_tile = Metal5
IR_EM_SOURCE_pce_top = TopMetal2

# one level's run: level, database without suffix, output folder, extra settings
define ir_em_level
	@echo "ir-em: $(1) from $(2).odb"
	@rm -rf $(3) && mkdir -p $(3)
	@start=$$(date +%s); \
	if ! LEVEL=$(1) ODB_FILE=$(2).odb SPEF_FILE=$(2).spef SDC_FILE=$(PROJECT_ROOT)/constraints/$(1).sdc \
	  LIBS="$(IR_EM_LIBS_$(1))" PLATFORM_DIR=$(PLATFORM_DIR) OUT_DIR=$(3) SOURCE_LAYER=$(IR_EM_SOURCE_$(1)) \
	  SUPPLY_VOLTAGE=$(IR_EM_SUPPLY) ACTIVITY=$(IR_EM_ACTIVITY) $(4) \
	  $(PNR_CMD) $(PROJECT_ROOT)/scripts/ir_em.tcl > $(3)/ir_em.log 2>&1; then \
	  tail -20 $(3)/ir_em.log; echo "ir-em: $(1) run failed"; exit 1; fi; \
	echo "ir-em: $(1) took $$(( $$(date +%s) - start )) s"
endef

ir_em_check = python3 $(PROJECT_ROOT)/scripts/ir_em.py --tile $(1) --top $(2) --tech-lef $(3) \
	--tile-limits $(PROJECT_ROOT)/signoff/pce_tile.limits.toml --top-limits $(PROJECT_ROOT)/signoff/pce_top.limits.toml \
	--pending $(4) --supply $(IR_EM_SUPPLY)

.PHONY: ir-em ir-em-cases

ir-em:
	$(call ir_em_level,pce_tile,$(IR_EM_TILE_DB),$(IR_EM_OUT)/pce_tile)
	$(call ir_em_level,pce_top,$(IR_EM_TOP_DB),$(IR_EM_OUT)/pce_top,BLOCK_MASTER=pce_tile BLOCK_POWER=$(IR_EM_OUT)/pce_tile/power.json)
	@$(call ir_em_check,$(IR_EM_OUT)/pce_tile,$(IR_EM_OUT)/pce_top,$(TECH_LEF),$(IR_EM_PENDING)) > $(IR_EM_OUT)/ir_em.rpt; \
	status=$$?; cat $(IR_EM_OUT)/ir_em.rpt; exit $$status

# Each bad input must fail the check on a limit, with no read error and no
# miss listed: grid limits cut to a tenth, and tiles that draw 60 times their
# power at the top. Run ir-em first, whose outputs the cases reuse.
IR_EM_CASES = $(PROJECT_ROOT)/tests/cases
ir-em-cases:
	$(call ir_em_level,pce_top,$(IR_EM_TOP_DB),$(IR_EM_OUT)/case_tile_power,BLOCK_MASTER=pce_tile BLOCK_POWER=$(IR_EM_CASES)/ir_em_tile_power.json)
	@failed=0; \
	for case in tight_limits tile_power; do \
	  if [ $$case = tight_limits ]; then \
	    args="$(IR_EM_OUT)/pce_tile $(IR_EM_OUT)/pce_top $(IR_EM_CASES)/ir_em_tight_limits.lef"; \
	  else \
	    args="$(IR_EM_OUT)/pce_tile $(IR_EM_OUT)/case_tile_power $(TECH_LEF)"; \
	  fi; \
	  set -- $$args; \
	  $(call ir_em_check,$$1,$$2,$$3,/dev/null) > $(IR_EM_OUT)/case_$$case.rpt 2>&1; status=$$?; \
	  grep -E "^(FAIL|ERROR)" $(IR_EM_OUT)/case_$$case.rpt | head -8 | sed 's/^/    /'; \
	  if [ $$status -ne 0 ] && grep -q "^FAIL" $(IR_EM_OUT)/case_$$case.rpt && ! grep -q "^ERROR" $(IR_EM_OUT)/case_$$case.rpt; then \
	    echo "ir-em-cases: $$case fails on its limits as it must (exit $$status)"; \
	  else echo "ir-em-cases: $$case did not fail on a limit alone (exit $$status)"; failed=1; fi; \
	done; exit $$failed
