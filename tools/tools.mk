# Tool commands for the top Makefile: synthesis with gatesyn, layout with
# laypnr, simulation with poppy and equivalence with eqcheck

SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr -no_init -no_splash -threads 8 -exit
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

# Own options of laypnr in the stages after placement
export LAYOUT_HOOKS := tools/layout_hooks.tcl

# Versions, which every content stamp holds
TOOL_VERSIONS := $(shell gatesyn --version; laypnr -version; poppy --version; eqcheck --version)

# Synthesis: $(call synthesize,OUT_DIR)
synthesize = gatesyn tools/synth.tcl $(1) > $(1)/synth.log 2>&1

# Liberty that the netlists use: slow corner, RVT, LVT and the SRAM views
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_LIBS := $(foreach vt,RVT LVT,\
  $(foreach group,AO OA SIMPLE,$(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz) \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(LIB_DIR)/fakeram7_256x32.lib $(LIB_DIR)/fakeram7_256x256.lib

# Equivalence reference: the RTL as word-level cells, without scan_out
# $(call equivalence_reference,OUT_FILE)
equivalence_reference = gatesyn ref --top $(DESIGN) $(addprefix --lib ,$(SYNTH_LIBS)) \
  --remove-port scan_out --findings $(1).findings -o $(1) $(RTL_SOURCES)

# Equivalence job template and the netlist edit that takes a port off
EQUIV_JOB_TEMPLATE := tools/eqcheck.yaml.in
EQUIV_PORT_REMOVAL := tools/remove_port.tcl

# Equivalence job from tools/eqcheck.yaml.in, run in its own real folder
# The layout's repair may also take SLVT cells, so their views are read too.
# $(call equivalence_job,JOB_DIR)
EQUIV_LIBS := $(SYNTH_LIBS) \
  $(foreach group,AO OA SIMPLE,$(LIB_DIR)/asap7sc7p5t_$(group)_SLVT_SS_nldm_211120.lib.gz) \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib
empty :=
space := $(empty) $(empty)
comma := ,
EQUIV_LIBERTY := [$(subst $(space),$(comma)$(space),$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]
equivalence_job = sed -e "s|@TOP@|$(DESIGN)|" -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" \
  tools/eqcheck.yaml.in > $(1)/job.yaml
equivalence_check = cd $(1) && eqcheck --config job.yaml > run.log 2>&1

# Stage hints of a resynthesis for an ECO netlist, whose registers keep the
# base netlist's names or a spare's
# $(call equivalence_hint_names,BASE_STAGES,ADDED_REGISTERS,STAGES)
EQUIV_HINT_NAMES := tools/ladder_names.tcl
equivalence_hint_names = tclsh $(EQUIV_HINT_NAMES) $(1)/ladder.txt $(2) $(3)/ladder.txt

# Four-state simulation of a file list that also holds the plusargs
# Netlists run from X with the kit's cell models, their specify blocks off.
# $(call simulate_four_state,FILE_LIST,TOP,LOG)
SIM_FOUR_STATE := poppy sim -nospecify --timescale 1ns/1ps --threads 4 --seed 1
simulate_four_state = $(SIM_FOUR_STATE) -f $(1) --top $(2) > $(3) 2>&1

# Bench binary of the simulator's two-state build, whose options follow
# Verilator's: a file list (-f) and its top, plus further options such as a
# parameter of the top (-GNAME=VALUE); the binary takes the bench's plusargs.
# Its build folder holds the simulator's own files and is never committed.
# $(call build_bench_binary,OUT_DIR,FILE_LIST,TOP,OPTIONS)
SIM_TWO_STATE := poppy verilate --binary --timing -j 8 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style
build_bench_binary = rm -rf $(1) && mkdir -p $(1) && \
  $(SIM_TWO_STATE) --top-module $(3) $(4) --Mdir $(1) -o bench -f $(2) > $(1)/build.log 2>&1 || \
  { tail -20 $(1)/build.log; exit 1; }
