# Top database for the checks

ifndef TOP_VARIANT_MK
TOP_VARIANT_MK = 1

# TOP_VARIANT names the flow variant folder of the top's results. The
# top built from rtl/ is base. Any other variant (eco1) takes its design description
# from designs/pce_top_VARIANT.json, its synthesis netlist from
# BUILD_DIR/pce_top_VARIANT/synth, and writes every check's outputs to
# folders named with _VARIANT, so that both sets of results stand side by side.
TOP_VARIANT ?= base
TOP_SUFFIX = $(if $(filter base,$(TOP_VARIANT)),,_$(TOP_VARIANT))
TOP_RESULTS = $(BUILD_DIR)/pce_top/results/ihp-sg13g2/pce_top/$(TOP_VARIANT)
TOP_DESIGN = $(PROJECT_ROOT)/designs/pce_top$(TOP_SUFFIX).json
TOP_SYNTH = $(BUILD_DIR)/pce_top$(TOP_SUFFIX)/synth/pce_top.v

# root of the checks' output folders
CHECKS_DIR ?= $(PROJECT_ROOT)/build

# files of the top's design description, RTL or bench
top_design_files = $(shell python3 -c "import json; d = json.load(open('$(TOP_DESIGN)')); print(' '.join($(1)))")
TOP_BENCH_FILES = $(call top_design_files,d['bench']['files'])
TOP_RTL_FILES = $(call top_design_files,d['files'])

endif
