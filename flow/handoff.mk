# Hand-off views of every revision, included by the top-level Makefile after the
# late changes and the grade
#
# build/handoff/REVISION/LEVEL holds the level's GDS, abstract (LEF), timing
# views at the slow, typical and fast corners, final netlist, sign-off's
# extraction, plain constraints for each mode and corner, the scan description
# and the level's sign-off report, with a manifest of their checksums and the
# commit they were built from. The top's views are written like the engine's: one session a corner,
# from the functional constraints without their driving cells, each over the
# engine views of its own revision.

HANDOFF = $(FLOW_ROOT)/build/handoff
SIGNOFF_RUNS = $(FLOW_ROOT)/build/signoff

# The base revision's folder. The 1.2 GHz grade is the base revision's targets
# in the grade's make (flow/grade.mk), and its folder is grade_1200.
BASE_REVISION ?= base
TOP_VIEW_MACRO_LIBS = $(addprefix $(ASAP7_LIB)/,fakeram7_2048x39.lib fakeram7_256x256.lib)

# Top views of one revision: top results, engine views
define top_views
$(1)/views/tld_slow.lib $(1)/views/tld.lef &: $(1)/6_final.odb $(2)/scale_engine_slow.lib $(FLOW_ROOT)/constraints/tld_func.sdc
	$$(PNR_CHECK)
	mkdir -p $(1)/views
	VIEW_LIB_FILES="$$(SLOW_CELL_LIBS) $$(TOP_VIEW_MACRO_LIBS) $(2)/scale_engine_slow.lib" \
	    VIEW_LIB=$(1)/views/tld_slow.lib VIEW_LEF=$(1)/views/tld.lef $$(call top_view_run,$(1)) \
	    > $(1)/views/slow.log 2>&1 || { tail -n 5 $(1)/views/slow.log; exit 1; }

$(1)/views/tld_typical.lib: $(1)/6_final.odb $(2)/scale_engine_typical.lib $(FLOW_ROOT)/constraints/tld_func.sdc
	$$(PNR_CHECK)
	mkdir -p $(1)/views
	VIEW_LIB_FILES="$$(TYPICAL_CELL_LIBS) $$(TOP_VIEW_MACRO_LIBS) $(2)/scale_engine_typical.lib" \
	    VIEW_LIB=$$@ $$(call top_view_run,$(1)) > $(1)/views/typical.log 2>&1 || { tail -n 5 $(1)/views/typical.log; exit 1; }

$(1)/views/tld_fast.lib: $(1)/6_final.odb $(2)/scale_engine_fast.lib $(FLOW_ROOT)/constraints/tld_func.sdc
	$$(PNR_CHECK)
	mkdir -p $(1)/views
	VIEW_LIB_FILES="$$(FAST_CELL_LIBS) $$(TOP_VIEW_MACRO_LIBS) $(2)/scale_engine_fast.lib" \
	    VIEW_LIB=$$@ $$(call top_view_run,$(1)) > $(1)/views/fast.log 2>&1 || { tail -n 5 $(1)/views/fast.log; exit 1; }
endef

top_view_run = VIEW_ODB=$(1)/6_final.odb VIEW_SPEF=$(1)/6_final.spef \
    VIEW_SDC=$(FLOW_ROOT)/constraints/tld_func.sdc FLOW_HOME=$(FLOW_HOME) \
    $(PNR_EXE) -no_init -exit -threads $(FLOW_THREADS) $(FLOW_ROOT)/flow/scripts/block_abstract.tcl

# Plain constraints of one level and revision
# The timer writes each mode's sign-off constraints back as plain SDC, one corner
# a session, from the final netlist and sign-off's extraction. Each port budget
# then refers to the register clock pin at the corner's mean arrival.
# Arguments: revision, level, final netlist, sign-off run, macro views with
# CORNER for the corner's name.
HANDOFF_SDC_BUILD = $(FLOW_ROOT)/build/handoff_sdc
HANDOFF_MODES = func shift
HANDOFF_CORNERS = slow typical fast
handoff_spef_tag = $(if $(filter slow,$(1)),SS,$(if $(filter typical,$(1)),TT,FF))

