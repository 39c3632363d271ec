# Runs of the bench over seeds and clock periods
#
# bench-seeds: every test of the bench, seeds 1 to 30, at 1.0 ns (1 GHz grade)
#   and 1.111 ns (900 MHz grade), in the project's simulator and in Verilator
#   as the sign-off command runs it; fails when a run fails.
# bench-seeds-stall: test=stall over the same seeds and periods with release
#   1.2's bench (commit 7fdfa60) beside the current one; fails when a run of
#   the current bench fails, while release 1.2's runs are only listed.
# bench-seeds-bad: the current bench with no closing round allowed after the
#   last stall must fail test=stall at 1.0 ns, seed 1, on its bound.
#
# Each binary carries the loss monitor (tb/idr_loss_monitor.sv), which counts
# the lost segments of each track by kind. The runs go side by side at a
# pinned job count; tables land in $(BENCH_SEEDS_DIR)/*/summary.rst.

BENCH_SEEDS_DIR := $(BUILD)/bench_seeds
BENCH_SEED_JOBS := 8
BENCH_SEEDS := 1-30
BENCH_PERIODS := 1.0,1.111
BENCH_TESTS := workload,edges,window,stall,pressure,weak,resets,registers,known,mix,metric
BENCH_RELEASE_1_2 := 7fdfa60

# RTL and bench sources in design.json's order, and the models that the
# sign-off command supplies itself: the kit's clock gate and the SRAMs
BENCH_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
BENCH_FILES := model/idr_model.sv tb/idr_bench_pkg.sv tb/idr_ring_host.sv
BENCH_MODELS := $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(SRAM_MODELS)
BENCH_MONITOR := tb/idr_loss_monitor.sv

# Verilator, as the sign-off command builds the bench
BENCH_VERILATOR := verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style
build_bench_verilator = rm -rf $(1) && mkdir -p $(1) && \
  $(BENCH_VERILATOR) --top-module turmeric_idr_tb --Mdir $(1) -o bench -f $(2) > $(1)/build.log 2>&1 || \
  { tail -20 $(1)/build.log; exit 1; }

# $(call bench_list,OUT_FILE,BENCH_TOP_FILE)
bench_list = mkdir -p $(dir $(1)) && \
  printf '%s\n' $(abspath $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_FILES)) $(abspath $(2)) $(abspath $(BENCH_MONITOR)) > $(1)

# Content stamps of each binary's inputs (content_stamp, in the Makefile)
BENCH_SEED_INPUTS := $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_FILES) $(BENCH_MONITOR) scripts/bench_seeds.mk

$(STAMPS)/bench_mended.sha: FORCE
	@$(call content_stamp,$(BENCH_SEED_INPUTS) tb/turmeric_idr_tb.sv)
$(STAMPS)/bench_release_1_2.sha: $(BENCH_SEEDS_DIR)/release_1_2/turmeric_idr_tb.sv FORCE
	@$(call content_stamp,$(BENCH_SEED_INPUTS) $<)

$(BENCH_SEEDS_DIR)/release_1_2/turmeric_idr_tb.sv: FORCE
	mkdir -p $(@D)
	git show $(BENCH_RELEASE_1_2):tb/turmeric_idr_tb.sv > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# Binaries: sim from the project's simulator, verilator from Verilator
$(BENCH_SEEDS_DIR)/mended/sim/bench: $(STAMPS)/bench_mended.sha
	$(call bench_list,$(BENCH_SEEDS_DIR)/mended/files.f,tb/turmeric_idr_tb.sv)
	$(call build_bench_binary,$(@D),$(abspath $(BENCH_SEEDS_DIR)/mended/files.f),turmeric_idr_tb,)
$(BENCH_SEEDS_DIR)/mended/verilator/bench: $(STAMPS)/bench_mended.sha
	$(call bench_list,$(BENCH_SEEDS_DIR)/mended/files.f,tb/turmeric_idr_tb.sv)
	$(call build_bench_verilator,$(@D),$(abspath $(BENCH_SEEDS_DIR)/mended/files.f))
$(BENCH_SEEDS_DIR)/release_1_2/sim/bench: $(STAMPS)/bench_release_1_2.sha
	$(call bench_list,$(BENCH_SEEDS_DIR)/release_1_2/files.f,$(BENCH_SEEDS_DIR)/release_1_2/turmeric_idr_tb.sv)
	$(call build_bench_binary,$(@D),$(abspath $(BENCH_SEEDS_DIR)/release_1_2/files.f),turmeric_idr_tb,)
$(BENCH_SEEDS_DIR)/release_1_2/verilator/bench: $(STAMPS)/bench_release_1_2.sha
	$(call bench_list,$(BENCH_SEEDS_DIR)/release_1_2/files.f,$(BENCH_SEEDS_DIR)/release_1_2/turmeric_idr_tb.sv)
	$(call build_bench_verilator,$(@D),$(abspath $(BENCH_SEEDS_DIR)/release_1_2/files.f))
