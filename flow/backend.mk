# Engine back end after placement: global and detailed routing, GDS, views,
# figures and sign-off runs
#
# Each stage saves its database under build/scale_engine/flow/results and is
# redone only when the stage before it changed. The clock tree is the flow's
# own cts stage (cts-engine), with the hooks named in the engine's settings.

ENGINE_ROUTED_DEF = $(ENGINE_RESULTS)/6_final.def
ENGINE_ROUTED_PICTURE = $(ENGINE_BUILD)/routed.png
ENGINE_FIGURES = $(ENGINE_BUILD)/figures
SIGNOFF ?= signoff

# Stages
$(ENGINE_RESULTS)/5_1_grt.odb: $(ENGINE_RESULTS)/4_cts.odb
	$(PNR_CHECK)
	$(scale_engine_ORFS) grt

$(ENGINE_RESULTS)/5_route.odb: $(ENGINE_RESULTS)/5_1_grt.odb
	$(PNR_CHECK)
	$(scale_engine_ORFS) route

# Final database, DEF, netlist, parasitics and GDS
$(ENGINE_RESULTS)/6_final.odb $(ENGINE_ROUTED_DEF) $(ENGINE_RESULTS)/6_final.gds &: $(ENGINE_RESULTS)/5_route.odb
	$(PNR_CHECK)
	$(scale_engine_ORFS) finish

$(ENGINE_ROUTED_PICTURE): $(ENGINE_ROUTED_DEF)
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(ENGINE_LEFS)" DEF_FILE=$< IMAGE_FILE=$@ \
	    $(PICTURE_EXE) -no_init -threads $(FLOW_THREADS) -exit $(FLOW_ROOT)/flow/scripts/routed_image.tcl

.PHONY: grt-engine route-engine final-engine
grt-engine: $(ENGINE_RESULTS)/5_1_grt.odb
route-engine: $(ENGINE_RESULTS)/5_route.odb
final-engine: $(ENGINE_RESULTS)/6_final.gds $(ENGINE_ROUTED_PICTURE)

# Views of the routed engine
# The view rules of the placement flow, on the final database with its
# extracted parasitics, and a typical view beside the slow and fast ones.
TYPICAL_CELL_LIBS = $(subst _SS_,_TT_,$(SLOW_CELL_LIBS))

$(ENGINE_VIEWS)/scale_engine_typical.lib: $(ENGINE_RESULTS)/$(ENGINE_VIEW_SOURCE).odb
	$(PNR_CHECK)
	mkdir -p $(ENGINE_VIEWS)
	VIEW_LIB_FILES="$(TYPICAL_CELL_LIBS) $(ASAP7_LIB)/fakeram_256x128.lib" \
	    VIEW_LIB=$@ $(ENGINE_VIEW_RUN)

.PHONY: engine-final-views
engine-final-views: $(ENGINE_RESULTS)/6_final.odb
	VIEW_SPEF=$(ENGINE_RESULTS)/6_final.spef $(MAKE) --no-print-directory \
	    ENGINE_VIEW_SOURCE=6_final engine-views $(ENGINE_VIEWS)/scale_engine_typical.lib

# Figures of a saved stage, as build/scale_engine/figures/STAGE.txt
STAGE ?= 6_final
.PHONY: engine-figures
engine-figures: $(ENGINE_RESULTS)/$(STAGE).odb
	$(PNR_CHECK)
	mkdir -p $(ENGINE_FIGURES)
	SLOW_LIB_FILES="$(SLOW_CELL_LIBS) $(ASAP7_LIB)/fakeram_256x128.lib" \
	    FAST_LIB_FILES="$(FAST_CELL_LIBS) $(ASAP7_LIB)/fakeram_256x128.lib" \
	    REPORT_ODB=$< REPORT_SDC=$(ENGINE_RESULTS)/$(STAGE).sdc \
	    REPORT_FILE=$(ENGINE_FIGURES)/$(STAGE).txt FLOW_HOME=$(FLOW_HOME) \
	    $(PNR_EXE) -no_init -exit -threads $(FLOW_THREADS) $(FLOW_ROOT)/flow/scripts/stage_report.tcl
	cat $(ENGINE_FIGURES)/$(STAGE).txt

# Sign-off of the routed engine
# The layout and timing groups first; the decks take longest and come after.
ENGINE_LAYOUT_CHECKS = placement,macros,grid,routing,antenna,slack,clocks,electrical,sdc,constrained,exceptions,corners,parasitics

.PHONY: signoff-engine-layout signoff-engine-decks
signoff-engine-layout: $(ENGINE_ROUTED_DEF) $(ENGINE_RESULTS)/6_final.gds
	cd $(FLOW_ROOT) && $(SIGNOFF) run signoff/scale_engine.toml --only $(ENGINE_LAYOUT_CHECKS) \
	    --out build/signoff/engine_layout

signoff-engine-decks: $(ENGINE_ROUTED_DEF) $(ENGINE_RESULTS)/6_final.gds
	cd $(FLOW_ROOT) && $(SIGNOFF) run signoff/scale_engine.toml --only drc,lvs \
	    --out build/signoff/engine_decks
