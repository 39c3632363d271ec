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
	tests/unit/status_edge_bad.sh $(A1_DIR)/rtl $(A1_DIR)/unit_bad
