# Rhinebeck-TLD build

include tools/tools.mk

export FLOW_HOME ?= /opt/orfs/flow

BUILD := build

# RTL file lists, one path a line
ENGINE_FILES := rtl/files_engine.f
TOP_FILES := rtl/files_tld.f

ENGINE_SYNTH := $(BUILD)/scale_engine/synth
TOP_SYNTH := $(BUILD)/tld/synth
TAPS_SYNTH := $(BUILD)/scale_engine/taps

# Kernel lengths tried before the engine outline is fixed
TRIAL_TAPS ?= 5 7

.PHONY: all synth-engine synth-top size-taps versions clean FORCE

all: synth-engine synth-top

synth-engine: $(ENGINE_SYNTH)/scale_engine.v

synth-top: $(TOP_SYNTH)/tld.v

size-taps: $(TAPS_SYNTH)/summary.txt
	@cat $<

versions:
	@$(TOOL_VERSIONS)

# One synthesis: output folder, top module, file list, constraints, further arguments
# A stage is redone when the content of its inputs, its arguments or the tool
# version changes. The stamp is rewritten only then, because file dates of a fresh
# checkout say nothing.
define synthesis
$(1)/inputs.sha256: FORCE
	@mkdir -p $(1)
	@{ $$(SYNTH_VERSION); echo "$(2) $(5)"; sha256sum $(3) $$$$(sed -e 's/#.*//' $(3)) $(4) $$(SYNTH_FILES); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(1)/$(2).v: $(1)/inputs.sha256
	@rm -f $$@ $(1)/summary.txt
	@echo "synthesis of $(2) into $(1)"
	@start=$$$$(date +%s.%N); \
	if ! $$(SYNTH_RUN) top $(2) files $(3) sdc $(4) out $(1) $(5) > $(1)/synth.log 2>&1; then \
	    grep -E '^(ERROR|Error)' $(1)/synth.log || tail -n 20 $(1)/synth.log; \
	    echo "synthesis of $(2) failed, see $(1)/synth.log"; \
	    exit 1; \
	fi; \
	echo "$$$$start $$$$(date +%s.%N)" | awk '{ printf "seconds %.1f\n", $$$$2 - $$$$1 }' >> $(1)/summary.txt
endef

$(eval $(call synthesis,$(ENGINE_SYNTH),scale_engine,$(ENGINE_FILES),constraints/scale_engine.sdc,reset rst_core_n))

$(eval $(call synthesis,$(TOP_SYNTH),tld,$(TOP_FILES),constraints/tld.sdc,reset rst_core_n reset hresetn blackbox scale_engine))

$(foreach taps,$(TRIAL_TAPS),$(eval $(call synthesis,$(TAPS_SYNTH)/taps$(taps),scale_engine,$(ENGINE_FILES),constraints/scale_engine.sdc,reset rst_core_n parameter TAPS=$(taps))))

# Cell counts of the trials, one row each
$(TAPS_SYNTH)/summary.txt: $(foreach taps,$(TRIAL_TAPS),$(TAPS_SYNTH)/taps$(taps)/scale_engine.v)
	@for taps in $(TRIAL_TAPS); do \
	    awk -v taps=$$taps '{ value[$$1] = $$2 } END { printf "%-5s %8s %7s %8s %16s %8s %10s %8s\n", taps, value["cells"], value["flops"], value["buffers"], value["cells_without_buffers"], value["slvt_percent"], value["area_um2"], value["seconds"] }' \
	        $(TAPS_SYNTH)/taps$$taps/summary.txt; \
	done > $@.rows
	@{ printf "%-5s %8s %7s %8s %16s %8s %10s %8s\n" taps cells flops buffers without_buffers slvt_pct area_um2 seconds; cat $@.rows; } > $@
	@rm -f $@.rows

clean:
	rm -rf $(BUILD)/scale_engine $(BUILD)/tld

FORCE:
