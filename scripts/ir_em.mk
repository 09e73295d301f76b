# Static IR drop and electromigration of both levels

include $(PROJECT_ROOT)/scripts/top_variant.mk

IR_EM_BUILD ?= $(BUILD_DIR)
IR_EM_OUT ?= $(CHECKS_DIR)/irem$(TOP_SUFFIX)
IR_EM_TILE_DB ?= $(IR_EM_BUILD)/pce_tile/results/ihp-sg13g2/pce_tile/base/6_final
IR_EM_TOP_DB ?= $(IR_EM_BUILD)/pce_top/results/ihp-sg13g2/pce_top/$(TOP_VARIANT)/6_final
IR_EM_TILE_VIEWS ?= $(IR_EM_BUILD)/pce_tile/views
IR_EM_PENDING ?= $(PROJECT_ROOT)/signoff/pending
IR_EM_SUPPLY = 1.2

# Every net switches as in the testbench's sustained workload run on the final
# netlists of both levels, as sign-off's power check runs it. The tile takes
# u_tile0's nets. IR_EM_ACTIVITY=0.2 (or another number) gives every net that
# many transitions a cycle instead.
IR_EM_ACTIVITY ?= workload
IR_EM_WORKLOAD = $(IR_EM_OUT)/activity
IR_EM_TILE_INSTANCE = u_tile0

