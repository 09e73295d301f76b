# Lehigh-PCE build

PROJECT_ROOT := $(abspath .)
BUILD_DIR ?= $(PROJECT_ROOT)/build/flow
NUM_CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2

include tools/tools.mk
include verify.mk
include tests/xreset/xreset.mk
include scripts/flat_timing.mk
include scripts/register_file.mk
include tests/scan/scan.mk
include scripts/ir_em.mk
include scripts/handoff.mk
include eco/eco.mk
include scripts/antenna_strict.mk
include scripts/drc_extra.mk

export PROJECT_ROOT BUILD_DIR NUM_CORES

# RTL file lists, taken from the design files
design_files = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/$(1).json'))['files']))")
TILE_RTL ?= $(call design_files,pce_tile)
TOP_RTL ?= $(call design_files,pce_top)

# kit views
TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
SC_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SLOW_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM = RM_IHPSG13_1P_256x64_c2_bm_bist
SRAM_LEF = $(PLATFORM_DIR)/lef/$(SRAM).lef
SRAM_SLOW_LIB = $(PLATFORM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
SYNTH_DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_IOPad*

# tile views for the top
TILE_VIEWS = $(BUILD_DIR)/pce_tile/views

# one flow call for a level and its stage targets
orfs = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(1)/config.mk \
	WORK_HOME=$(BUILD_DIR)/$(1) FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) \
	-o $(BUILD_DIR)/$(1)/results/ihp-sg13g2/$(1)/base/1_2_yosys.v \
	-o $(BUILD_DIR)/$(1)/results/ihp-sg13g2/$(1)/base/1_2_yosys.sdc
results = $(BUILD_DIR)/$(1)/results/ihp-sg13g2/$(1)/base

.PHONY: synth-tile floorplan-tile place-tile cts-tile grt-tile route-tile finish-tile views-tile
.PHONY: synth-top floorplan-top place-top cts-top grt-top route-top finish-top eco-top
.PHONY: early early-tile early-top check-floorplan images

# synthesis of a level, then its netlist into the flow's results
define synth_level
	mkdir -p $(BUILD_DIR)/$(1)/synth $(call results,$(1)) $(BUILD_DIR)/$(1)/logs/ihp-sg13g2/$(1)/base
	SYNTH_TOP=$(1) SYNTH_OUT=$(BUILD_DIR)/$(1)/synth SYNTH_FILES="$(2)" SYNTH_SDC=$(PROJECT_ROOT)/constraints/$(1).sdc \
	SYNTH_BLACKBOXES="$(3)" SYNTH_MACRO_LEFS="$(4)" SYNTH_MACRO_LIBS="$(5)" SYNTH_RESETS="$(6)" \
	SYNTH_STDCELL_LIB=$(SLOW_LIB) SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_THREADS=$(NUM_CORES) \
	TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) \
	$(SYNTH_CMD) 2>&1 | tee $(BUILD_DIR)/$(1)/synth/synth.log
	cp -p $(BUILD_DIR)/$(1)/synth/$(1).v $(call results,$(1))/1_2_yosys.v
	cp -p $(PROJECT_ROOT)/constraints/$(1).sdc $(call results,$(1))/1_2_yosys.sdc
	rm -f $(call results,$(1))/1_synth.odb $(call results,$(1))/1_synth.sdc
	$(call orfs,$(1)) synth
endef

synth-tile:
	$(call synth_level,pce_tile,$(TILE_RTL),,,,rst_n)

synth-top:
	$(call synth_level,pce_top,$(TOP_RTL),pce_tile,$(SRAM_LEF) $(TILE_VIEWS)/pce_tile.lef,$(SRAM_SLOW_LIB) $(TILE_VIEWS)/pce_tile_slow.lib,rst_n aresetn)

