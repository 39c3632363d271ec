# Layout stages from the floorplan to detailed placement
# Each stage reads the previous stage's checkpoint and writes its own, with a
# DEF beside it, in $(BUILD)/STAGE/.

FLOW_COMMON := flow/settings.tcl flow/load.tcl
FLOW_DEF := $(BUILD)/place/$(DESIGN).def
FLOW_NETLIST := $(BUILD)/place/$(DESIGN).v
export PLACE_DEF := $(FLOW_DEF)

# $(call layout_stage,STAGE,SCRIPT,INPUTS)
define layout_stage
$(BUILD)/$(1)/$(DESIGN).odb: $(3) flow/$(2).tcl $(FLOW_COMMON)
	rm -rf $(BUILD)/$(1)
	mkdir -p $(BUILD)/$(1)
	$(LAYOUT_TOOL) -log $(BUILD)/$(1)/run.log flow/$(2).tcl > /dev/null 2>&1 || { tail -20 $(BUILD)/$(1)/run.log; exit 1; }
endef

stage_checkpoint = $(BUILD)/$(1)/$(DESIGN).odb

$(eval $(call layout_stage,floorplan,floorplan,$(NETLIST) $(CONSTRAINTS)))
$(eval $(call layout_stage,scan_swap,scan_swap,$(call stage_checkpoint,floorplan)))
$(eval $(call layout_stage,taps,taps,$(call stage_checkpoint,scan_swap)))
$(eval $(call layout_stage,pdn,pdn,$(call stage_checkpoint,taps)))
$(eval $(call layout_stage,global_place,global_place,$(call stage_checkpoint,pdn)))
$(eval $(call layout_stage,spares,spares,$(call stage_checkpoint,global_place)))
$(eval $(call layout_stage,scan_stitch,scan_stitch,$(call stage_checkpoint,spares)))
$(eval $(call layout_stage,place,detail_place,$(call stage_checkpoint,scan_stitch)))

$(FLOW_DEF) $(FLOW_NETLIST): $(call stage_checkpoint,place)

.PHONY: floorplan global_place place floorplan-check floorplan-check-bad layout-pictures
floorplan: $(call stage_checkpoint,pdn)
global_place: $(call stage_checkpoint,global_place)
place: $(FLOW_DEF)

# Floorplan and scan check on the placed design
floorplan-check: $(FLOW_DEF)
	mkdir -p $(BUILD)/floorplan_check
	$(LAYOUT_TOOL) -log $(BUILD)/floorplan_check/run.log scripts/check_floorplan.tcl > /dev/null 2>&1 || { grep "^check_floorplan:" $(BUILD)/floorplan_check/run.log; exit 1; }
	grep "^check_floorplan:" $(BUILD)/floorplan_check/run.log

# The same check must fail on a placed DEF with one fault put in
floorplan-check-bad: $(FLOW_DEF)
	LAYOUT_TOOL="$(LAYOUT_TOOL)" tests/floorplan/bad_inputs.sh $(FLOW_DEF) $(BUILD)/floorplan_check_bad

# Pictures for the documents, from the placed DEF
layout-pictures: $(FLOW_DEF)
	PICTURE_DEF=$(FLOW_DEF) PICTURE_LAYERS= PICTURE_WIDTH=2000 PICTURE_PNG=doc/layout/placed.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(BUILD)/place/picture.log 2>&1
	PICTURE_DEF=$(FLOW_DEF) PICTURE_LAYERS= PICTURE_WIDTH=1100 PICTURE_PNG=doc/layout/placed_small.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl >> $(BUILD)/place/picture.log 2>&1
	PICTURE_DEF=$(BUILD)/pdn/$(DESIGN).def PICTURE_LAYERS=M5,M7,M8,M9 PICTURE_WIDTH=1600 PICTURE_PNG=doc/layout/power_grid.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl >> $(BUILD)/place/picture.log 2>&1

FLOW_TARGETS := place
FLOW_CI_TARGETS := place
FLOW_CHECK_TARGETS := floorplan-check floorplan-check-bad