TYP_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SRAM_TYP_LIB = $(PLATFORM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
IR_EM_LIBS_pce_tile = $(TYP_LIB)
IR_EM_LIBS_pce_top = $(TYP_LIB) $(SRAM_TYP_LIB) $(IR_EM_TILE_VIEWS)/pce_tile_typ.lib
IR_EM_SOURCE_pce_tile = Metal5
IR_EM_SOURCE_pce_top = TopMetal2

# one level's run: level, database without suffix, output folder, extra settings
ir_em_run = LEVEL=$(1) ODB_FILE=$(2).odb SPEF_FILE=$(2).spef SDC_FILE=$(PROJECT_ROOT)/constraints/$(1).sdc \
	LIBS="$(IR_EM_LIBS_$(1))" PLATFORM_DIR=$(PLATFORM_DIR) OUT_DIR=$(3) SOURCE_LAYER=$(IR_EM_SOURCE_$(1)) \
	SUPPLY_VOLTAGE=$(IR_EM_SUPPLY) ACTIVITY=$(IR_EM_ACTIVITY) ACTIVITY_FILE=$(IR_EM_WORKLOAD)/activity_$(1).csv $(4) \
	$(PNR_CMD) $(PROJECT_ROOT)/scripts/ir_em.tcl > $(3)/ir_em.log 2>&1

define ir_em_level
	@echo "ir-em: $(1) from $(2).odb"
	@rm -rf $(3) && mkdir -p $(3)
	@start=$$(date +%s); \
	if ! $(call ir_em_run,$(1),$(2),$(3),$(4)); then \
	  tail -20 $(3)/ir_em.log; echo "ir-em: $(1) run failed"; exit 1; fi; \
	echo "ir-em: $(1) took $$(( $$(date +%s) - start )) s"
endef

ir_em_check = python3 $(PROJECT_ROOT)/scripts/ir_em.py --tile $(1) --top $(2) --tech-lef $(3) \
	--tile-limits $(PROJECT_ROOT)/signoff/pce_tile.limits.toml --top-limits $(PROJECT_ROOT)/signoff/pce_top$(TOP_SUFFIX).limits.toml \
	--pending $(4) --supply $(IR_EM_SUPPLY)

.PHONY: ir-em ir-em-cases ir-em-activity

# Run the workload on both final netlists with a dump of the top's nets and
# one tile's, through a wrapper that starts the dump, then count each net's
# transitions and time high. The dump is removed once it is read. The bench
# and the package come from the top variant's design description.
IR_EM_BENCH = $(addprefix $(PROJECT_ROOT)/,$(TOP_BENCH_FILES))
IR_EM_PACKAGE = $(addprefix $(PROJECT_ROOT)/,$(filter %/pce_pkg.sv,$(TOP_RTL_FILES)))
IR_EM_STDCELL_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
IR_EM_SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
ir-em-activity:
	@test -n "$(IR_EM_PACKAGE)" -a -n "$(IR_EM_BENCH)" || { echo "ir-em-activity: no package or bench in $(TOP_DESIGN)"; exit 1; }
	@rm -rf $(IR_EM_WORKLOAD) && mkdir -p $(IR_EM_WORKLOAD)
	@printf '%s\n' 'module ir_em_workload;' '  pce_top_tb bench ();' '  initial begin' \
	  '    $$dumpfile("$(IR_EM_WORKLOAD)/workload.vcd");' '    $$dumpvars(1, bench.dut);' \
	  '    $$dumpvars(1, bench.dut.$(IR_EM_TILE_INSTANCE));' '  end' 'endmodule' > $(IR_EM_WORKLOAD)/ir_em_workload.sv
	@printf '%s\n' -DFUNCTIONAL '--timescale 1ns/1ps' $(IR_EM_PACKAGE) \
	  $(IR_EM_STDCELL_MODELS)/sg13g2_udp.v $(IR_EM_STDCELL_MODELS)/sg13g2_stdcell.v \
	  $(IR_EM_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(IR_EM_SRAM_MODELS)/$(SRAM).v \
	  $(IR_EM_TILE_DB).v $(IR_EM_TOP_DB).v $(IR_EM_BENCH) $(IR_EM_WORKLOAD)/ir_em_workload.sv > $(IR_EM_WORKLOAD)/files.f
	@echo "ir-em-activity: workload run on $(IR_EM_TOP_DB).v and $(IR_EM_TILE_DB).v, bench $(IR_EM_BENCH)"
	@start=$$(date +%s); \
	$(SIM_NETLIST_CMD) -f $(IR_EM_WORKLOAD)/files.f --top ir_em_workload --seed 1 +test=workload +seed=1 +period_ns=6.666 \
	  > $(IR_EM_WORKLOAD)/workload.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] || [ "$$(tail -1 $(IR_EM_WORKLOAD)/workload.log)" != "BENCH PASS" ]; then \
	  tail -20 $(IR_EM_WORKLOAD)/workload.log; echo "ir-em-activity: workload run failed (exit $$status)"; exit 1; fi; \
	echo "ir-em-activity: $$(grep 'clk cycles' $(IR_EM_WORKLOAD)/workload.log), $$(( $$(date +%s) - start )) s"
	@python3 $(PROJECT_ROOT)/scripts/ir_em.py activity --vcd $(IR_EM_WORKLOAD)/workload.vcd \
	  --scope ir_em_workload.bench.dut --tile $(IR_EM_TILE_INSTANCE) --period 6.666 --out $(IR_EM_WORKLOAD)
	@rm -f $(IR_EM_WORKLOAD)/workload.vcd

ir-em: $(if $(filter workload,$(IR_EM_ACTIVITY)),ir-em-activity)
	$(call ir_em_level,pce_tile,$(IR_EM_TILE_DB),$(IR_EM_OUT)/pce_tile)
	$(call ir_em_level,pce_top,$(IR_EM_TOP_DB),$(IR_EM_OUT)/pce_top,BLOCK_MASTER=pce_tile BLOCK_POWER=$(IR_EM_OUT)/pce_tile/power.json)
	@$(call ir_em_check,$(IR_EM_OUT)/pce_tile,$(IR_EM_OUT)/pce_top,$(TECH_LEF),$(IR_EM_PENDING)) > $(IR_EM_OUT)/ir_em.rpt; \
	status=$$?; cat $(IR_EM_OUT)/ir_em.rpt; exit $$status

# Each bad input must fail the check on a limit, with no read error and no
# miss listed: grid limits cut to a tenth, and tiles that draw 60 times their
# power at the top. An activity file whose names the netlist does not hold
# must stop the tile's run. Run ir-em first, whose outputs the cases reuse.
IR_EM_CASES = $(PROJECT_ROOT)/tests/cases
ir-em-cases:
	@rm -rf $(IR_EM_OUT)/case_stale_activity && mkdir -p $(IR_EM_OUT)/case_stale_activity
	@if $(call ir_em_run,pce_tile,$(IR_EM_TILE_DB),$(IR_EM_OUT)/case_stale_activity,\
	  ACTIVITY=workload ACTIVITY_FILE=$(IR_EM_CASES)/ir_em_stale_activity.csv); then \
	  echo "ir-em-cases: stale_activity ran to the end, but must stop"; exit 1; fi; \
	grep "not in the netlist" $(IR_EM_OUT)/case_stale_activity/ir_em.log | head -2 | sed 's/^/    /'; \
	if ! grep -q "are not in the netlist" $(IR_EM_OUT)/case_stale_activity/ir_em.log; then \
	  echo "ir-em-cases: stale_activity did not stop on its names"; exit 1; fi; \
	echo "ir-em-cases: stale_activity stops on its names as it must"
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