# layout stages, each database also written as DEF
stage_db_floorplan = 2_floorplan
stage_db_place = 3_place
stage_db_cts = 4_cts
stage_db_grt = 5_1_grt
stage_db_route = 5_route
stage_db_finish = 6_final
stage_files_floorplan = 2_*
stage_files_place = 3_*
stage_files_cts = 4_*
stage_files_grt = 5_1_* route.guide
stage_files_route = 5_2_* 5_3_* 5_route.*
stage_files_finish = 6_*

# Extract the final layout with OpenROAD's extractor, which sign-off uses, in
# place of the router's own, whose wire resistance came out at half.
define extract_final
	EXTRACT_LEFS="$(CHECK_LEFS_$(1))" EXTRACT_DEF=$(call results,$(1))/6_final.def \
	EXTRACT_SPEF=$(call results,$(1))/6_final.spef EXTRACT_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	$(OPENROAD) -no_init -no_splash -threads $(NUM_CORES) -exit flow/scripts/extract.tcl
endef

# A stage is run anew each time: its own results go first, because the flow
# would keep them while its inputs are older, and it does not track hooks.
define layout_stage
	cd $(call results,$(1)) 2>/dev/null && rm -f $(stage_files_$(2)) || true
	$(call orfs,$(1)) $(2)
	ODB_FILE=$(call results,$(1))/$(stage_db_$(2)).odb DEF_FILE=$(call results,$(1))/$(stage_db_$(2)).def \
	$(PNR_CMD) flow/scripts/write_def.tcl
	$(if $(filter finish,$(2)),$(call extract_final,$(1)))
endef

floorplan-tile place-tile cts-tile grt-tile route-tile finish-tile: %-tile:
	$(call layout_stage,pce_tile,$*)

floorplan-top place-top cts-top grt-top route-top finish-top: %-top:
	$(call layout_stage,pce_top,$*)

# Post-route repair of the top: the routed database is repaired and routed
# again into 6_1_fill.odb, and the final report and GDS follow from it.
eco-top:
	rm -f $(call results,pce_top)/6_1_fill.odb
	$(call orfs,pce_top) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/eco_repair.tcl RUN_LOG_NAME_STEM=5_4_eco
	test -f $(call results,pce_top)/6_1_fill.odb
	$(call orfs,pce_top) do-6_final.sdc do-6_report do-gds
	ODB_FILE=$(call results,pce_top)/6_final.odb DEF_FILE=$(call results,pce_top)/6_final.def \
	$(PNR_CMD) flow/scripts/write_def.tcl
	$(call extract_final,pce_top)

# tile abstract: LEF and one Liberty a corner, each in its own session
ABSTRACT_SOURCE ?= 6_final
views-tile:
	mkdir -p $(TILE_VIEWS)
	for corner in slow typ fast; do \
	  RESULTS=$(call results,pce_tile) ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) VIEWS=$(TILE_VIEWS) CORNER=$$corner RC_CORNER=$$corner PLATFORM_DIR=$(PLATFORM_DIR) \
	  LEVEL_SDC=$(PROJECT_ROOT)/constraints/pce_tile.sdc \
	  $(PNR_CMD) flow/scripts/write_views.tcl || exit 1; \
	done

# constraint and tap checks on the placed layouts
early: early-tile early-top

early-tile:
	signoff run signoff/pce_tile.toml -D build=$(BUILD_DIR) --early $(call results,pce_tile)/3_place.def --out $(BUILD_DIR)/early_tile

early-top:
	signoff run signoff/pce_top.toml -D build=$(BUILD_DIR) --early $(call results,pce_top)/3_place.def --out $(BUILD_DIR)/early_top

# floorplan and scan targets on the placed layouts
CHECK_LEFS_pce_tile = $(TECH_LEF) $(SC_LEF)
CHECK_LEFS_pce_top = $(TECH_LEF) $(SC_LEF) $(SRAM_LEF) $(TILE_VIEWS)/pce_tile.lef
check_level = LEVEL=$(1) DEF=$(2) CONFIG=flow/$(1)/config.mk LEFS="$(CHECK_LEFS_$(1))" $(PNR_CMD) scripts/check_floorplan.tcl

check-floorplan:
	$(call check_level,pce_tile,$(call results,pce_tile)/3_place.def)
	$(call check_level,pce_top,$(if $(filter base,$(TOP_VARIANT)),$(call results,pce_top)/3_place.def,$(TOP_RESULTS)/6_final.def))

# pictures of the placed layouts
OPENROAD ?= openroad
export EXTRACTOR = $(OPENROAD)
layout_image = QT_QPA_PLATFORM=offscreen DEF=$(call results,$(1))/$(3).def LEFS="$(CHECK_LEFS_$(1))" \
	IMAGE=doc/images/$(1)_$(4).png IMAGE_WIDTH=$(2) $(OPENROAD) -no_init -no_splash -exit scripts/layout_image.tcl

KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
images:
	DEF=$(call results,pce_top)/3_place.def LEFS="$(CHECK_LEFS_pce_top)" IMAGE=doc/images/pce_top_floorplan.png \
	  IMAGE_WIDTH=1600 $(KLAYOUT_PYTHON) scripts/floorplan_image.py
	$(call layout_image,pce_tile,360,3_place,placed)
	$(call layout_image,pce_top,1000,3_place,placed)
	$(call layout_image,pce_tile,360,6_final,routed)
	$(call layout_image,pce_top,1000,6_final,routed)

# CI flow: both levels from synthesis through detailed routing, then the
# checks on their reports and the equivalence of the last netlist
CI_BUILD ?= $(PROJECT_ROOT)/build/ci
CI_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(CI_BUILD)
CI_STAGES_tile = synth floorplan place cts grt route finish
CI_STAGES_top = synth floorplan place cts grt route eco
SLOW_LIBS_pce_tile = $(SLOW_LIB)
FAST_LIBS_pce_tile = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SLOW_LIBS_pce_top = $(SLOW_LIB) $(SRAM_SLOW_LIB) $(CI_BUILD)/pce_tile/views/pce_tile_slow.lib
FAST_LIBS_pce_top = $(FAST_LIBS_pce_tile) $(PLATFORM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib $(CI_BUILD)/pce_tile/views/pce_tile_fast.lib
EQ_BLACKBOXES_pce_tile =
EQ_BLACKBOXES_pce_top = pce_tile $(SRAM)
EQ_LIBS_pce_tile = $(SLOW_LIB)
EQ_LIBS_pce_top = $(SLOW_LIB) $(SRAM_SLOW_LIB)
EQ_CLOCKS_pce_tile = clk
EQ_CLOCKS_pce_top = clk aclk
EQ_FILES_pce_tile = $(TILE_RTL)
EQ_FILES_pce_top = $(TOP_RTL)

# run a level's stages in order, stop at the first that fails, and report
# the last database reached
define ci_level
	@mkdir -p $(CI_BUILD)/ci
	@last=""; for stage in $(CI_STAGES_$(2)); do \
	  echo "flow-ci: $(1) $$stage"; \
	  if ! $(CI_MAKE) $$stage-$(2) > $(CI_BUILD)/ci/$(1)_$$stage.log 2>&1; then \
	    echo "flow-ci: $(1) stopped at $$stage"; echo "$$stage" > $(CI_BUILD)/ci/$(1)_failed; break; fi; \
	  last=$$stage; \
	done; echo "$$last" > $(CI_BUILD)/ci/$(1)_last
endef

ci_db = $$(case $$(cat $(CI_BUILD)/ci/$(1)_last) in synth) echo 1_synth;; floorplan) echo 2_floorplan;; place) echo 3_place;; \
	cts) echo 4_cts;; grt) echo 5_1_grt;; route) echo 5_route;; finish|eco) echo 6_final;; esac)
ci_stage = $$(case $$(cat $(CI_BUILD)/ci/$(1)_last) in route|finish|eco) echo route;; grt) echo grt;; cts) echo cts;; *) echo place;; esac)

