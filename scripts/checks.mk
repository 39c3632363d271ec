# Project checks beside the sign-off command

CHECKS_DIR := $(BUILD)/checks
CHAIN_REPORT := $(BUILD)/cts/chains.txt
$(CHAIN_REPORT): $(call stage_checkpoint,cts)

# The final stage writes its netlist and DEF beside its database. A check
# given another input depends on that file instead.
FINAL_CHECKPOINT := $(BUILD)/final/$(DESIGN).odb
FINAL_NETLIST := $(BUILD)/final/$(DESIGN).v
FINAL_DEF := $(BUILD)/final/$(DESIGN).def

# Kit cell models, read in place, and the SRAM models
CELL_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS := $(addprefix $(CELL_MODEL_DIR)/asap7sc7p5t_,AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v \
  OA_RVT_TT_201020.v SIMPLE_RVT_TT_201020.v SEQ_RVT_TT_220101.v) $(CELL_MODEL_DIR)/empty.v
SRAM_MODELS := tests/xcheck/sram_models.sv

.PHONY: checks scan-flush scan-flush-bad xcheck xcheck-netlist xcheck-bad targets-check targets-check-bad

# Scan flush
# Every chain shifts an alternating and a random pattern with scan_en high and
# both clocks running, against the delay and polarity of the stitching report.
SCAN_NETLIST ?= $(FINAL_NETLIST)
SCAN_INPUT ?= $(FINAL_CHECKPOINT)
SCAN_DIR ?= $(CHECKS_DIR)/scan

scan-flush: $(SCAN_INPUT) $(CHAIN_REPORT)
	rm -rf $(SCAN_DIR)
	mkdir -p $(SCAN_DIR)
	tclsh scripts/sim_netlist.tcl $(SCAN_NETLIST) $(SCAN_DIR)/netlist.v
	tclsh scripts/scan_flush.tcl $(SCAN_NETLIST) $(CHAIN_REPORT) $(SCAN_DIR)/plusargs.f
	printf '%s\n' $(abspath $(SCAN_DIR)/netlist.v $(CELL_MODELS) $(SRAM_MODELS) tests/scan/scan_flush_tb.sv) \
	  > $(SCAN_DIR)/run.f
	cat $(SCAN_DIR)/plusargs.f >> $(SCAN_DIR)/run.f
	timeout 900 $(call simulate_four_state,$(SCAN_DIR)/run.f,scan_flush_tb,$(SCAN_DIR)/sim.log); \
	  status=$$?; grep "^scan_flush:" $(SCAN_DIR)/sim.log; \
	  test $$status -eq 0 && grep -q "^scan_flush: PASS" $(SCAN_DIR)/sim.log

scan-flush-bad: $(SCAN_INPUT) $(CHAIN_REPORT)
	tests/checks/scan_flush_bad.sh $(SCAN_NETLIST) $(CHAIN_REPORT) $(CHECKS_DIR)/scan_bad

# Four-state run after the shortest resets
# Both resets are applied from power-up, and then again with the ring reset
# first and the core reset once the ring side is out of reset.
XCHECK_SOURCES ?= $(RTL_SOURCES)
XCHECK_NETLIST ?= $(NETLIST)
XCHECK_DIR ?= $(CHECKS_DIR)/xcheck
XCHECK_ORDERS := together:0 ring_first:200

# $(call xcheck_run,DIR,DESIGN_FILES)
define xcheck_run
	rm -rf $(1)
	mkdir -p $(1)
	@status=0; \
	for entry in $(XCHECK_ORDERS); do \
	  order=$${entry%%:*}; \
	  printf '%s\n' $(abspath $(2) $(CELL_MODELS) $(SRAM_MODELS) tests/xcheck/xcheck_tb.sv) > $(1)/$$order.f; \
	  echo "+core_reset_at_ns=$${entry#*:}" >> $(1)/$$order.f; \
	  timeout 900 $(call simulate_four_state,$(1)/$$order.f,xcheck_tb,$(1)/$$order.log); \
	  run=$$?; \
	  echo "xcheck: $$order"; grep "^xcheck:" $(1)/$$order.log || tail -5 $(1)/$$order.log; \
	  if [ $$run -ne 0 ] || ! grep -q "^xcheck: PASS" $(1)/$$order.log; then status=1; fi; \
	done; \
	exit $$status
