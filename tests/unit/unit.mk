# Unit test of the STATUS register on the A1 RTL

UNIT_RTL ?= $(A1_DIR)/rtl
UNIT_DIR ?= $(A1_DIR)/unit
UNIT_BENCH := tests/unit/status_edge_tb.sv

.PHONY: a1-unit a1-unit-bad

a1-unit: $(A1_DIR)/design.json $(UNIT_BENCH)
	rm -rf $(UNIT_DIR)
	mkdir -p $(UNIT_DIR)
	printf '%s\n' $(abspath $(UNIT_RTL)/idr_pkg.sv $(UNIT_RTL)/idr_ring_registers.sv $(UNIT_BENCH)) > $(UNIT_DIR)/run.f
	timeout 300 $(call simulate_four_state,$(UNIT_DIR)/run.f,status_edge_tb,$(UNIT_DIR)/sim.log); \
	  status=$$?; grep -m 12 "^status_edge:" $(UNIT_DIR)/sim.log || tail -5 $(UNIT_DIR)/sim.log; \
	  test $$status -eq 0 && grep -q "^status_edge: PASS" $(UNIT_DIR)/sim.log

# The test must fail on each fault patch, on the check that the patch names
a1-unit-bad: $(A1_DIR)/design.json $(UNIT_BENCH)
	tests/unit/fault_patches.sh status_edge tests/unit/status_edge $(A1_DIR)/rtl idr_ring_registers.sv a1-unit \
	  UNIT_RTL UNIT_DIR $(A1_DIR)/unit_bad

# Unit test of the input buffer's release on the A0 RTL
RELEASE_RTL ?= rtl
RELEASE_DIR ?= $(BUILD)/checks/release
RELEASE_BENCH := tests/unit/release_tb.sv
RELEASE_FILES = $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(SRAM_MODELS) \
  $(addprefix $(RELEASE_RTL)/,idr_pkg.sv idr_clock_gate.sv idr_sram_256x32.sv idr_descriptor_queue.sv \
  idr_track_writer.sv idr_ibuf.sv) $(RELEASE_BENCH)

.PHONY: release-unit release-unit-bad

release-unit: $(RELEASE_BENCH)
	rm -rf $(RELEASE_DIR)
	mkdir -p $(RELEASE_DIR)
	printf '%s\n' $(abspath $(RELEASE_FILES)) > $(RELEASE_DIR)/run.f
	timeout 300 $(call simulate_four_state,$(RELEASE_DIR)/run.f,release_tb,$(RELEASE_DIR)/sim.log); \
	  status=$$?; grep -m 12 "^release:" $(RELEASE_DIR)/sim.log || tail -5 $(RELEASE_DIR)/sim.log; \
	  test $$status -eq 0 && grep -q "^release: PASS" $(RELEASE_DIR)/sim.log

# The test must fail on each fault patch, on the check that the patch names
release-unit-bad: $(RELEASE_BENCH)
	tests/unit/fault_patches.sh release tests/unit/release rtl idr_ibuf.sv release-unit RELEASE_RTL RELEASE_DIR \
	  $(BUILD)/checks/release_bad
