# Reset X-check in poppy, included after checks/checks.mk
#
# Netlists start from X, and the kit's cell models run without their timing.
# Each level runs synthesized and placed; the top links the engines' netlist of
# the same stage.

XCHECK_SEED ?= 1
XCHECK_THREADS ?= 4
XCHECK_SIM = poppy sim -nospecify --threads $(XCHECK_THREADS) --seed $(XCHECK_SEED)
XCHECK_BUILD = $(CHECKS_BUILD)/xcheck

# One run: name, file list, testbench top, netlists
# A run passes only when poppy exits 0 and the testbench printed its count.
define xcheck_run
.PHONY: $(1)
$(1): $(4) $$(SIM_CELLS)/models.done
	@mkdir -p $$(XCHECK_BUILD)
	@if $$(XCHECK_SIM) -f $(2) $$(SIM_CELL_FILES) $(4) --top $(3) > $$(XCHECK_BUILD)/$(1).log 2>&1 \
	        && grep -q '^reset X-check' $$(XCHECK_BUILD)/$(1).log; then \
	    grep '^reset X-check' $$(XCHECK_BUILD)/$(1).log; \
	    echo "PASS $(1)"; \
	else \
	    grep -E '^(ERROR|FATAL|reset X-check)' $$(XCHECK_BUILD)/$(1).log | head -n 12 || tail -n 12 $$(XCHECK_BUILD)/$(1).log; \
	    echo "FAIL $(1), see $$(XCHECK_BUILD)/$(1).log"; \
	    exit 1; \
	fi
endef

$(eval $(call xcheck_run,xcheck-engine-synth,tools/xcheck_engine.f,reset_xcheck_engine,$(ENGINE_SYNTH)/scale_engine.v))
$(eval $(call xcheck_run,xcheck-engine-layout,tools/xcheck_engine.f,reset_xcheck_engine,$(ENGINE_LAYOUT_NETLIST)))
$(eval $(call xcheck_run,xcheck-top-synth,tools/xcheck_top.f,reset_xcheck_top,$(TOP_SYNTH)/tld.v $(ENGINE_SYNTH)/scale_engine.v))
$(eval $(call xcheck_run,xcheck-top-layout,tools/xcheck_top.f,reset_xcheck_top,$(TOP_LAYOUT_NETLIST) $(ENGINE_LAYOUT_NETLIST)))

.PHONY: xcheck
xcheck: xcheck-engine-synth xcheck-engine-layout xcheck-top-synth xcheck-top-layout
