# ECO 1 on the top: revision 2 of the register bank
#
# rtl/ and tb/ hold the current design and bench, register bank revision 1:
# release 1.1's with the output bank drain mend. They are not a release, and
# the top (flow variant base) is built from them. The patches here leave them
# as they are: they are applied to copies under build/eco1, which the ECO's
# design description (designs/pce_top_eco1.json) names.

ECO1_DIR = $(PROJECT_ROOT)/build/eco1
ECO1_PATCHES = eco/rtl.patch eco/tb.patch

.PHONY: eco1-sources eco1-bench

# Copy the RTL and bench of rtl/ and tb/, and apply the patches. A patch
# that does not apply cleanly stops the build.
eco1-sources:
	rm -rf $(ECO1_DIR)/rtl $(ECO1_DIR)/tb
	mkdir -p $(ECO1_DIR)
	cp -r rtl tb $(ECO1_DIR)/
	for p in $(ECO1_PATCHES); do \
	  patch --no-backup-if-mismatch -p0 -d $(ECO1_DIR) -F0 < $$p || { echo "eco1: $$p does not apply"; exit 1; }; \
	done

# Synthesis of the patched RTL, with the top's script, constraints and
# views. Its netlist is the ECO's reference: the cones of the changed
# registers come from it, and sign-off's equivalence compares against it.
ECO1_SYNTH = $(BUILD_DIR)/pce_top_eco1/synth
ECO1_RTL = $(subst rtl/,$(ECO1_DIR)/rtl/,$(TOP_RTL))
.PHONY: eco1-synth
eco1-synth: eco1-sources
	mkdir -p $(ECO1_SYNTH)
	SYNTH_TOP=pce_top SYNTH_OUT=$(ECO1_SYNTH) SYNTH_FILES="$(ECO1_RTL)" SYNTH_SDC=$(PROJECT_ROOT)/constraints/pce_top.sdc \
	SYNTH_BLACKBOXES="pce_tile" SYNTH_MACRO_LEFS="$(SRAM_LEF) $(TILE_VIEWS)/pce_tile.lef" \
	SYNTH_MACRO_LIBS="$(SRAM_SLOW_LIB) $(TILE_VIEWS)/pce_tile_slow.lib" SYNTH_RESETS="rst_n aresetn" \
	SYNTH_STDCELL_LIB=$(SLOW_LIB) SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_THREADS=$(NUM_CORES) \
	TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) \
	$(SYNTH_CMD) > $(ECO1_SYNTH)/synth.log 2>&1 || { tail -20 $(ECO1_SYNTH)/synth.log; exit 1; }
	test -s $(ECO1_SYNTH)/pce_top.v

# ECO stage on the top's final database (flow variant base): the patch's cones and
# registers go in, the dead gates come out, and only the touched nets are
# routed again. The result is the flow variant eco1 of the top.
ECO1_VARIANT = eco1
ECO1_RESULTS = $(BUILD_DIR)/pce_top/results/ihp-sg13g2/pce_top/$(ECO1_VARIANT)
ECO1_BASE = $(call results,pce_top)
eco1_orfs = $(call orfs,pce_top) FLOW_VARIANT=$(ECO1_VARIANT)
.PHONY: eco1-patch eco1-layout eco1

eco1-patch:
	test -f $(ECO1_BASE)/6_final.odb -a -f $(ECO1_BASE)/6_final.v || { echo "eco1: build the top first"; exit 1; }
	test -f $(ECO1_SYNTH)/pce_top.v || { echo "eco1: synthesize the patched RTL first (make eco1-synth)"; exit 1; }
	mkdir -p $(ECO1_RESULTS)
	python3 flow/scripts/eco_cones.py --patched $(ECO1_SYNTH)/pce_top.v --routed $(ECO1_BASE)/6_final.v \
	  --lef $(SC_LEF) $(SRAM_LEF) $(TILE_VIEWS)/pce_tile.lef --liberty $(SLOW_LIB) --prefix $(ECO1_VARIANT) \
	  --tcl $(ECO1_RESULTS)/eco1_patch.tcl --json $(ECO1_RESULTS)/eco1_patch.json

eco1-layout:
	cd $(ECO1_RESULTS) && rm -f 6_0_* 6_1_* 6_final.* 6_report.*
	cp $(ECO1_BASE)/6_final.odb $(ECO1_RESULTS)/6_0_start.odb
	cp $(ECO1_BASE)/6_final.sdc $(ECO1_RESULTS)/6_0_start.sdc
	ECO_PATCH=$(ECO1_RESULTS)/eco1_patch.tcl ECO_ISOLATION_BUFFER=sg13g2_buf_2 ECO_HOLD_MARGIN=40 ECO_REPORT=$(ECO1_RESULTS)/eco1_changes.txt \
	$(eco1_orfs) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/eco_functional.tcl RUN_LOG_NAME_STEM=6_0_eco
	test -f $(ECO1_RESULTS)/6_1_fill.odb
	$(eco1_orfs) do-6_report do-gds
	cp $(ECO1_RESULTS)/6_0_start.sdc $(ECO1_RESULTS)/6_final.sdc
	ODB_FILE=$(ECO1_RESULTS)/6_final.odb DEF_FILE=$(ECO1_RESULTS)/6_final.def $(PNR_CMD) flow/scripts/write_def.tcl
	EXTRACT_LEFS="$(CHECK_LEFS_pce_top)" EXTRACT_DEF=$(ECO1_RESULTS)/6_final.def \
	EXTRACT_SPEF=$(ECO1_RESULTS)/6_final.spef EXTRACT_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	$(OPENROAD) -no_init -no_splash -threads $(NUM_CORES) -exit flow/scripts/extract.tcl

eco1: eco1-synth eco1-patch eco1-layout

# every run of the revision 2 bench on the patched RTL, with the row read
# pointer check bound
eco1-bench: eco1-sources
	BENCH_DIR=$(PROJECT_ROOT)/build/eco1/bench DESIGN=designs/pce_top_eco1.json tests/run_bench.sh verilator design

# picture of the ECO's region: added cells over the top's placement, and
# the removed cells where they stood
ECO1_IMAGE_TITLE ?= ECO 1 on pce_top
.PHONY: eco1-image
eco1-image:
	DEF=$(ECO1_RESULTS)/6_final.def BASE_DEF=$(ECO1_BASE)/6_final.def LEFS="$(CHECK_LEFS_pce_top)" PREFIX=$(ECO1_VARIANT)_ \
	REGISTERS='u_regs.irq_enable[[]3[]]* u_regs.irq_enable[[]4[]]*' IMAGE=doc/images/pce_top_eco1.png IMAGE_WIDTH=1600 \
	TITLE="$(ECO1_IMAGE_TITLE)" $(KLAYOUT_PYTHON) scripts/eco_image.py
