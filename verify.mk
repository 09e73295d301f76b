# Verification targets

include scripts/top_variant.mk

VERILATOR ?= verilator
VERIFY_DIR = $(PROJECT_ROOT)/build/verify
SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
UNITS = pce_mul pce_sqrt pce_recip pce_bnd pce_rot

unit_files_pce_mul = rtl/pce_mul.sv
unit_files_pce_sqrt = rtl/pce_sqrt.sv
unit_files_pce_recip = rtl/pce_recip.sv
unit_files_pce_bnd = rtl/pce_mul.sv rtl/pce_sqrt.sv rtl/pce_recip.sv rtl/pce_bnd.sv
unit_files_pce_rot = rtl/pce_pkg.sv rtl/pce_mul.sv rtl/pce_rot.sv
CHAIN_FILES = rtl/pce_pkg.sv rtl/pce_mul.sv rtl/pce_sqrt.sv rtl/pce_recip.sv rtl/pce_bnd.sv \
	rtl/pce_rot.sv rtl/pce_rf.sv rtl/pce_lbuf.sv rtl/pce_tctl.sv rtl/pce_tile.sv rtl/pce_cgate.sv \
	tb/models/sg13g2_slgcp_1.v model/pce_model_pkg.sv tests/unit/tb_pce_chain.sv

