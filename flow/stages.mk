# Layout stages from the floorplan to the final database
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

# Clock tree to the final database
FLOW_LATE := flow/corners.tcl $(LAYOUT_HOOKS)
$(eval $(call layout_stage,cts,clock_tree,$(call stage_checkpoint,place) $(FLOW_LATE)))
$(eval $(call layout_stage,grt,global_route,$(call stage_checkpoint,cts) $(FLOW_LATE)))
$(eval $(call layout_stage,fill,fill,$(call stage_checkpoint,grt) $(FLOW_LATE)))
$(eval $(call layout_stage,route,detail_route,$(call stage_checkpoint,fill) $(FLOW_LATE)))
$(eval $(call layout_stage,final,final,$(call stage_checkpoint,route) $(FLOW_LATE)))

# The final stage also writes the DEF, netlist, SPEF and SDC beside its
# database.
FINAL_DIR := $(BUILD)/final
FINAL_GDS := $(FINAL_DIR)/$(DESIGN).gds

# GDS: the final DEF with the kit's cell layouts, in an open-tool session
PYTHON_EXE ?= python3
$(FINAL_GDS): $(call stage_checkpoint,final) flow/gds.py
	$(PYTHON_EXE) flow/gds.py $(FINAL_DIR)/$(DESIGN).def $@ > $(FINAL_DIR)/gds.log 2>&1 || { tail -5 $(FINAL_DIR)/gds.log; exit 1; }
	tail -1 $(FINAL_DIR)/gds.log

# Hand-off views
# Each Liberty model is written in a session of its own corner.
VIEWS_DIR := $(BUILD)/views
VIEW_LIBS := $(foreach corner,SS TT FF,$(VIEWS_DIR)/$(DESIGN)_$(corner).lib)
VIEW_CORNER_SS := slow
VIEW_CORNER_TT := typical
VIEW_CORNER_FF := fast

$(VIEWS_DIR)/$(DESIGN)_%.lib: $(call stage_checkpoint,final) flow/views.tcl $(FLOW_LATE)
	mkdir -p $(VIEWS_DIR)
	VIEW_CORNER=$(VIEW_CORNER_$*) $(LAYOUT_TOOL) -log $(VIEWS_DIR)/$*.log flow/views.tcl > /dev/null 2>&1 || { tail -20 $(VIEWS_DIR)/$*.log; exit 1; }

# The slow corner's session writes the LEF abstract too
$(VIEWS_DIR)/$(DESIGN).lef: $(VIEWS_DIR)/$(DESIGN)_SS.lib
	test -f $@

$(VIEWS_DIR)/$(DESIGN).gds: $(FINAL_GDS)
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(addprefix $(VIEWS_DIR)/$(DESIGN).,v spef sdc): $(call stage_checkpoint,final)
	mkdir -p $(VIEWS_DIR)
	cp $(FINAL_DIR)/$(notdir $@) $@

VIEWS := $(addprefix $(VIEWS_DIR)/$(DESIGN).,gds lef v spef sdc) $(VIEW_LIBS)

.PHONY: floorplan global_place place floorplan-check floorplan-check-bad layout-pictures
floorplan: $(call stage_checkpoint,pdn)
global_place: $(call stage_checkpoint,global_place)
place: $(FLOW_DEF)

.PHONY: cts grt route final gds views power-sources route-pictures
cts: $(call stage_checkpoint,cts)
grt: $(call stage_checkpoint,grt)
route: $(call stage_checkpoint,route)
final: $(call stage_checkpoint,final)
gds: $(FINAL_GDS)
views: $(VIEWS)

# Bump sites of the power grid into the sign-off configuration
power-sources: $(call stage_checkpoint,pdn)
	tclsh flow/power_sources.tcl $(BUILD)/pdn/power_sources.toml signoff/$(DESIGN).toml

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

# Pictures of the routed design
route-pictures: $(call stage_checkpoint,final)
	PICTURE_DEF=$(FINAL_DIR)/$(DESIGN).def PICTURE_LAYERS=M3,M4,M5,M6,M7 PICTURE_WIDTH=800 PICTURE_PNG=doc/layout/routed.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(FINAL_DIR)/picture.log 2>&1

FLOW_TARGETS := place gds views
FLOW_CI_TARGETS := place
FLOW_CHECK_TARGETS := floorplan-check floorplan-check-bad
