# Layout targets, included by the top-level Makefile
#
# The router's executable comes from the tools include as PNR_EXE.

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_THREADS ?= 8
PICTURE_EXE ?= openroad
PYTHON ?= python3

ASAP7_LEF = $(FLOW_HOME)/platforms/asap7/lef
ASAP7_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_LEFS = $(ASAP7_LEF)/asap7_tech_1x_201209.lef \
    $(foreach vt,L R SL,$(ASAP7_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

PNR_CHECK = @test -x "$(PNR_EXE)" || { echo "PNR_EXE ($(PNR_EXE)) is not an executable"; exit 1; }

# Scale engine
ENGINE_BUILD = $(FLOW_ROOT)/build/scale_engine
ENGINE_NETLIST ?= $(ENGINE_BUILD)/synth/scale_engine.v
ENGINE_RESULTS = $(ENGINE_BUILD)/flow/results
ENGINE_CONFIG = $(FLOW_ROOT)/flow/scale_engine/config.mk
ENGINE_LEFS = $(CELL_LEFS) $(ASAP7_LEF)/fakeram_256x128.lef

# Top
TOP_BUILD = $(FLOW_ROOT)/build/tld
TOP_NETLIST ?= $(TOP_BUILD)/synth/tld.v
TOP_RESULTS = $(TOP_BUILD)/flow/results
TOP_CONFIG = $(FLOW_ROOT)/flow/tld/config.mk
ENGINE_VIEWS = $(ENGINE_RESULTS)/views
TOP_LEFS = $(CELL_LEFS) $(ASAP7_LEF)/fakeram7_2048x39.lef $(ASAP7_LEF)/fakeram7_256x256.lef \
    $(ENGINE_VIEWS)/scale_engine.lef

# One level through the flow: name, build folder, netlist, flow settings,
# LEFs for the picture, hook scripts, further inputs
#
# The flow would rebuild its own synthesis result from RTL, so the netlist is
# copied in as that result and named old on make's command line (-o). A new
# netlist, new settings or scripts clear the layout stages behind it.
define layout_level
$(1)_ORFS = $$(MAKE) --no-print-directory -f $$(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(4) \
    ENGINE_NETLIST=$$(ENGINE_NETLIST) \
    TOP_NETLIST=$$(TOP_NETLIST) \
    ENGINE_VIEWS=$$(ENGINE_VIEWS) \
    ENGINE_GDS=$$(ENGINE_RESULTS)/6_final.gds \
    OPENROAD_EXE=$$(PNR_EXE) \
    NUM_CORES=$$(FLOW_THREADS) \
    WORK_HOME=$(2)/flow \
    RESULTS_DIR=$(2)/flow/results \
    LOG_DIR=$(2)/flow/logs \
    REPORTS_DIR=$(2)/flow/reports \
    OBJECTS_DIR=$(2)/flow/objects \
    -o $(2)/flow/results/1_2_yosys.v \
    -o $(2)/flow/results/1_2_yosys.sdc

$(2)/flow/results/1_2_yosys.v: $(3)
	mkdir -p $(2)/flow/results
	rm -f $(2)/flow/results/*.odb $(2)/flow/results/*.sdc
	cp $(3) $$@
	cp $$(FLOW_ROOT)/constraints/$(1).sdc $(2)/flow/results/1_2_yosys.sdc

$(2)/flow/results/3_place.odb: $(2)/flow/results/1_2_yosys.v $(4) $(6) $(7) \
    $$(FLOW_ROOT)/constraints/$(1).sdc
	$$(PNR_CHECK)
	rm -f $(2)/flow/results/*.odb $(2)/flow/results/[2-9]_*.sdc $(2)/flow/results/1_synth.sdc
	$$($(1)_ORFS) place

$(2)/flow/results/4_cts.odb: $(2)/flow/results/3_place.odb
	$$(PNR_CHECK)
	$$($(1)_ORFS) cts

$(2)/placed.def: $(2)/flow/results/3_place.odb
	$$(PNR_CHECK)
	ODB_FILE=$$< DEF_FILE=$$@ $$(PNR_EXE) -no_init -threads $$(FLOW_THREADS) -exit $$(FLOW_HOME)/scripts/write_def.tcl

$(2)/placed.png: $(2)/placed.def
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(5)" DEF_FILE=$$< IMAGE_FILE=$$@ \
	    $$(PICTURE_EXE) -no_init -threads $$(FLOW_THREADS) -exit $$(FLOW_ROOT)/flow/scripts/layout_image.tcl
endef

LEVEL_SCRIPTS = $(addprefix $(FLOW_ROOT)/flow/scripts/,pin_rows.tcl check_supplies.tcl scan_swap.tcl scan_stitch.tcl post_cts.tcl pre_cts.tcl sram_clock_tap.tcl \
    scan_reorder.tcl)
ENGINE_SCRIPTS = $(LEVEL_SCRIPTS) $(addprefix $(FLOW_ROOT)/flow/scripts/,engine_pins.tcl engine_macros.tcl engine_pdn.tcl check_placed.tcl)
TOP_SCRIPTS = $(LEVEL_SCRIPTS) $(addprefix $(FLOW_ROOT)/flow/scripts/,tld_plan.tcl tld_pins.tcl tld_macros.tcl tld_pdn.tcl \
    tld_post_pdn.tcl tld_m8.tcl)
ENGINE_VIEW_FILES = $(addprefix $(ENGINE_VIEWS)/,scale_engine.lef scale_engine_slow.lib scale_engine_fast.lib)

$(eval $(call layout_level,scale_engine,$(ENGINE_BUILD),$(ENGINE_NETLIST),$(ENGINE_CONFIG),$(ENGINE_LEFS),$(ENGINE_SCRIPTS)))

$(eval $(call layout_level,tld,$(TOP_BUILD),$(TOP_NETLIST),$(TOP_CONFIG),$(TOP_LEFS),$(TOP_SCRIPTS),$(ENGINE_VIEW_FILES)))

.PHONY: place-engine cts-engine place-top
place-engine: $(ENGINE_BUILD)/placed.def $(ENGINE_BUILD)/placed.png
cts-engine: $(ENGINE_RESULTS)/4_cts.odb
place-top: $(TOP_BUILD)/placed.def $(TOP_BUILD)/placed.png

.PHONY: check-engine-floorplan
check-engine-floorplan: $(ENGINE_BUILD)/placed.def
	$(PYTHON) $(FLOW_ROOT)/checks/floorplan_check.py --def $< \
	    --config $(ENGINE_CONFIG) --netlist $(ENGINE_NETLIST) --lef $(ENGINE_LEFS)

.PHONY: engine-outline
engine-outline: $(ENGINE_NETLIST)
	tclsh $(FLOW_ROOT)/flow/scripts/outline.tcl $< $(ENGINE_LEFS)

# Engine views for the top
# One session per corner. Until the engine is routed, the top starts from the
# views of its clock tree stage, whose latency reads a little high.
ENGINE_VIEW_SOURCE ?= 4_cts
SLOW_CELL_LIBS = $(foreach vt,LVT RVT SLVT,$(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
FAST_CELL_LIBS = $(subst _SS_,_FF_,$(SLOW_CELL_LIBS))
ENGINE_VIEW_RUN = VIEW_ODB=$(ENGINE_RESULTS)/$(ENGINE_VIEW_SOURCE).odb \
    VIEW_SDC=$(FLOW_ROOT)/constraints/scale_engine.sdc FLOW_HOME=$(FLOW_HOME) \
    $(PNR_EXE) -no_init -exit -threads $(FLOW_THREADS) $(FLOW_ROOT)/flow/scripts/block_abstract.tcl

$(ENGINE_VIEWS)/scale_engine_slow.lib $(ENGINE_VIEWS)/scale_engine.lef: $(ENGINE_RESULTS)/$(ENGINE_VIEW_SOURCE).odb
	$(PNR_CHECK)
	mkdir -p $(ENGINE_VIEWS)
	VIEW_LIB_FILES="$(SLOW_CELL_LIBS) $(ASAP7_LIB)/fakeram_256x128.lib" \
	    VIEW_LIB=$(ENGINE_VIEWS)/scale_engine_slow.lib VIEW_LEF=$(ENGINE_VIEWS)/scale_engine.lef $(ENGINE_VIEW_RUN)

$(ENGINE_VIEWS)/scale_engine_fast.lib: $(ENGINE_RESULTS)/$(ENGINE_VIEW_SOURCE).odb
	$(PNR_CHECK)
	mkdir -p $(ENGINE_VIEWS)
	VIEW_LIB_FILES="$(FAST_CELL_LIBS) $(ASAP7_LIB)/fakeram_256x128.lib" \
	    VIEW_LIB=$@ $(ENGINE_VIEW_RUN)

.PHONY: engine-views
engine-views: $(ENGINE_VIEW_FILES)

include $(FLOW_ROOT)/flow/top_backend.mk
include $(FLOW_ROOT)/flow/backend.mk