endef

xcheck: $(XCHECK_SOURCES)
	$(call xcheck_run,$(XCHECK_DIR)/rtl,$(XCHECK_SOURCES))

xcheck-netlist: $(XCHECK_NETLIST)
	mkdir -p $(XCHECK_DIR)
	tclsh scripts/sim_netlist.tcl $(XCHECK_NETLIST) $(XCHECK_DIR)/netlist.v
	$(call xcheck_run,$(XCHECK_DIR)/netlist,$(XCHECK_DIR)/netlist.v)

xcheck-bad:
	tests/checks/xcheck_bad.sh $(CHECKS_DIR)/xcheck_bad $(RTL_SOURCES)

# Layout targets on the final DEF
# Outline and utilization at the start stay as the floorplan made them and
# are judged by floorplan-check.
TARGETS_DEF ?= $(FINAL_DEF)
TARGETS_INPUT ?= $(FINAL_CHECKPOINT)

targets-check: $(TARGETS_INPUT)
	mkdir -p $(CHECKS_DIR)/targets
	TARGETS_DEF=$(TARGETS_DEF) $(LAYOUT_TOOL) -log $(CHECKS_DIR)/targets/run.log scripts/check_targets.tcl > /dev/null 2>&1; \
	  status=$$?; grep "^check_targets:" $(CHECKS_DIR)/targets/run.log; exit $$status

targets-check-bad: $(TARGETS_INPUT)
	LAYOUT_TOOL="$(LAYOUT_TOOL)" tests/checks/targets_bad.sh $(TARGETS_DEF) $(CHECKS_DIR)/targets_bad

# Every check and every bad input, each run to its end
CHECK_STEPS := scan-flush scan-flush-bad xcheck xcheck-netlist xcheck-bad targets-check targets-check-bad \
  clock-report clock-report-bad tap-corrections-check tap-corrections-bad