define handoff_sdc
$(HANDOFF_SDC_BUILD)/$(1)/$(2)/done: $(3) $(4)/report.json $(FLOW_ROOT)/constraints/$(2)_func.sdc \
        $(FLOW_ROOT)/constraints/$(2)_shift.sdc $(FLOW_ROOT)/flow/scripts/handoff_sdc.tcl $(TIMER_SEQ_LIBS)
	@rm -rf $$(@D)
	@mkdir -p $$(@D)
	@$$(foreach mode,$(HANDOFF_MODES),$$(foreach corner,$(HANDOFF_CORNERS),\
	    { HANDOFF_LIBS="$$(call timer_cell_libs,$$(corner)) $$(subst CORNER,$$(corner),$(5))" \
	        HANDOFF_NETLIST=$(3) HANDOFF_TOP=$(2) HANDOFF_SPEF=$(4)/parasitics/$$(call handoff_spef_tag,$$(corner)).spef \
	        HANDOFF_CONSTRAINTS=$(FLOW_ROOT)/constraints/$(2)_$$(mode).sdc HANDOFF_MODE=$$(mode) \
	        HANDOFF_CORNER=$$(corner) HANDOFF_SDC=$$(@D)/$(2)_$$(mode)_$$(corner).sdc \
	        $(STA_EXE) -no_splash -exit $(FLOW_ROOT)/flow/scripts/handoff_sdc.tcl \
	        > $$(@D)/$(2)_$$(mode)_$$(corner).log 2>&1 || echo FAIL > $$(@D)/$(2)_$$(mode)_$$(corner).failed; } &)) \
	wait; \
	if ls $$(@D)/*.failed > /dev/null 2>&1; then \
	    for failed in $$(@D)/*.failed; do echo "no plain constraints, see $$$${failed%.failed}.log"; done; exit 1; fi
	@touch $$@
endef

engine_handoff_macros = $(ASAP7_LIB)/fakeram_256x128.lib
top_handoff_macros = $(TOP_VIEW_MACRO_LIBS) $(1)/scale_engine_CORNER.lib
$(eval $(call handoff_sdc,$(BASE_REVISION),scale_engine,$(ENGINE_RESULTS)/6_final.v,$(ENGINE_SIGNOFF_RUN),$(engine_handoff_macros)))
$(eval $(call handoff_sdc,eco2,scale_engine,$(ECO2_ENGINE_RESULTS)/6_final.v,$(SIGNOFF_RUNS)/scale_engine_eco2,$(engine_handoff_macros)))
$(eval $(call handoff_sdc,$(BASE_REVISION),tld,$(TOP_RESULTS)/6_final.v,$(TOP_SIGNOFF_RUN),$(call top_handoff_macros,$(ENGINE_VIEWS))))
$(eval $(call handoff_sdc,eco1,tld,$(ECO1_TOP_RESULTS)/6_final.v,$(SIGNOFF_RUNS)/tld_eco1,$(call top_handoff_macros,$(ENGINE_VIEWS))))
$(eval $(call handoff_sdc,eco2,tld,$(ECO2_TOP)/flow/results/6_final.v,$(SIGNOFF_RUNS)/tld_eco2,$(call top_handoff_macros,$(ECO2_ENGINE_VIEWS))))

handoff_sdc_files = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    $(HANDOFF_SDC_BUILD)/$(1)/$(2)/$(2)_$(mode)_$(corner).sdc:$(2)_$(mode)_$(corner).sdc))

# Files of one level: results, views, sign-off report
handoff_files_scale_engine = $(1)/6_final.gds:scale_engine.gds $(2)/scale_engine.lef:scale_engine.lef \
    $(foreach corner,slow typical fast,$(2)/scale_engine_$(corner).lib:scale_engine_$(corner).lib) \
    $(1)/6_final.v:scale_engine.v $(3)/parasitics/SS.spef:scale_engine.spef \
    $(call handoff_sdc_files,$(4),scale_engine) $(5)/scale_engine/scale_engine.scandef:scale_engine.scandef \
    $(3)/report.json:signoff_report.json
handoff_files_tld = $(1)/6_final.gds:tld.gds $(1)/views/tld.lef:tld.lef \
    $(foreach corner,slow typical fast,$(1)/views/tld_$(corner).lib:tld_$(corner).lib) \
    $(1)/6_final.v:tld.v $(3)/parasitics/SS.spef:tld.spef \
    $(call handoff_sdc_files,$(4),tld) $(5)/tld/tld.scandef:tld.scandef \
    $(3)/report.json:signoff_report.json

# One level's folder: revision, level, files; copies, then the manifest
define handoff_level
	@rm -rf $(HANDOFF)/$(1)/$(2)
	@mkdir -p $(HANDOFF)/$(1)/$(2)
	@for pair in $(3); do \
	    source=$${pair%%:*}; target=$${pair##*:}; \
	    test -s $$source || { echo "no $$source"; exit 1; }; \
	    cp $$source $(HANDOFF)/$(1)/$(2)/$$target; \
	done
	@cd $(HANDOFF)/$(1)/$(2) && { echo "# $(1) $(2) hand-off views, built from commit $$(git -C $(FLOW_ROOT) rev-parse --short HEAD)$$(git -C $(FLOW_ROOT) diff --quiet HEAD || echo ' with local changes')"; \
	    sha256sum $$(ls | grep -v MANIFEST); } > MANIFEST
	@echo "$(HANDOFF)/$(1)/$(2):"; cat $(HANDOFF)/$(1)/$(2)/MANIFEST
endef

# Revisions: base, change 1 at the top, change 2 in the engines, and the grade
$(eval $(call top_views,$(TOP_RESULTS),$(ENGINE_VIEWS)))
$(eval $(call top_views,$(ECO1_TOP_RESULTS),$(ENGINE_VIEWS)))
$(eval $(call top_views,$(ECO2_TOP)/flow/results,$(ECO2_ENGINE_VIEWS)))

handoff_top_views = $(addprefix $(1)/views/,tld.lef tld_slow.lib tld_typical.lib tld_fast.lib)

.PHONY: handoff handoff-base handoff-eco1 handoff-eco2 handoff-grade
handoff: handoff-base handoff-eco1 handoff-eco2 handoff-grade

handoff_sdc_done = $(addprefix $(HANDOFF_SDC_BUILD)/,$(addsuffix /done,$(1)))

handoff-base: $(call handoff_top_views,$(TOP_RESULTS)) $(call handoff_sdc_done,$(BASE_REVISION)/scale_engine $(BASE_REVISION)/tld)
	$(call handoff_level,$(BASE_REVISION),scale_engine,$(call handoff_files_scale_engine,$(ENGINE_RESULTS),$(ENGINE_VIEWS),$(ENGINE_SIGNOFF_RUN),$(BASE_REVISION),$(CHECKS_BUILD)))
	$(call handoff_level,$(BASE_REVISION),tld,$(call handoff_files_tld,$(TOP_RESULTS),,$(TOP_SIGNOFF_RUN),$(BASE_REVISION),$(CHECKS_BUILD)))

handoff-eco1: $(call handoff_top_views,$(ECO1_TOP_RESULTS)) $(call handoff_sdc_done,base/scale_engine eco1/tld)
	$(call handoff_level,eco1,scale_engine,$(call handoff_files_scale_engine,$(ENGINE_RESULTS),$(ENGINE_VIEWS),$(SIGNOFF_RUNS)/scale_engine,base,$(CHECKS_BUILD)))
	$(call handoff_level,eco1,tld,$(call handoff_files_tld,$(ECO1_TOP_RESULTS),,$(SIGNOFF_RUNS)/tld_eco1,eco1,$(FLOW_ROOT)/build/eco1/checks))

handoff-eco2: $(call handoff_top_views,$(ECO2_TOP)/flow/results) $(call handoff_sdc_done,eco2/scale_engine eco2/tld)
	$(call handoff_level,eco2,scale_engine,$(call handoff_files_scale_engine,$(ECO2_ENGINE_RESULTS),$(ECO2_ENGINE_VIEWS),$(SIGNOFF_RUNS)/scale_engine_eco2,eco2,$(FLOW_ROOT)/build/eco2/checks))
	$(call handoff_level,eco2,tld,$(call handoff_files_tld,$(ECO2_TOP)/flow/results,,$(SIGNOFF_RUNS)/tld_eco2,eco2,$(FLOW_ROOT)/build/eco2/checks))

# The grade: the base revision's views in the grade's make
handoff-grade:
	@$(GRADE_MAKE) handoff-base

# Hand-off constraints in a plain timer session
# Each revision, level and mode at the slow and fast corners, over the hand-off's
# own netlist, extraction and engine views. Every session runs, and the target
# fails if any of them failed.
HANDOFF_CHECK = $(CHECKS_BUILD)/handoff_sdc
HANDOFF_CHECK_CORNERS = slow fast
HANDOFF_REVISIONS = base eco1 eco2 grade_1200
HANDOFF_CHECK_JOBS ?= 6

handoff_check_macros_scale_engine = $(ASAP7_LIB)/fakeram_256x128.lib
handoff_check_macros_tld = $(TOP_VIEW_MACRO_LIBS) $(HANDOFF)/$(1)/scale_engine/scale_engine_$(2).lib
signoff_report_of = $(HANDOFF)/$(1)/$(2)/signoff_report.json

.PHONY: handoff-sdc-check
handoff-sdc-check: $(TIMER_SEQ_LIBS)
	@rm -rf $(HANDOFF_CHECK)
	@mkdir -p $(HANDOFF_CHECK)
	@{ $(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,scale_engine tld,$(foreach mode,$(HANDOFF_MODES),\
	    $(foreach corner,$(HANDOFF_CHECK_CORNERS),\
	    echo "$(revision)_$(level)_$(mode)_$(corner) $(PYTHON) $(FLOW_ROOT)/checks/handoff_sdc.py \
	        --sdc $(HANDOFF)/$(revision)/$(level)/$(level)_$(mode)_$(corner).sdc --top $(level) --mode $(mode) \
	        --corner $(call handoff_spef_tag,$(corner)) \
	        $(addprefix --lib ,$(call timer_cell_libs,$(corner)) $(call handoff_check_macros_$(level),$(revision),$(corner))) \
	        --netlist $(HANDOFF)/$(revision)/$(level)/$(level).v --spef $(HANDOFF)/$(revision)/$(level)/$(level).spef \
	        --report $(HANDOFF)/$(revision)/$(level)/signoff_report.json --work $(HANDOFF_CHECK)/$(revision) --sta $(STA_EXE)";)))) } \
	    | xargs -P $(HANDOFF_CHECK_JOBS) -L 1 sh -c 'name=$$0; "$$@" > $(HANDOFF_CHECK)/$$name.txt 2>&1; echo $$? > $(HANDOFF_CHECK)/$$name.status'
	@cat $(HANDOFF_CHECK)/*.txt > $(HANDOFF_CHECK)/summary.txt
	@cat $(HANDOFF_CHECK)/summary.txt
	@sessions=$$(ls $(HANDOFF_CHECK)/*.status | wc -l); failed=$$(grep -L '^0$$' $(HANDOFF_CHECK)/*.status | wc -l); \
	echo "$$sessions sessions, $$failed failed"; test $$sessions -eq 32 -a $$failed -eq 0