verilate = $(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(NUM_CORES) \
	--top-module $(1) --Mdir $(VERIFY_DIR)/$(1) -o $(1) $(2) > $(VERIFY_DIR)/$(1).build.log 2>&1 \
	|| { tail -20 $(VERIFY_DIR)/$(1).build.log; exit 1; }

.PHONY: model unit chain bench bench-cases function mutants ci

# schedule model and reference-model self-test
model:
	mkdir -p $(VERIFY_DIR)
	python3 model/schedule.py --tones 40 --mode both
	$(call verilate,tb_model,model/pce_model_pkg.sv model/tests/tb_model.sv)
	$(VERIFY_DIR)/tb_model/tb_model | tee $(VERIFY_DIR)/tb_model.log | tail -3
	grep -q "MODEL SELF-TEST PASS" $(VERIFY_DIR)/tb_model.log

# unit testbenches of the arithmetic
unit:
	mkdir -p $(VERIFY_DIR)
	@for unit in $(UNITS); do \
	  echo "unit $$unit"; \
	  $(MAKE) --no-print-directory unit-$$unit || exit 1; \
	done

unit-%:
	$(call verilate,tb_$*,$(unit_files_$*) tests/unit/tb_$*.sv)
	$(VERIFY_DIR)/tb_$*/tb_$* | tee $(VERIFY_DIR)/tb_$*.log | grep -E "^(PASS|FAIL)"
	grep -q "^PASS" $(VERIFY_DIR)/tb_$*.log

# four-tile chain against the reference model
.PHONY: schedule-check
# schedule model against the chain test at 375 and 380 cycles, with its bad cases
schedule-check:
	CHAIN_FILES="$(CHAIN_FILES)" model/tests/schedule_check.sh $(PROJECT_ROOT)/build/schedule/check 375 380

chain:
	mkdir -p $(VERIFY_DIR)
	$(call verilate,tb_pce_chain,$(CHAIN_FILES))
	$(VERIFY_DIR)/tb_pce_chain/tb_pce_chain | tee $(VERIFY_DIR)/tb_pce_chain.log | tail -3
	grep -q "^BENCH PASS" $(VERIFY_DIR)/tb_pce_chain.log

# top-level testbench, every run
bench:
	tests/run_bench.sh verilator

# every run of the top's bench as sign-off runs it (the plusargs of the
# design description), with the row read pointer check bound into every link
# buffer (DR-10); TOP_VARIANT=eco1 runs the revision 2 bench on the patched RTL
.PHONY: bench-design
bench-design: $(if $(filter eco1,$(TOP_VARIANT)),eco1-sources)
	BENCH_DIR=$(CHECKS_DIR)/bench$(TOP_SUFFIX) DESIGN=$(TOP_DESIGN) tests/run_bench.sh verilator design

# sign-off's function checks at both levels
function:
	signoff run signoff/pce_tile.toml --only lock,design,bench,coverage --out $(PROJECT_ROOT)/build/signoff/function_tile
	signoff run signoff/pce_top.toml --only lock,design,bench,coverage --out $(PROJECT_ROOT)/build/signoff/function_top
	$(MAKE) --no-print-directory eco1-sources
	signoff run signoff/pce_top_eco1.toml --only lock,design,bench --out $(PROJECT_ROOT)/build/signoff/function_eco1

# Planted faults that the bench must catch: a row queue overrun, which the
# row read pointer check fails, and the output bank drain with a stale older
# bank and a strobe judged after its own cycle. The strobes run and the
# updates run must each fail the drain case, the second on the mirror refill
# order alone.
bench-cases:
	BENCH_DIR=$(PROJECT_ROOT)/build/bench-cases CASE=tests/cases/bench_lbuf_row_overrun.patch CASE_CLASS=QUEUE \
	  tests/run_bench.sh verilator workload
	BENCH_DIR=$(PROJECT_ROOT)/build/bench-cases/drain_order CASE=tests/cases/bench_drain_order.patch CASE_CLASS=ORDER \
	  tests/run_bench.sh verilator strobes updates

mutants:
	signoff run signoff/pce_top.toml --only mutants --out $(PROJECT_ROOT)/build/signoff/mutants_top

# Survivor analysis of the top's control mutants: the bench with a probe of
# the tile control, grouped by schedule, and hand-made copies of survivors 95,
# 102 and 104 (tests/survivors; four builds side by side, about six minutes;
# not in CI). TOP_VARIANT=eco1 runs it on the patched RTL and bench.
.PHONY: survivors
survivors: $(if $(filter eco1,$(TOP_VARIANT)),eco1-sources)
	DESIGN=$(TOP_DESIGN) SURVIVORS_DIR=$(CHECKS_DIR)/survivors$(TOP_SUFFIX) tests/survivors/survivors.sh

# The project's proofs of control survivors (tests/proofs; SymbiYosys with
# ABC's PDR, four runs side by side; not in CI): survivor 104's property on a
# tile with free inputs and a miter of the square root with a hand-made copy
# of survivor 108, each with a planted variant that must fail.
# PROOF_SET=open runs the properties of survivors 93, 95, 102 and 107 on the
# whole top instead, which no run has decided yet (runs/24).
# TOP_VARIANT=eco1 reads the patched RTL.
.PHONY: survivor-proofs
survivor-proofs: $(if $(filter eco1,$(TOP_VARIANT)),eco1-sources)
	PROOF_SET=$(or $(PROOF_SET),decided) DESIGN=$(TOP_DESIGN) PROOFS_DIR=$(CHECKS_DIR)/proofs$(TOP_SUFFIX)$(if $(filter open,$(PROOF_SET)),_open) tests/proofs/run_proofs.sh

# CI in two lanes side by side, then the mutant check alone. The layout lane
# runs the CI flow of both levels, ECO 1 on its top (with its own copy of the
# patched sources in the CI build folder), the checks on their databases, and
# two planted cases; the function lane runs the checks on the sources, and it
# alone writes build/eco1, the patched sources that sign-off's function checks
# and the ECO bench read. The lanes take about the same time. The mutant check
# comes last, with no other work beside it, because its proofs stop at a
# wall-clock limit. Each step's log is build/ci-steps/STEP.log, and its
# verdict a file STEP.status; a step without a verdict counts as failed.
CI_LAYOUT_STEPS = flow-ci ci-eco1 ci-early ci-floorplan ci-checks ci-eco1-checks bench-cases antenna-strict-cases
CI_FUNCTION_STEPS = model schedule-check unit xreset function ci-eco1-xreset eco1-bench
CI_LAST_STEPS = mutants
CI_STEPS = $(CI_LAYOUT_STEPS) $(CI_FUNCTION_STEPS) $(CI_LAST_STEPS)
CI_STEPS_DIR = $(PROJECT_ROOT)/build/ci-steps
# The layout lane holds NUM_CORES threads; the function lane's compilers get
# the rest of a 15-core machine.
CI_FUNCTION_CORES ?= 6

# the project's own checks on the CI flow's final databases
ci-checks:
	$(MAKE) --no-print-directory BUILD_DIR=$(CI_BUILD) scan-flush flat-timing flat-timing-cases \
	  register-file-report register-file-test ir-em ir-em-cases

# the checks that ECO 1 changes the figures of, on the CI flow's ECO top
ci-eco1-checks:
	$(MAKE) --no-print-directory BUILD_DIR=$(CI_BUILD) TOP_VARIANT=eco1 check-floorplan scan-flush flat-timing

# the four-state reset check on the patched RTL
ci-eco1-xreset: eco1-sources
	$(MAKE) --no-print-directory xreset TOP_VARIANT=eco1

ci-early:
	$(MAKE) --no-print-directory BUILD_DIR=$(CI_BUILD) early

ci-floorplan:
	$(MAKE) --no-print-directory BUILD_DIR=$(CI_BUILD) check-floorplan

# run the steps of CI_LANE in order, each with its log and verdict
.PHONY: ci-lane
ci-lane:
	@for step in $(CI_LANE); do \
	  echo "ci: $$step"; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step > $(CI_STEPS_DIR)/$$step.log 2>&1; then verdict=passed; else verdict=FAILED; fi; \
	  echo "$$verdict" > $(CI_STEPS_DIR)/$$step.status; \
	  echo "ci: $$step $$verdict ($$(( $$(date +%s) - start )) s)"; \
	  [ $$verdict = passed ] || tail -25 $(CI_STEPS_DIR)/$$step.log; \
	done

ci:
	@rm -rf $(CI_STEPS_DIR) && mkdir -p $(CI_STEPS_DIR)
	@$(MAKE) --no-print-directory ci-lane CI_LANE="$(CI_LAYOUT_STEPS)" > $(CI_STEPS_DIR)/lane-layout.log 2>&1 & layout=$$!; \
	$(MAKE) --no-print-directory ci-lane CI_LANE="$(CI_FUNCTION_STEPS)" NUM_CORES=$(CI_FUNCTION_CORES) > $(CI_STEPS_DIR)/lane-function.log 2>&1; \
	wait $$layout; \
	echo "ci: layout lane"; cat $(CI_STEPS_DIR)/lane-layout.log; \
	echo "ci: function lane"; cat $(CI_STEPS_DIR)/lane-function.log; \
	$(MAKE) --no-print-directory ci-lane CI_LANE="$(CI_LAST_STEPS)"; \
	failed=""; for step in $(CI_STEPS); do \
	  [ "$$(cat $(CI_STEPS_DIR)/$$step.status 2>/dev/null)" = passed ] || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "ci: failed:$$failed"; exit 1; fi; echo "ci: all steps passed"