define ci_report
	ODB_FILE=$(call results_ci,$(1))/$(call ci_db,$(1)).odb SDC_FILE=$(PROJECT_ROOT)/constraints/$(1).sdc \
	STAGE=$(call ci_stage,$(1)) SLOW_LIBS="$(SLOW_LIBS_$(1))" FAST_LIBS="$(FAST_LIBS_$(1))" PLATFORM_DIR=$(PLATFORM_DIR) \
	CHECK_NETLIST=$(CI_BUILD)/ci/$(1)_final.v CHECK_SPEF=$(CI_BUILD)/ci/$(1)_final.spef \
	CHECK_LEFS="$(subst $(BUILD_DIR),$(CI_BUILD),$(CHECK_LEFS_$(1)))" \
	$(PNR_CMD) flow/scripts/report_stage.tcl > $(CI_BUILD)/ci/$(1)_report.log 2>&1 || true
endef
results_ci = $(CI_BUILD)/$(1)/results/ihp-sg13g2/$(1)/base

define ci_equivalence
	EQ_STAGES=$(CI_BUILD)/$(1)/synth/stages EQ_BLACKBOXES="$(EQ_BLACKBOXES_$(1))" EQ_LIBS="$(EQ_LIBS_$(1))" \
	EQ_FILES="$(EQ_FILES_$(1))" EQ_CLOCKS="$(EQ_CLOCKS_$(1))" EQ_THREADS=$(NUM_CORES) \
	$(EQ_CMD) $(1) $(CI_BUILD)/ci/$(1)_final.v $(CI_BUILD)/equivalence_$(1) > $(CI_BUILD)/ci/$(1)_equivalence.log 2>&1; \
	echo $$? > $(CI_BUILD)/ci/$(1)_equivalence.status; cat $(CI_BUILD)/ci/$(1)_equivalence.log
endef

.PHONY: flow-ci
flow-ci:
	rm -rf $(CI_BUILD)
	$(call ci_level,pce_tile,tile)
	$(CI_MAKE) views-tile ABSTRACT_SOURCE=$(call ci_db,pce_tile) > $(CI_BUILD)/ci/pce_tile_views.log 2>&1 || true
	$(call ci_level,pce_top,top)
	$(call ci_report,pce_tile)
	$(call ci_report,pce_top)
	-$(call ci_equivalence,pce_tile)
	-$(call ci_equivalence,pce_top)
	python3 scripts/check_flow.py $(CI_BUILD)/ci signoff/pending pce_tile pce_top

# ECO 1 in CI: the ECO stage on the CI flow's top (the top's final
# database), then the same report, layout checks and equivalence as the
# levels above, the equivalence against the patched RTL. Its copy of the
# patched sources lies in the CI build folder.
CI_ECO1_DIR = $(CI_BUILD)/eco1
CI_ECO1_RESULTS = $(CI_BUILD)/pce_top/results/ihp-sg13g2/pce_top/eco1
.PHONY: ci-eco1
ci-eco1:
	rm -f $(CI_BUILD)/ci/pce_top_eco1_*
	test "$$(cat $(CI_BUILD)/ci/pce_top_last 2>/dev/null)" = eco || { echo "ci-eco1: the CI flow's top has no final database"; exit 1; }
	@if $(CI_MAKE) eco1 ECO1_DIR=$(CI_ECO1_DIR) > $(CI_BUILD)/ci/pce_top_eco1_eco.log 2>&1; then echo eco > $(CI_BUILD)/ci/pce_top_eco1_last; \
	else echo "flow-ci: pce_top_eco1 stopped in the ECO stage"; echo eco > $(CI_BUILD)/ci/pce_top_eco1_failed; echo none > $(CI_BUILD)/ci/pce_top_eco1_last; fi
	ODB_FILE=$(CI_ECO1_RESULTS)/6_final.odb SDC_FILE=$(PROJECT_ROOT)/constraints/pce_top.sdc \
	STAGE=route SLOW_LIBS="$(SLOW_LIBS_pce_top)" FAST_LIBS="$(FAST_LIBS_pce_top)" PLATFORM_DIR=$(PLATFORM_DIR) \
	CHECK_NETLIST=$(CI_BUILD)/ci/pce_top_eco1_final.v CHECK_SPEF=$(CI_BUILD)/ci/pce_top_eco1_final.spef \
	CHECK_LEFS="$(subst $(BUILD_DIR),$(CI_BUILD),$(CHECK_LEFS_pce_top))" \
	$(PNR_CMD) flow/scripts/report_stage.tcl > $(CI_BUILD)/ci/pce_top_eco1_report.log 2>&1 || true
	-EQ_STAGES=$(CI_BUILD)/pce_top_eco1/synth/stages EQ_BLACKBOXES="$(EQ_BLACKBOXES_pce_top)" EQ_LIBS="$(EQ_LIBS_pce_top)" \
	EQ_FILES="$(subst rtl/,$(CI_ECO1_DIR)/rtl/,$(TOP_RTL))" EQ_CLOCKS="$(EQ_CLOCKS_pce_top)" EQ_THREADS=$(NUM_CORES) \
	$(EQ_CMD) pce_top $(CI_BUILD)/ci/pce_top_eco1_final.v $(CI_BUILD)/equivalence_pce_top_eco1 > $(CI_BUILD)/ci/pce_top_eco1_equivalence.log 2>&1; \
	echo $$? > $(CI_BUILD)/ci/pce_top_eco1_equivalence.status; cat $(CI_BUILD)/ci/pce_top_eco1_equivalence.log
	python3 scripts/check_flow.py $(CI_BUILD)/ci signoff/pending pce_top_eco1