checks:
	@passed=0; failed=0; \
	for step in $(CHECK_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    echo "PASS $$step"; passed=$$((passed + 1)); \
	  else \
	    echo "FAIL $$step"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Clock report
# Insertion delay, skew and the clock arrival at each interface's port
# registers per corner, and the setup reserve of the late changes at the slow
# corner. It reads the final database, or with CLOCK_REPORT_STAGE=cts the
# tree's database on placement estimates, and writes clock_report.txt beside
# it. A stage under a1/ is timed as the ECO's database, against A0's report.
CLOCK_REPORT_STAGE ?= final
CLOCK_REPORT_DIR := $(BUILD)/$(CLOCK_REPORT_STAGE)

# $(call clock_report,STAGE)
clock_report = CLOCK_REPORT_STAGE=$(1) $(LAYOUT_TOOL) -log $(BUILD)/$(1)/clock_report.log scripts/clock_report.tcl \
  > /dev/null 2>&1

.PHONY: clock-report clock-report-bad a1-clock-report a1-reserve-bad

clock-report: $(CLOCK_REPORT_DIR)/$(DESIGN).odb
	$(call clock_report,$(CLOCK_REPORT_STAGE)); \
	  status=$$?; grep "^clock_report:" $(CLOCK_REPORT_DIR)/clock_report.log; exit $$status

clock-report-bad: $(FINAL_CHECKPOINT) $(BUILD)/cts/$(DESIGN).odb
	LAYOUT_TOOL="$(LAYOUT_TOOL)" tests/checks/clock_report_bad.sh $(BUILD) $(BUILD)/checks/clock_report_bad

# Tap corrections
# The tree and global-route stages aim each column tap at the routed mean
# that flow/tap_corrections.tcl predicts from a routed pass. 'make
# tap-corrections TAP_RUN=NAME' writes that file again from this build's
# global-route log and final clock report (scripts/tap_corrections.py);
# tap-corrections-check writes it into the checks folder instead and prints
# it, so a build shows how far its own routed means moved from the
# corrections that it used.
TAP_CORRECTIONS_INPUTS = --grt-log $(BUILD)/grt/run.log --clock-report $(BUILD)/final/clock_report.txt

.PHONY: tap-corrections tap-corrections-check tap-corrections-bad
tap-corrections: clock-report
	@test -n "$(TAP_RUN)" || { echo "tap-corrections: name the layout run as TAP_RUN"; exit 1; }
	python3 scripts/tap_corrections.py $(TAP_CORRECTIONS_INPUTS) --run $(TAP_RUN) --out flow/tap_corrections.tcl

tap-corrections-check: clock-report
	mkdir -p $(CHECKS_DIR)/tap_corrections
	python3 scripts/tap_corrections.py $(TAP_CORRECTIONS_INPUTS) --run "this build" \
	  --out $(CHECKS_DIR)/tap_corrections/tap_corrections.tcl
	diff flow/tap_corrections.tcl $(CHECKS_DIR)/tap_corrections/tap_corrections.tcl || true

tap-corrections-bad: clock-report
	tests/checks/tap_corrections_bad.sh $(BUILD)/grt/run.log $(BUILD)/final/clock_report.txt $(CHECKS_DIR)/tap_corrections_bad

# A1's reserve report
# The ECO's own database, against A0's report, which is written again first
# so that both are timed at the same grade. A0's own reserves are judged by
# make clock-report, so A0's exit status is not this target's.
a1-clock-report: $(BUILD)/a1/final/$(DESIGN).odb $(FINAL_CHECKPOINT)
	$(call clock_report,final); \
	  grep "^clock_report: [0-9]* failures" $(BUILD)/final/clock_report.log | sed "s/^clock_report:/A0's report:/"
	$(call clock_report,a1/final); \
	  status=$$?; grep "^clock_report:" $(BUILD)/a1/final/clock_report.log; exit $$status

# A1's reserve report given A0's database as A1's must fail
a1-reserve-bad: $(FINAL_CHECKPOINT)
	LAYOUT_TOOL="$(LAYOUT_TOOL)" tests/checks/a1_reserve_bad.sh $(FINAL_CHECKPOINT) $(CHECKS_DIR)/a1_reserve_bad

# The same checks on the A1 layout and its patched RTL
# The chains keep A0's order, so the stitching report serves A1 too. The
# reserve report has a target of its own, whose recipe names A1's stage.
A1_CHECK_STEPS := scan-flush xcheck xcheck-netlist targets-check a1-clock-report

a1-checks: a1 a1-sources
	@$(MAKE) --no-print-directory checks CHECK_STEPS="$(A1_CHECK_STEPS)" CHECKS_DIR=$(A1_DIR)/checks \
	  SCAN_NETLIST=$(A1_FINAL)/$(DESIGN).v SCAN_INPUT=$(A1_ODB) \
	  XCHECK_SOURCES="$(A1_RTL_SOURCES)" XCHECK_NETLIST=$(A1_FINAL)/$(DESIGN).v \
	  TARGETS_DEF=$(A1_FINAL)/$(DESIGN).def TARGETS_INPUT=$(A1_ODB)

.PHONY: a1-checks

# Hold buffers by class, power by group and the hold correlation
# They read the final netlist, the hold repairs' records and the output of a
# whole sign-off run, by default this build's. To read another build without
# rebuilding it, name its netlist as HOLD_INPUT and its folders on the
# command line, for example BUILD=... SIGNOFF_OUT=... HOLD_INPUT=... CHECKS_DIR=...
HOLD_RECORDS ?= $(BUILD)/cts/hold_buffers.txt $(BUILD)/grt/hold_buffers.txt
HOLD_ESTIMATE ?= $(BUILD)/grt/hold_estimate_fast.tsv
HOLD_INPUT ?= $(FINAL_CHECKPOINT)
HOLD_DIR ?= $(CHECKS_DIR)/hold

# SIGNOFF_OUT has no global default, so that run-record still asks for it.
power-groups power-groups-bad hold-correlation hold-correlation-bad: SIGNOFF_OUT ?= build/signoff/$(DESIGN)

.PHONY: hold-buffers hold-buffers-bad power-groups power-groups-bad hold-correlation hold-correlation-bad

hold-buffers: $(HOLD_INPUT)
	python3 scripts/hold_buffers.py --netlist $(FINAL_NETLIST) --records $(HOLD_RECORDS) --out $(HOLD_DIR)

hold-buffers-bad: $(HOLD_INPUT)
	tests/checks/hold_buffers_bad.sh $(FINAL_NETLIST) $(CHECKS_DIR)/hold_buffers_bad $(HOLD_RECORDS)

power-groups: hold-buffers
	python3 scripts/power_groups.py --netlist $(FINAL_NETLIST) --signoff $(SIGNOFF_OUT) --config signoff/$(DESIGN).toml \
	  --hold-buffers $(HOLD_DIR)/hold_buffers.tsv --out $(HOLD_DIR)

# The same at 1 GHz, from the sign-off run of that grade
power-groups-1ghz: hold-buffers
	mkdir -p $(HOLD_DIR)/1ghz
	python3 scripts/power_groups.py --netlist $(FINAL_NETLIST) --signoff build/signoff/$(DESIGN)_1ghz --config signoff/$(DESIGN)_1ghz.toml \
	  --hold-buffers $(HOLD_DIR)/hold_buffers.tsv --out $(HOLD_DIR)/1ghz

.PHONY: power-groups-1ghz

power-groups-bad: hold-buffers
	tests/checks/power_groups_bad.sh $(FINAL_NETLIST) $(SIGNOFF_OUT) $(HOLD_DIR)/hold_buffers.tsv \
	  $(CHECKS_DIR)/power_groups_bad signoff/$(DESIGN).toml

hold-correlation: $(HOLD_INPUT)
	python3 scripts/hold_correlation.py --netlist $(FINAL_NETLIST) --records $(HOLD_RECORDS) \
	  --estimate $(HOLD_ESTIMATE) --signoff $(SIGNOFF_OUT) --out $(HOLD_DIR)

hold-correlation-bad: $(HOLD_INPUT)
	tests/checks/hold_correlation_bad.sh $(FINAL_NETLIST) $(HOLD_ESTIMATE) $(SIGNOFF_OUT) \
	  $(CHECKS_DIR)/hold_correlation_bad $(HOLD_RECORDS)

# Threshold-voltage shares by unit
# Instances and RVT, LVT and SLVT shares of each unit and of each class of
# cells that the layout adds, SLVT only on the clock tree, a class of its own,
# and on the instances that the list names, at most 32% of the instances in
# all and reported by class, and leakage by threshold class from the
# instance power of a sign-off run. The script takes the netlist of the
# placement or clock tree stage as well.
VT_SHARE_LIST ?= flow/slvt_instances.txt
VT_SHARE_NETLIST ?= $(FINAL_NETLIST)
VT_SHARE_INPUT ?= $(FINAL_CHECKPOINT)

vt-share vt-share-bad: SIGNOFF_OUT ?= build/signoff/$(DESIGN)

.PHONY: vt-share vt-share-bad

vt-share: $(VT_SHARE_INPUT) $(VT_SHARE_LIST)
	python3 scripts/vt_share.py --netlist $(VT_SHARE_NETLIST) --signoff $(SIGNOFF_OUT) \
	  --slvt-list $(VT_SHARE_LIST) --out $(CHECKS_DIR)/vt_share/final

vt-share-bad: $(VT_SHARE_INPUT) $(VT_SHARE_LIST)
	tests/checks/vt_share_bad.sh $(VT_SHARE_NETLIST) $(VT_SHARE_LIST) $(SIGNOFF_OUT) $(CHECKS_DIR)/vt_share_bad

# Tool names and machine paths
# Only tools/ may name the four tools, and no file holds an absolute path of
# the build machine (records not a kit path either). The names come from
# tools.mk, so a change of tools needs no edit here.
RECORDS_TOOLS = synthesis=$(firstword $(SYNTH_TOOL)) layout=$(firstword $(LAYOUT_TOOL)) \
  simulation=$(firstword $(SIM_TOOL)) equivalence=$(firstword $(EQUIV_TOOL))
RECORDS_SKIP := $(firstword $(subst /, ,$(BUILD)))

.PHONY: records-check records-check-bad

records-check:
	python3 scripts/records_check.py . $(addprefix --tool ,$(RECORDS_TOOLS)) --skip $(RECORDS_SKIP)

records-check-bad:
	tests/checks/records_check_bad.sh $(CHECKS_DIR)/records_check_bad $(RECORDS_TOOLS)
