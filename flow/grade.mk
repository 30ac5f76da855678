# 1.2 GHz grade of the base revision

# The grade runs the 1.1 GHz block's targets (make grade-TARGET) in a make of
# its own, with clk_core at 833 ps and its own flow settings, build folders and
# sign-off runs, so that the released layouts stay as they are. Its top reads
# the grade's engine views.
GRADE_PERIOD = 833
GRADE_ENGINE_BUILD = $(FLOW_ROOT)/build/scale_engine_1200
GRADE_TOP_BUILD = $(FLOW_ROOT)/build/tld_1200
GRADE_ENGINE_RESULTS = $(GRADE_ENGINE_BUILD)/flow/results
GRADE_TOP_RESULTS = $(GRADE_TOP_BUILD)/flow/results
GRADE_SIGNOFF_RUNS = $(addprefix $(FLOW_ROOT)/build/signoff/,scale_engine_1200 tld_1200)

GRADE_MAKE = $(MAKE) --no-print-directory CLK_CORE_PERIOD=$(GRADE_PERIOD) \
    ENGINE_SYNTH=$(BUILD)/scale_engine_1200/synth TOP_SYNTH=$(BUILD)/tld_1200/synth \
    ENGINE_BUILD=$(GRADE_ENGINE_BUILD) TOP_BUILD=$(GRADE_TOP_BUILD) \
    ENGINE_CONFIG=$(FLOW_ROOT)/flow/scale_engine_1200/config.mk TOP_CONFIG=$(FLOW_ROOT)/flow/tld_1200/config.mk \
    ENGINE_SIGNOFF_RUN=$(word 1,$(GRADE_SIGNOFF_RUNS)) TOP_SIGNOFF_RUN=$(word 2,$(GRADE_SIGNOFF_RUNS)) \
    CHECKS_BUILD=$(FLOW_ROOT)/build/grade_1200/checks \
    ENGINE_CHECK_DB=$(GRADE_ENGINE_RESULTS)/6_final.odb TOP_CHECK_DB=$(GRADE_TOP_RESULTS)/6_final.odb \
    BASE_REVISION=grade_1200

.PHONY: grade-build grade-slvt
grade-build:
	@$(GRADE_MAKE) final-engine engine-final-views final-top

# SLVT share of the routed grade, against the same limit as the 1.1 GHz block
grade-slvt:
	$(PYTHON) checks/slvt_share.py --engine $(GRADE_ENGINE_RESULTS)/6_final.def --top $(GRADE_TOP_RESULTS)/6_final.def

grade-%: FORCE
	@$(GRADE_MAKE) $*
