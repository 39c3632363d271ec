# Layout stages from the floorplan to the final database
# Each stage reads the previous stage's checkpoint and writes its own, with a
# DEF beside it, in $(BUILD)/STAGE/.

FLOW_COMMON := flow/settings.tcl flow/load.tcl
FLOW_DEF := $(BUILD)/place/$(DESIGN).def
FLOW_NETLIST := $(BUILD)/place/$(DESIGN).v
export PLACE_DEF := $(FLOW_DEF)

# Kit files that the stages, the views and the GDS merge read
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LAYOUT_KIT := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
  $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
  $(sort $(wildcard $(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*VT_*_nldm_,211120.lib.gz 220122.lib.gz 220123.lib))) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib \
  $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/openRoad/make_tracks.tcl $(PLATFORM_DIR)/rcx_patterns.rules \
  $(PLATFORM_DIR)/KLayout/asap7.lyt
KIT_STAMP := $(STAMPS)/kit.sha

# A missing input must stop the stamp, since the Makefile's content_stamp
# would hash its name alone.
layout_stamp = ls $(1) > /dev/null && $(call content_stamp,$(1))

$(KIT_STAMP): FORCE
	@$(call layout_stamp,$(LAYOUT_KIT))

stage_checkpoint = $(BUILD)/$(1)/$(DESIGN).odb

# $(call layout_stage,STAGE,SCRIPT,INPUTS)
# A stage reruns when its stamp changes. The stamp holds the content of its
# scripts, the kit, the tool versions and INPUTS, the files that it reads
# beside its scripts with the previous checkpoint among them. Dates play no
# part, and a stage whose output comes out the same stops the rerun there.
define layout_stage
$(STAMPS)/$(1).sha: $(3) $(KIT_STAMP) FORCE
	@$$(call layout_stamp,$(3) flow/$(2).tcl $(FLOW_COMMON) $(KIT_STAMP))

$(call stage_checkpoint,$(1)): $(STAMPS)/$(1).sha
	rm -rf $(BUILD)/$(1)
	mkdir -p $(BUILD)/$(1)
	$(LAYOUT_TOOL) -log $(BUILD)/$(1)/run.log flow/$(2).tcl > /dev/null 2>&1 || { tail -20 $(BUILD)/$(1)/run.log; exit 1; }
endef

$(eval $(call layout_stage,floorplan,floorplan,$(NETLIST) $(CONSTRAINTS)))
$(eval $(call layout_stage,scan_swap,scan_swap,$(call stage_checkpoint,floorplan)))
$(eval $(call layout_stage,taps,taps,$(call stage_checkpoint,scan_swap)))
$(eval $(call layout_stage,pdn,pdn,$(call stage_checkpoint,taps)))
$(eval $(call layout_stage,global_place,global_place,$(call stage_checkpoint,pdn)))
$(eval $(call layout_stage,spares,spares,$(call stage_checkpoint,global_place)))
$(eval $(call layout_stage,scan_stitch,scan_stitch,$(call stage_checkpoint,spares) flow/scan_flops.tcl))
$(eval $(call layout_stage,place,detail_place,$(call stage_checkpoint,scan_stitch) flow/corners.tcl $(LAYOUT_HOOKS) flow/vt_swap.tcl flow/slvt_instances.txt))

$(FLOW_DEF) $(FLOW_NETLIST): $(call stage_checkpoint,place)

# Clock tree to the final database
# Detailed routing reads the global router's guides beside its checkpoint.
FLOW_LATE := flow/corners.tcl $(LAYOUT_HOOKS)
ROUTE_GUIDES := $(BUILD)/grt/$(DESIGN).guide
$(eval $(call layout_stage,cts,clock_tree,$(call stage_checkpoint,place) $(FLOW_LATE) flow/scan_order.tcl flow/scan_flops.tcl flow/tap_corrections.tcl))
$(eval $(call layout_stage,grt,global_route,$(call stage_checkpoint,cts) $(FLOW_LATE) flow/tap_corrections.tcl))
$(ROUTE_GUIDES): $(call stage_checkpoint,grt)
$(eval $(call layout_stage,fill,fill,$(call stage_checkpoint,grt) $(FLOW_LATE)))
$(eval $(call layout_stage,route,detail_route,$(call stage_checkpoint,fill) $(ROUTE_GUIDES) $(FLOW_LATE)))
$(eval $(call layout_stage,final,final,$(call stage_checkpoint,route) $(FLOW_LATE)))

# The final stage also writes the DEF, netlist, SPEF and SDC beside its
# database.
FINAL_DIR := $(BUILD)/final
FINAL_GDS := $(FINAL_DIR)/$(DESIGN).gds

# GDS of a final folder: its DEF with the kit's cell layouts, in an
# open-tool session
# $(call final_gds,FINAL_FOLDER,STAMP_NAME)
PYTHON_EXE ?= python3
define final_gds
$(STAMPS)/$(2).sha: $(1)/$(DESIGN).odb $(KIT_STAMP) FORCE
	@$$(call layout_stamp,$(1)/$(DESIGN).def flow/gds.py $(KIT_STAMP))