# Every level from synthesis to GDS in an empty build folder, then ECO 1 on
# the top, then the sign-off command on each level and on the ECO,
# and the project's own checks on both top databases (handoff builds both). The tile goes
# first, because the top's LVS takes the tile's own sign-off in its folder as
# the proof that the tile is clean. Each verdict is printed, and the target
# fails at the end if any failed.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_OUT = $(PROJECT_ROOT)/build/signoff
SIGNOFF_FLAGS ?=
SIGNOFF_CHECKS = check-floorplan scan-flush flat-timing register-file-report ir-em xreset bench-design handoff timing-residual antenna-strict
.PHONY: signoff signoff-build signoff-checks
signoff: signoff-build
	$(MAKE) --no-print-directory signoff-checks

signoff-build:
	rm -rf $(BUILD_DIR)/pce_tile $(BUILD_DIR)/pce_top
	for stage in synth floorplan place cts grt route finish; do $(MAKE) --no-print-directory $$stage-tile || exit 1; done
	$(MAKE) --no-print-directory views-tile
	for stage in synth floorplan place cts grt route eco; do $(MAKE) --no-print-directory $$stage-top || exit 1; done
	$(MAKE) --no-print-directory eco1

signoff-checks:
	@mkdir -p $(SIGNOFF_OUT); failed=""; \
	for level in pce_tile pce_top pce_top_eco1; do \
	  signoff run signoff/$$level.toml -D build=$(BUILD_DIR) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$$level \
	    > $(SIGNOFF_OUT)/$$level.log 2>&1 || failed="$$failed $$level"; \
	  echo "signoff: $$level"; grep -E "^(PASS|FAIL|ERROR|OPEN|N/A) |^figures|^SIGNOFF" $(SIGNOFF_OUT)/$$level.log; \
	done; \
	for variant in base eco1; do \
	  run_top=$(SIGNOFF_OUT)/pce_top; [ $$variant = base ] || run_top=$(SIGNOFF_OUT)/pce_top_$$variant; \
	  for check in $(SIGNOFF_CHECKS); do \
	    [ $$variant = eco1 -a $$check = handoff ] && continue; \
	    $(MAKE) --no-print-directory $$check TOP_VARIANT=$$variant SIGNOFF_RUN_TILE=$(SIGNOFF_OUT)/pce_tile SIGNOFF_RUN_TOP=$$run_top \
	      || failed="$$failed $$check/$$variant"; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; echo "signoff: every check passed"
