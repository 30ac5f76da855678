# Top back end after placement: clock tree, routing, final views
#
# Each stage saves its database under build/tld/flow/results. The engine's
# views are read as they stand, so a new set of views reruns the top from
# placement.

TOP_ROUTED_DEF = $(TOP_BUILD)/routed.def
TOP_ROUTED_PICTURE = $(TOP_BUILD)/routed.png

# The stages run as one chain from placement, so a changed hook of a later
# stage reruns the top from there
$(TOP_RESULTS)/3_place.odb: $(addprefix $(FLOW_ROOT)/flow/scripts/,tld_pre_cts.tcl tld_post_cts.tcl \
    tld_port_clock.tcl tld_engine_clock.tcl tld_post_grt.tcl tld_final_rc.tcl tld_fastroute.tcl) \
    $(ESTIMATE_RULES_TCL)

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb
	$(PNR_CHECK)
	$(tld_ORFS) grt

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb
	$(PNR_CHECK)
	$(tld_ORFS) route

$(TOP_RESULTS)/6_final.odb: $(TOP_RESULTS)/5_route.odb
	$(PNR_CHECK)
	$(tld_ORFS) finish

$(TOP_ROUTED_DEF): $(TOP_RESULTS)/6_final.odb
	$(PNR_CHECK)
	ODB_FILE=$< DEF_FILE=$@ $(PNR_EXE) -no_init -threads $(FLOW_THREADS) -exit $(FLOW_HOME)/scripts/write_def.tcl

$(TOP_ROUTED_PICTURE): $(TOP_ROUTED_DEF)
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(TOP_LEFS)" DEF_FILE=$< IMAGE_FILE=$@ \
	    $(PICTURE_EXE) -no_init -threads $(FLOW_THREADS) -exit $(FLOW_ROOT)/flow/scripts/routed_image.tcl

.PHONY: cts-top grt-top route-top final-top
cts-top: $(TOP_RESULTS)/4_cts.odb
grt-top: $(TOP_RESULTS)/5_1_grt.odb
route-top: $(TOP_RESULTS)/5_route.odb
final-top: $(TOP_ROUTED_DEF) $(TOP_ROUTED_PICTURE)