$(1)/$(DESIGN).gds: $(STAMPS)/$(2).sha
	$(PYTHON_EXE) flow/gds.py $(1)/$(DESIGN).def $$@ > $(1)/gds.log 2>&1 || { tail -5 $(1)/gds.log; exit 1; }
	tail -1 $(1)/gds.log
endef

$(eval $(call final_gds,$(FINAL_DIR),gds))

.PHONY: floorplan global_place place floorplan-check floorplan-check-bad layout-pictures
floorplan: $(call stage_checkpoint,pdn)
global_place: $(call stage_checkpoint,global_place)
place: $(FLOW_DEF)

.PHONY: cts grt route final gds power-sources route-pictures
cts: $(call stage_checkpoint,cts)
grt: $(call stage_checkpoint,grt)
route: $(call stage_checkpoint,route)
final: $(call stage_checkpoint,final)
gds: $(FINAL_GDS)

# Bump sites of the power grid into the sign-off configuration
power-sources: $(call stage_checkpoint,pdn)
	tclsh flow/power_sources.tcl $(BUILD)/pdn/power_sources.toml signoff/block.toml

# Floorplan and scan check on the placed design
floorplan-check: $(FLOW_DEF)
	mkdir -p $(BUILD)/floorplan_check
	$(LAYOUT_TOOL) -log $(BUILD)/floorplan_check/run.log scripts/check_floorplan.tcl > /dev/null 2>&1 || { grep "^check_floorplan:" $(BUILD)/floorplan_check/run.log; exit 1; }
	grep "^check_floorplan:" $(BUILD)/floorplan_check/run.log

# The same check must fail on a placed DEF with one fault put in
floorplan-check-bad: $(FLOW_DEF)
	LAYOUT_TOOL="$(LAYOUT_TOOL)" tests/floorplan/bad_inputs.sh $(FLOW_DEF) $(BUILD)/floorplan_check_bad

# Layout pictures, drawn by OpenROAD from a DEF
# $(call draw_layout,DEF,LAYERS,WIDTH,PNG,LOG)
ROUTED_LAYERS := M3,M4,M5,M6,M7
GRID_LAYERS := M5,M7,M8,M9
draw_layout = PICTURE_DEF=$(1) PICTURE_LAYERS=$(2) PICTURE_WIDTH=$(3) PICTURE_PNG=$(4) \
  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl >> $(5) 2>&1 || { tail -5 $(5); exit 1; }

# Pictures for the documents, from the placed DEF
layout-pictures: $(FLOW_DEF)
	rm -f $(BUILD)/place/picture.log
	$(call draw_layout,$(FLOW_DEF),,2000,doc/layout/placed.png,$(BUILD)/place/picture.log)
	$(call draw_layout,$(FLOW_DEF),,1100,doc/layout/placed_small.png,$(BUILD)/place/picture.log)
	$(call draw_layout,$(BUILD)/pdn/$(DESIGN).def,$(GRID_LAYERS),1600,doc/layout/power_grid.png,$(BUILD)/place/picture.log)

# Pictures of the routed design
route-pictures: $(call stage_checkpoint,final)
	rm -f $(FINAL_DIR)/picture.log
	$(call draw_layout,$(FINAL_DIR)/$(DESIGN).def,$(ROUTED_LAYERS),800,doc/layout/routed.png,$(FINAL_DIR)/picture.log)

# Run records
# 'make run-record RUN=NAME SIGNOFF_OUT=FOLDER' writes runs/excerpts/NAME.rst
# and the layout picture beside it, from the output folder of a whole
# sign-off run and the layout build (BUILD) that the run judged. Nothing is
# rebuilt, so BUILD may name a read-only build.
RECORD_DEF ?= $(FINAL_DIR)/$(DESIGN).def
RECORD_ROUTE ?= $(BUILD)/grt
RECORD_WORK ?= build/records

.PHONY: run-record run-record-bad
run-record:
	@test -n "$(RUN)" -a -n "$(SIGNOFF_OUT)" || { echo "run-record: name RUN and SIGNOFF_OUT"; exit 1; }
	mkdir -p runs/excerpts $(RECORD_WORK)
	rm -f $(RECORD_WORK)/$(RUN).picture.log
	$(call draw_layout,$(RECORD_DEF),$(ROUTED_LAYERS),600,runs/excerpts/$(RUN).png,$(RECORD_WORK)/$(RUN).picture.log)
	python3 scripts/run_record.py $(SIGNOFF_OUT) $(RECORD_DEF) $(RECORD_ROUTE) runs/excerpts/$(RUN).png runs/excerpts/$(RUN).rst

# The same script must fail on copies of those inputs with one fault each
run-record-bad:
	@test -n "$(SIGNOFF_OUT)" || { echo "run-record-bad: name SIGNOFF_OUT"; exit 1; }
	tests/checks/run_record_bad.sh $(SIGNOFF_OUT) $(RECORD_DEF) $(RECORD_ROUTE) $(RECORD_WORK)/bad

include flow/views.mk

FLOW_TARGETS := place gds views
FLOW_CI_TARGETS := place
FLOW_CHECK_TARGETS := floorplan-check floorplan-check-bad pin-order-bad
