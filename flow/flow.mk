# Layout targets, included by the top-level Makefile
#
# The router's executable comes from the tools include as PNR_EXE.

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_THREADS ?= 8
PICTURE_EXE ?= openroad
PYTHON ?= python3

ASAP7_LEF = $(FLOW_HOME)/platforms/asap7/lef
CELL_LEFS = $(ASAP7_LEF)/asap7_tech_1x_201209.lef \
    $(foreach vt,L R SL,$(ASAP7_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Scale engine
ENGINE_BUILD = $(FLOW_ROOT)/build/scale_engine
ENGINE_FLOW = $(ENGINE_BUILD)/flow
ENGINE_RESULTS = $(ENGINE_FLOW)/results
ENGINE_CONFIG = $(FLOW_ROOT)/flow/scale_engine/config.mk
ENGINE_NETLIST ?= $(ENGINE_BUILD)/synth/scale_engine.v
ENGINE_LEFS = $(CELL_LEFS) $(ASAP7_LEF)/fakeram_256x128.lef

# The flow would rebuild its own synthesis result from RTL, so the netlist is
# copied in as that result and named old on make's command line (-o). A new
# netlist clears the layout stages behind it.
ENGINE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(ENGINE_CONFIG) \
    ENGINE_NETLIST=$(ENGINE_NETLIST) \
    OPENROAD_EXE=$(PNR_EXE) \
    NUM_CORES=$(FLOW_THREADS) \
    WORK_HOME=$(ENGINE_FLOW) \
    RESULTS_DIR=$(ENGINE_RESULTS) \
    LOG_DIR=$(ENGINE_FLOW)/logs \
    REPORTS_DIR=$(ENGINE_FLOW)/reports \
    OBJECTS_DIR=$(ENGINE_FLOW)/objects \
    -o $(ENGINE_RESULTS)/1_2_yosys.v \
    -o $(ENGINE_RESULTS)/1_2_yosys.sdc

$(ENGINE_RESULTS)/1_2_yosys.v: $(ENGINE_NETLIST)
	@test -n "$(PNR_EXE)" || { echo "PNR_EXE is not set"; exit 1; }
	mkdir -p $(ENGINE_RESULTS)
	rm -f $(ENGINE_RESULTS)/*.odb $(ENGINE_RESULTS)/*.sdc
	cp $(ENGINE_NETLIST) $@
	cp $(FLOW_ROOT)/constraints/scale_engine.sdc $(ENGINE_RESULTS)/1_2_yosys.sdc

$(ENGINE_RESULTS)/3_place.odb: $(ENGINE_RESULTS)/1_2_yosys.v $(ENGINE_CONFIG) \
    $(wildcard $(FLOW_ROOT)/flow/scripts/*.tcl) $(FLOW_ROOT)/constraints/scale_engine.sdc
	rm -f $(ENGINE_RESULTS)/*.odb $(ENGINE_RESULTS)/[2-9]_*.sdc $(ENGINE_RESULTS)/1_synth.sdc
	$(ENGINE_ORFS) place

$(ENGINE_BUILD)/placed.def: $(ENGINE_RESULTS)/3_place.odb
	ODB_FILE=$< DEF_FILE=$@ $(PNR_EXE) -no_init -exit $(FLOW_HOME)/scripts/write_def.tcl

$(ENGINE_BUILD)/placed.png: $(ENGINE_BUILD)/placed.def
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(ENGINE_LEFS)" DEF_FILE=$< IMAGE_FILE=$@ \
	    $(PICTURE_EXE) -no_init -exit $(FLOW_ROOT)/flow/scripts/layout_image.tcl

.PHONY: place-engine
place-engine: $(ENGINE_BUILD)/placed.def $(ENGINE_BUILD)/placed.png

.PHONY: check-engine-floorplan
check-engine-floorplan: $(ENGINE_BUILD)/placed.def
	$(PYTHON) $(FLOW_ROOT)/checks/floorplan_check.py --def $< \
	    --config $(ENGINE_CONFIG) --netlist $(ENGINE_NETLIST) --lef $(ENGINE_LEFS)

.PHONY: engine-outline
engine-outline: $(ENGINE_NETLIST)
	tclsh $(FLOW_ROOT)/flow/scripts/outline.tcl $< $(ENGINE_LEFS)
