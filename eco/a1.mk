# Revision A1: the metal-only respin on A0's final database

A1_DIR := $(BUILD)/a1
A1_FINAL := $(A1_DIR)/final
A1_ODB := $(A1_FINAL)/$(DESIGN).odb
A1_GDS := $(A1_FINAL)/$(DESIGN).gds
A1_NETLIST := $(A1_DIR)/synth/$(DESIGN).v
A0_ODB := $(BUILD)/final/$(DESIGN).odb

# Patched sources
# The frozen RTL, bench, model and constraints are copied to $(A1_DIR), the
# patches applied there, and design.json rewritten to name the copies, for
# the sign-off configuration of A1. The bench patch may also be absent.
A1_RTL_PATCH := eco/rtl.patch
A1_TB_PATCH := $(wildcard eco/tb.patch)
A1_COPIED := rtl tb model constraints
A1_INPUTS := $(sort $(wildcard $(addsuffix /*,$(A1_COPIED)))) design.json tools/synth.tcl \
  $(A1_RTL_PATCH) $(A1_TB_PATCH)
A1_RTL_SOURCES := $(addprefix $(A1_DIR)/,$(RTL_SOURCES))

$(STAMPS)/a1_sources.sha: FORCE
	@$(call content_stamp,$(A1_INPUTS))

$(A1_DIR)/design.json: $(STAMPS)/a1_sources.sha
	rm -rf $(addprefix $(A1_DIR)/,$(A1_COPIED) tools design.json)
	mkdir -p $(A1_DIR)/tools
	cp -r $(A1_COPIED) design.json $(A1_DIR)/
	cp tools/synth.tcl $(A1_DIR)/tools/
	patch -d $(A1_DIR) -p1 --quiet --no-backup-if-mismatch < $(A1_RTL_PATCH)
	$(if $(A1_TB_PATCH),patch -d $(A1_DIR) -p1 --quiet --no-backup-if-mismatch < $(A1_TB_PATCH),@echo "a1: no eco/tb.patch, so A1 runs the A0 bench")
	sed -i -e 's#"\(rtl\|tb\|model\)/#"$(A1_DIR)/\1/#g' $@

$(A1_RTL_SOURCES): $(A1_DIR)/design.json

# The same at 1 GHz, for the configuration of that grade
$(A1_DIR)/grade_1ghz/design.json: $(A1_DIR)/design.json scripts/grade_design.py
	mkdir -p $(@D)
	python3 scripts/grade_design.py $< $(GRADE_1GHZ_PERIOD) $@

# Synthesis of the patched RTL
# It is no part of the layout, which stays A0's: sign-off compares the ECO's
# netlist with it. The synthesis script reads rtl/ and constraints/ from the
# folder it runs in, so it runs in the copy.
$(A1_NETLIST): $(A1_DIR)/design.json
	rm -rf $(A1_DIR)/synth
	mkdir -p $(A1_DIR)/synth
	( cd $(A1_DIR) && $(call synthesize,synth) ) || { tail -20 $(A1_DIR)/synth/synth.log; exit 1; }

# ECO stage
# Four steps, in a1/eco and then a1/final:
# - flow/eco.tcl edits A0's final database and writes the patched layout,
#   in which the touched nets have no wires;
# - flow/eco_route.tcl routes the touched nets in a scratch session, with
#   every other net held as a special net, on the layers that it names;
# - flow/eco_splice.py puts their wires into the patched layout and lists
#   the nets whose V1 cuts changed (frozen_except.txt);
# - flow/eco_final.tcl writes the database, DEF, netlist, constraints and
#   SPEF of a1/final, with the timing of the changed paths.
# The routing session must end with no violation.
A1_ECO := $(A1_DIR)/eco
A1_ECO_SCRIPTS := flow/eco.tcl flow/eco_route.tcl flow/eco_splice.py flow/eco_final.tcl

$(STAMPS)/a1_eco.sha: $(A0_ODB) FORCE
	@$(call content_stamp,$(A0_ODB) $(FINAL_DIR)/$(DESIGN).def $(FINAL_DIR)/$(DESIGN).spef $(A1_ECO_SCRIPTS) \
	  $(FLOW_COMMON) $(FLOW_LATE) $(CONSTRAINTS))

# The GDS of a1/final stays: its own stamp holds the DEF's content, from
# which make decides on a new GDS after this recipe.
$(A1_ODB): $(STAMPS)/a1_eco.sha
	rm -rf $(A1_ECO)
	mkdir -p $(A1_FINAL) $(A1_ECO)
	find $(A1_FINAL) -mindepth 1 ! -name $(DESIGN).gds -delete
	$(LAYOUT_TOOL) -log $(A1_ECO)/eco.log flow/eco.tcl > /dev/null 2>&1 || { tail -20 $(A1_ECO)/eco.log; exit 1; }
	grep -E "^eco:" $(A1_ECO)/eco.log
	$(LAYOUT_TOOL) -log $(A1_ECO)/route.log flow/eco_route.tcl > /dev/null 2>&1 || \
	  { tail -20 $(A1_ECO)/route.log; exit 1; }
	grep -E "^eco_route:" $(A1_ECO)/route.log
	grep "Number of violations" $(A1_ECO)/route.log | tail -1
	test -f $(A1_ECO)/route/drc.rpt && test ! -s $(A1_ECO)/route/drc.rpt || \
	  { echo "a1: the ECO's routing left violations"; head -20 $(A1_ECO)/route/drc.rpt; exit 1; }
	python3 flow/eco_splice.py $(FINAL_DIR)/$(DESIGN).def $(A1_ECO)/patched.def $(A1_ECO)/route/routed.def \
	  $(A1_ECO)/touched_nets.txt $(A1_ECO)/spliced.def $(A1_ECO)/frozen_except.txt $(A1_ECO)/masks.txt
	$(LAYOUT_TOOL) -log $(A1_FINAL)/run.log flow/eco_final.tcl > /dev/null 2>&1 || { tail -20 $(A1_FINAL)/run.log; exit 1; }
	cp $(A1_ECO)/touched_nets.txt $(A1_ECO)/registers.txt $(A1_ECO)/frozen_except.txt $(A1_ECO)/masks.txt $(A1_FINAL)/
	grep -E "^a1/final:" $(A1_FINAL)/run.log
	grep -E "^final: [a-z]+ corner, worst" $(BUILD)/final/run.log

$(addprefix $(A1_FINAL)/$(DESIGN).,def v spef sdc) $(A1_FINAL)/frozen_except.txt $(A1_FINAL)/masks.txt: $(A1_ODB)

# The nets of frozen_except.txt into the [frozen] table of the A1
# configuration, whose committed list must name the same nets
a1-frozen-except: $(A1_ODB)
	tclsh flow/frozen_except.tcl $(A1_FINAL)/frozen_except.txt signoff/revision_a1.toml

# The committed list against the build's ECO record: make signoff runs this
# first and stops before the sign-off where they differ. The bad input is a
# copy of the configuration whose list lacks its first net.
a1-frozen-check: $(A1_ODB)
	tclsh flow/frozen_except.tcl $(A1_FINAL)/frozen_except.txt signoff/revision_a1.toml check

a1-frozen-check-bad: $(A1_ODB)
	mkdir -p $(A1_DIR)/frozen_check_bad
	sed '/^except = \[/s/^except = \["[^"]*", /except = [/' signoff/revision_a1.toml \
	  > $(A1_DIR)/frozen_check_bad/revision_a1.toml
	! cmp -s signoff/revision_a1.toml $(A1_DIR)/frozen_check_bad/revision_a1.toml
	! tclsh flow/frozen_except.tcl $(A1_FINAL)/frozen_except.txt $(A1_DIR)/frozen_check_bad/revision_a1.toml check

.PHONY: a1-frozen-check a1-frozen-check-bad

# The GDS of $(A1_FINAL) comes from the layout stages' rule for a final
# folder (flow/views.mk).

# Spare count
# Both databases are listed cell by cell and compared: no cell may be
# added, moved, resized or removed, only spares may take new logic, and
# neither change may use more than 30 of them.
A1_COUNT_DIR := $(A1_DIR)/spare_count
A1_CHANGES := A:a1_dropout_ B:a1_edge_
A1_GATE_LIMIT := 30

# $(call cell_dump,DATABASE,LIST)
cell_dump = mkdir -p $(A1_COUNT_DIR) && CELL_DUMP_ODB=$(1) CELL_DUMP_OUT=$(2) \
  $(LAYOUT_TOOL) -log $(2).log scripts/cell_dump.tcl > /dev/null 2>&1 || { tail -5 $(2).log; exit 1; }

$(A1_COUNT_DIR)/a0.cells: $(A0_ODB) scripts/cell_dump.tcl
	$(call cell_dump,$(A0_ODB),$@)

$(A1_COUNT_DIR)/a1.cells: $(A1_ODB) scripts/cell_dump.tcl
	$(call cell_dump,$(A1_ODB),$@)

$(A1_COUNT_DIR)/report.txt: $(A1_COUNT_DIR)/a0.cells $(A1_COUNT_DIR)/a1.cells scripts/spare_count.tcl
	tclsh scripts/spare_count.tcl $(A1_COUNT_DIR)/a0.cells $(A1_COUNT_DIR)/a1.cells $(A1_GATE_LIMIT) $(A1_CHANGES) > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@
	cat $@

# The count must fail on copies of the A1 list with one fault each
a1-count-bad: $(A1_COUNT_DIR)/a0.cells $(A1_COUNT_DIR)/a1.cells
	tests/eco/spare_count_bad.sh $(A1_COUNT_DIR)/a0.cells $(A1_COUNT_DIR)/a1.cells $(A1_DIR)/spare_count_bad

# Layers at M1 and below
# Both GDS files are compared layer by layer. Only the metal and via layers
# from V1 up may differ: V1 21, M2 20, V2 25, and from M3 on 30, 35 to 90,
# 95, as the kit's KLayout layer map numbers them.
A1_FREE_LAYERS := 20,21,25,30,35,40,45,50,55,60,65,70,75,80,85,90,95

A1_LAYER_REPORT ?= $(A1_DIR)/layer_compare.txt

$(A1_LAYER_REPORT): $(FINAL_GDS) $(A1_GDS) scripts/layer_compare.py
	$(PYTHON_EXE) scripts/layer_compare.py $(FINAL_GDS) $(A1_GDS) $(A1_FREE_LAYERS) > $@.new 2>&1 || { tail -5 $@.new; exit 1; }
	mv $@.new $@
	tail -1 $@

# The comparison must fail on copies of the A1 GDS with one fault each
a1-layers-bad: $(FINAL_GDS) $(A1_GDS)
	PYTHON_EXE=$(PYTHON_EXE) tests/eco/layer_compare_bad.sh $(FINAL_GDS) $(A1_GDS) $(A1_FREE_LAYERS) $(A1_DIR)/layer_compare_bad

# Equivalence of the ECO's netlist with the patched RTL
# As for A0, in the real build folder, scan in functional mode. The
# reference is built in the copy, whose rtl/ is the patched one.
# The hints are the stages of the patched RTL's synthesis, with each register
# renamed to its instance in the ECO's netlist: A0's name, or for EDGE the
# spare that the ECO stage lists in registers.txt. The resynthesis names 25
# of A0's registers otherwise (port_soft[0]$_SDFF_PP0_), and with A0's own
# stages the search stops undecided.
A1_EQUIV_DIR = $(shell mkdir -p $(A1_DIR) && cd $(A1_DIR) && pwd -P)/equivalence
A1_REGISTERS := $(A1_FINAL)/registers.txt

$(A1_REGISTERS): $(A1_ODB)

$(STAMPS)/a1_equivalence.sha: $(A1_ODB) $(A1_NETLIST) $(NETLIST) $(A1_DIR)/design.json FORCE
	@$(call content_stamp,$(A1_FINAL)/$(DESIGN).v $(A1_REGISTERS) $(A1_RTL_SOURCES) $(A1_NETLIST) $(NETLIST) \
	  $(EQUIV_JOB_TEMPLATE) $(EQUIV_PORT_REMOVAL) $(EQUIV_HINT_NAMES) $(EQUIV_LIBS))

$(A1_DIR)/equivalence.passed: $(STAMPS)/a1_equivalence.sha
	rm -rf $(A1_EQUIV_DIR)
	mkdir -p $(A1_EQUIV_DIR)/in
	cd $(A1_DIR) && $(call equivalence_reference,$(A1_EQUIV_DIR)/in/reference.v) > $(A1_EQUIV_DIR)/reference.log 2>&1
	tclsh $(EQUIV_PORT_REMOVAL) $(A1_FINAL)/$(DESIGN).v $(DESIGN) scan_out $(A1_EQUIV_DIR)/in/netlist.v
	cp -r $(A1_DIR)/synth/stages $(A1_EQUIV_DIR)/in/stages
	$(call equivalence_hint_names,$(SYNTH_DIR)/stages,$(A1_REGISTERS),$(A1_EQUIV_DIR)/in/stages)
	$(call equivalence_job,$(A1_EQUIV_DIR))
	$(call equivalence_check,$(A1_EQUIV_DIR)) || { tail -3 $(A1_EQUIV_DIR)/run.log; exit 1; }
	{ echo $(A1_FINAL)/$(DESIGN).v; tail -1 $(A1_EQUIV_DIR)/run.log; } > $@
	cat $@

# Sign-off of A1 with its own configuration
A1_SIGNOFF_BUILD := $(patsubst build/%,%,$(BUILD))

.PHONY: a1 a1-sources a1-synth a1-count a1-count-bad a1-layers a1-layers-bad a1-equivalence a1-signoff \
  a1-frozen-except a1-masks a1-masks-bad
a1-sources: $(A1_DIR)/design.json
a1-synth: $(A1_NETLIST)
a1: $(A1_GDS)
a1-count: $(A1_COUNT_DIR)/report.txt
a1-layers: $(A1_LAYER_REPORT)
a1-equivalence: $(A1_DIR)/equivalence.passed

a1-signoff: a1 a1-synth a1-count a1-layers a1-equivalence
	signoff run signoff/$(DESIGN)_a1.toml -D build=$(A1_SIGNOFF_BUILD) > $(A1_DIR)/signoff.log 2>&1; \
	  status=$$?; tail -3 $(A1_DIR)/signoff.log; exit $$status

include tests/unit/unit.mk

# Changed masks
# A0's and A1's GDS compared mask by mask above M1: the list of masks that
# differ is the respin's cost. None may differ but those on which the
# touched nets have wiring in A0 or A1 (masks.txt of the ECO stage).
$(A1_DIR)/mask_compare.txt: $(FINAL_GDS) $(A1_GDS) $(A1_FINAL)/masks.txt scripts/mask_compare.py
	$(PYTHON_EXE) scripts/mask_compare.py $(FINAL_GDS) $(A1_GDS) $$(cat $(A1_FINAL)/masks.txt) > $@.new 2>&1 || \
	  { tail -5 $@.new; exit 1; }
	mv $@.new $@
	tail -2 $@

# The comparison must fail on a copy of the A1 GDS with a shape added on a
# mask that the change may not alter
a1-masks-bad: $(FINAL_GDS) $(A1_GDS) $(A1_FINAL)/masks.txt
	PYTHON_EXE=$(PYTHON_EXE) tests/eco/mask_compare_bad.sh $(FINAL_GDS) $(A1_GDS) $$(cat $(A1_FINAL)/masks.txt) \
	  $(A1_DIR)/mask_compare_bad

a1-masks: $(A1_DIR)/mask_compare.txt

# Width of the frozen exception
# On copies of A1's final DEF, one M1 wire is added to a net outside the
# exception list and the same wire to a listed net. The sign-off command's
# frozen check must fail on the first; on the second, make a1-layers must
# fail on the copy's GDS. Both outcomes, and what the command said of the
# listed net, land in $(A1_DIR)/except_probe/report.txt. The configuration
# names the patched sources and netlist, which must exist for its runs.
a1-except-probe: $(A1_ODB) $(FINAL_GDS) $(A1_DIR)/design.json $(A1_NETLIST)
	PYTHON_EXE=$(PYTHON_EXE) MAKE="$(MAKE)" tests/eco/except_probe.sh $(A1_FINAL)/$(DESIGN).def \
	  $(A1_FINAL)/frozen_except.txt signoff/$(DESIGN)_a1.toml $(A1_SIGNOFF_BUILD) $(A1_DIR)/except_probe

.PHONY: a1-except-probe

# Hold at FF on the paths that A1 changes
# Reads the output of a whole sign-off run of each revision (make signoff),
# the clock pins that A0's hold repair gave the reserve, and the ECO stage's
# rerouted nets and spare flops. It fails where A1's hold at FF is below zero
# on one of these paths, and notes any path that lost more than the reserve.
A0_SIGNOFF_OUT ?= build/signoff/$(DESIGN)
A1_SIGNOFF_OUT ?= build/signoff/$(DESIGN)_a1
A1_HOLD_RESERVE := $(shell sed -n 's/^set eco_hold_reserve \([0-9.]*\)$$/\1/p' flow/corners.tcl)
A1_HOLD_INPUTS = $(BUILD)/grt/reserve_pins.txt $(A1_ECO) $(A1_FINAL)/$(DESIGN).def $(A0_SIGNOFF_OUT) \
  $(A1_SIGNOFF_OUT) $(A1_HOLD_RESERVE)

a1-hold: $(A1_ODB)
	python3 scripts/eco_hold.py $(A1_HOLD_INPUTS) > $(A1_DIR)/eco_hold.txt 2>&1; \
	  status=$$?; cat $(A1_DIR)/eco_hold.txt; exit $$status

a1-hold-bad: $(A1_ODB)
	tests/eco/eco_hold_bad.sh $(A1_DIR)/eco_hold_bad $(A1_HOLD_INPUTS)

.PHONY: a1-hold a1-hold-bad