$(BENCH_SEEDS_DIR)/bad/sim/bench: $(STAMPS)/bench_mended.sha
	$(call bench_list,$(BENCH_SEEDS_DIR)/bad/files.f,tb/turmeric_idr_tb.sv)
	$(call build_bench_binary,$(@D),$(abspath $(BENCH_SEEDS_DIR)/bad/files.f),turmeric_idr_tb,-GSTALL_CLOSING_ROUNDS=0)

BENCH_SEEDS_RUN := python3 scripts/bench_seeds.py --seeds $(BENCH_SEEDS) --periods $(BENCH_PERIODS) --jobs $(BENCH_SEED_JOBS)

.PHONY: bench-seeds bench-seeds-stall bench-seeds-bad

bench-seeds: $(BENCH_SEEDS_DIR)/mended/sim/bench $(BENCH_SEEDS_DIR)/mended/verilator/bench
	$(BENCH_SEEDS_RUN) --tests $(BENCH_TESTS) --out $(BENCH_SEEDS_DIR)/all \
	  --binary simulator=$(BENCH_SEEDS_DIR)/mended/sim/bench \
	  --binary verilator=$(BENCH_SEEDS_DIR)/mended/verilator/bench

bench-seeds-stall: $(BENCH_SEEDS_DIR)/mended/sim/bench $(BENCH_SEEDS_DIR)/mended/verilator/bench \
  $(BENCH_SEEDS_DIR)/release_1_2/sim/bench $(BENCH_SEEDS_DIR)/release_1_2/verilator/bench
	$(BENCH_SEEDS_RUN) --tests stall --out $(BENCH_SEEDS_DIR)/stall \
	  --binary release_1_2_simulator=$(BENCH_SEEDS_DIR)/release_1_2/sim/bench \
	  --binary release_1_2_verilator=$(BENCH_SEEDS_DIR)/release_1_2/verilator/bench \
	  --binary mended_simulator=$(BENCH_SEEDS_DIR)/mended/sim/bench \
	  --binary mended_verilator=$(BENCH_SEEDS_DIR)/mended/verilator/bench \
	  --judge mended_simulator --judge mended_verilator

bench-seeds-bad: $(BENCH_SEEDS_DIR)/bad/sim/bench
	! python3 scripts/bench_seeds.py --seeds 1 --periods 1.0 --jobs 1 --tests stall --out $(BENCH_SEEDS_DIR)/bad \
	  --binary bad=$(BENCH_SEEDS_DIR)/bad/sim/bench
	grep -q "hold lost segments after 0 closing marks" $(BENCH_SEEDS_DIR)/bad/logs/bad_stall_1.0_1.log
	@echo "bench-seeds-bad: test=stall fails on its closing-round bound, as it must"

# SRAM read rule
# Each SRAM's clock is gated by its access, so its read data holds the last
# word after a cycle without one. Assertions in idr_ibuf and idr_surv check
# that read data is taken only in the cycle after a read. read-rule-bad runs
# the workload test, in the project's simulator, on an unchanged copy of the
# RTL and on copies with one faulty read qualifier each (tests/gating), which
# must fail at the assertion that the patch names.
READ_RULE_RTL ?= rtl
READ_RULE_DIR ?= $(BUILD)/checks/read_rule
READ_RULE_TEST := +test=workload +period_ns=1.111

.PHONY: read-rule-run read-rule-bad

read-rule-run:
	mkdir -p $(READ_RULE_DIR)
	printf '%s\n' $(abspath $(BENCH_MODELS) $(patsubst rtl/%,$(READ_RULE_RTL)/%,$(BENCH_RTL)) $(BENCH_FILES) \
	  tb/turmeric_idr_tb.sv) > $(READ_RULE_DIR)/files.f
	$(call build_bench_binary,$(READ_RULE_DIR)/sim,$(abspath $(READ_RULE_DIR)/files.f),turmeric_idr_tb,)
	timeout 300 $(READ_RULE_DIR)/sim/bench +verilator+seed+1 $(READ_RULE_TEST) > $(READ_RULE_DIR)/sim.log 2>&1; \
	  status=$$?; grep -m 1 "^BENCH \|Error" $(READ_RULE_DIR)/sim.log || tail -3 $(READ_RULE_DIR)/sim.log; \
	  test $$status -eq 0 && grep -q "^BENCH PASS" $(READ_RULE_DIR)/sim.log && \
	  ! grep -q "^BENCH FAIL\|Error" $(READ_RULE_DIR)/sim.log

read-rule-bad:
	tests/gating/read_rule_bad.sh $(BUILD)/checks/read_rule_bad
