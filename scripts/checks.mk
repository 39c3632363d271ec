# Project checks beside the sign-off command

CHECKS_DIR := build/checks
FINAL_NETLIST := $(BUILD)/final/$(DESIGN).v
CHAIN_REPORT := $(BUILD)/scan_stitch/chains.txt

$(FINAL_NETLIST): $(BUILD)/final/$(DESIGN).odb

# Kit cell models, read in place, and the SRAM models
CELL_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS := $(addprefix $(CELL_MODEL_DIR)/asap7sc7p5t_,AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v \
  OA_RVT_TT_201020.v SIMPLE_RVT_TT_201020.v SEQ_RVT_TT_220101.v) $(CELL_MODEL_DIR)/empty.v
SRAM_MODELS := tests/xcheck/sram_models.sv

.PHONY: scan-flush scan-flush-bad

# Scan flush
# Every chain shifts an alternating and a random pattern with scan_en high and
# both clocks running, against the delay and polarity of the stitching report.
SCAN_NETLIST ?= $(FINAL_NETLIST)
SCAN_DIR ?= $(CHECKS_DIR)/scan

scan-flush: $(SCAN_NETLIST) $(CHAIN_REPORT)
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

scan-flush-bad: $(SCAN_NETLIST) $(CHAIN_REPORT)
	tests/checks/scan_flush_bad.sh $(SCAN_NETLIST) $(CHAIN_REPORT) $(CHECKS_DIR)/scan_bad
