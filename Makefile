# Rhinebeck-TLD build

include tools/tools.mk
include flow/flow.mk

.DEFAULT_GOAL := all

export FLOW_HOME ?= /opt/orfs/flow

BUILD := build

# clk_core period (ps) for the constraints, exported to every step. The 1.2 GHz
# grade's make sets 833 on its command line (flow/grade.mk).
CLK_CORE_PERIOD = 909
export CLK_CORE_PERIOD

# RTL file lists, one path a line
ENGINE_FILES := rtl/files_engine.f
TOP_FILES := rtl/files_tld.f

ENGINE_SYNTH := $(BUILD)/scale_engine/synth
TOP_SYNTH := $(BUILD)/tld/synth
TAPS_SYNTH := $(BUILD)/scale_engine/taps

# Kernel lengths tried before the engine outline is fixed
TRIAL_TAPS ?= 5 7

.PHONY: all synth-engine synth-top size-taps versions tools-check ci signoff clean FORCE

all: synth-engine synth-top

synth-engine: $(ENGINE_SYNTH)/scale_engine.v

synth-top: $(TOP_SYNTH)/tld.v

size-taps: $(TAPS_SYNTH)/summary.txt
	@cat $<

versions:
	@$(TOOL_VERSIONS)

tools-check:
	@missing=""; \
	for command in $(TOOL_COMMANDS); do \
	    command -v $$command > /dev/null || missing="$$missing $$command"; \
	done; \
	if [ -n "$$missing" ]; then \
	    echo "tools-check: not installed or not on PATH:$$missing"; \
	    exit 1; \
	fi

# One synthesis: output folder, top module, file list, constraints, further arguments
# A stage is redone when the content of its inputs, its arguments or the tool
# version changes. The stamp is rewritten only then, because file dates of a fresh
# checkout say nothing.
define synthesis
$(1)/inputs.sha256: FORCE
	@mkdir -p $(1)
	@{ $$(SYNTH_VERSION); echo "$(2) $(5) clk_core_period $$(CLK_CORE_PERIOD)"; sha256sum $(3) $$$$(sed -e 's/#.*//' $(3)) $(4) $$(SYNTH_FILES); } > $$@.new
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

# Continuous integration
# Register map testbench at the ports of the top
REGISTER_BUILD = $(BUILD)/registers
REGISTER_SOURCES = -f $(TOP_FILES) tb/models/*.v tests/registers/register_map.sv

.PHONY: register-map
register-map:
	@rm -rf $(REGISTER_BUILD)
	@mkdir -p $(REGISTER_BUILD)
	@iverilog -g2012 -s register_map -o $(REGISTER_BUILD)/register_map.vvp $(REGISTER_SOURCES)
	@vvp -n $(REGISTER_BUILD)/register_map.vvp > $(REGISTER_BUILD)/register_map.log 2>&1 || \
	    { grep -E 'REGISTER FAIL|FATAL|ERROR' $(REGISTER_BUILD)/register_map.log | head -n 20; exit 1; }
	@grep '^REGISTER PASS' $(REGISTER_BUILD)/register_map.log

# Every step runs, and a step that needs an earlier one fails when that one did,
# so that no stale layout or netlist is judged.
CI_SIGNOFF_CHECKS ?= lock,design,bench,coverage,mutants
CI_SIGNOFF_CORES ?= 8
CI_LOGS = $(BUILD)/ci
CI_SIGNOFF = signoff run -j $(CI_SIGNOFF_CORES)
ENGINE_PLACED = $(BUILD)/scale_engine/placed.def

ci:
	@rm -rf $(CI_LOGS)
	@mkdir -p $(CI_LOGS)
	@passed=0; failed=0; done=" "; \
	step() { \
	    name=$$1; needs=$$2; shift 2; \
	    for need in $$needs; do \
	        case "$$done" in \
	            *" $$need "*) ;; \
	            *) echo "FAIL $$name (not run: $$need failed)"; failed=$$((failed + 1)); return 0;; \
	        esac; \
	    done; \
	    start=$$(date +%s); \
	    if "$$@" > $(CI_LOGS)/$$name.log 2>&1; then \
	        echo "PASS $$name ($$(($$(date +%s) - start)) s)"; \
	        passed=$$((passed + 1)); done="$$done$$name "; \
	    else \
	        echo "FAIL $$name ($$(($$(date +%s) - start)) s, $(CI_LOGS)/$$name.log)"; \
	        { grep -i -E 'fail|error' $(CI_LOGS)/$$name.log || tail -n 6 $(CI_LOGS)/$$name.log; } | tail -n 8 | sed -e 's/^/    /'; \
	        failed=$$((failed + 1)); \
	    fi; \
	}; \
	step model "" python3 -m pytest -q tests/model tests/checks tests/registers; \
	step registers "" $(MAKE) --no-print-directory register-map; \
	step eco-sources "" $(MAKE) --no-print-directory eco1-sources eco2-sources; \
	step engine-bench "" $(CI_SIGNOFF) signoff/scale_engine.toml --only $(CI_SIGNOFF_CHECKS) --out $(BUILD)/signoff/ci_engine_bench; \
	step tld-bench "" $(CI_SIGNOFF) signoff/tld.toml --only $(CI_SIGNOFF_CHECKS) --out $(BUILD)/signoff/ci_tld_bench; \
	step engine-place "" $(MAKE) --no-print-directory synth-engine place-engine; \
	step engine-equiv "engine-place" $(MAKE) --no-print-directory equiv-engine; \
	step engine-early "engine-place" $(CI_SIGNOFF) signoff/scale_engine.toml --early $(ENGINE_PLACED) --out $(BUILD)/signoff/ci_engine_early; \
	step tld-synth "" $(MAKE) --no-print-directory synth-top; \
	step tld-early "tld-synth" $(CI_SIGNOFF) signoff/tld.toml --early $(TOP_SYNTH)/tld.v --out $(BUILD)/signoff/ci_tld_early; \
	step engine-floorplan "engine-place" $(PYTHON) checks/floorplan_check.py --def $(ENGINE_PLACED) \
	    --config $(ENGINE_CONFIG) --netlist $(ENGINE_NETLIST) --lef $(ENGINE_LEFS); \
	step formal "" $(MAKE) --no-print-directory formal; \
	step slvt "engine-place tld-synth" $(PYTHON) checks/slvt_share.py --engine $(ENGINE_PLACED) --top $(TOP_SYNTH)/tld.v; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Whole sign-off
# Both levels are rebuilt to GDS from the sources, the engine first because the
# top reads its views, and the late changes follow on the frozen databases. The
# 1.2 GHz grade is built after them in its own folders. The command then judges
# each level of each revision and of the grade, two engines side by side and the
# tops one at a time, since a top's run takes about 25 GB and two of them were
# killed for memory, as was a third engine's routing check. The grade's engine
# runs beside the first top. A top waits for its engine's run, whose
# report gives it the engine's power. The project's own scripts on a revision
# start once its top is judged, beside the next top's run. The checks that read
# no layout run before the judging starts, because a proof timed out beside
# the engines' runs. The hand-off collects all three revisions at the end, and
# its plain constraints are then loaded into a timer session of their own.
# Every step runs, as in ci.
FINAL_CHECKS = ENGINE_CHECK_DB=$(ENGINE_RESULTS)/6_final.odb TOP_CHECK_DB=$(TOP_RESULTS)/6_final.odb
SIGNOFF_LOGS = $(BUILD)/signoff_logs

signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@rm -f $(SIGNOFF_LOGS)/*.status
	@run() { \
	    name=$$1; shift; \
	    start=$$(date +%s); \
	    if "$$@" > $(SIGNOFF_LOGS)/$$name.log 2>&1; then \
	        echo PASS > $(SIGNOFF_LOGS)/$$name.status; \
	        echo "PASS $$name ($$(($$(date +%s) - start)) s)"; \
	    else \
	        echo FAIL > $(SIGNOFF_LOGS)/$$name.status; \
	        echo "FAIL $$name ($$(($$(date +%s) - start)) s, $(SIGNOFF_LOGS)/$$name.log)"; \
	    fi; \
	}; \
	after() { \
	    until test -f $(SIGNOFF_LOGS)/$$1.status; do sleep 20; done; \
	}; \
	run engine-build $(MAKE) --no-print-directory final-engine engine-final-views; \
	run top-build $(MAKE) --no-print-directory final-top; \
	run eco-build $(MAKE) --no-print-directory eco; \
	run grade-build $(MAKE) --no-print-directory grade-build; \
	run eco-count $(MAKE) --no-print-directory eco-count; \
	run floorplan-measure $(MAKE) --no-print-directory floorplan-measure; \
	run grade-floorplan-measure $(MAKE) --no-print-directory grade-floorplan-measure; \
	run xcheck $(MAKE) --no-print-directory xcheck; \
	run grade-xcheck $(MAKE) --no-print-directory grade-xcheck; \
	run formal $(MAKE) --no-print-directory formal; \
	run slvt $(PYTHON) checks/slvt_share.py --engine $(ENGINE_RESULTS)/6_final.def --top $(TOP_RESULTS)/6_final.def; \
	run grade-slvt $(MAKE) --no-print-directory grade-slvt; \
	{ \
	    run eco2-engine-signoff signoff run signoff/scale_engine_eco2.toml --record & \
	    run engine-signoff signoff run signoff/scale_engine.toml --record; \
	    wait; \
	    run grade-engine-signoff signoff run signoff/scale_engine_1200.toml --record & \
	    run top-signoff signoff run signoff/tld.toml --record; \
	    wait; \
	    run grade-top-signoff signoff run signoff/tld_1200.toml --record; \
	    run eco1-top-signoff signoff run signoff/tld_eco1.toml --record; \
	    run eco2-top-signoff signoff run signoff/tld_eco2.toml --record; \
	} & \
	{ \
	    after top-signoff; \
	    run flat-timing $(MAKE) --no-print-directory flat-timing; \
	    run clock-report $(MAKE) --no-print-directory clock-report; \
	    run scan-shift $(MAKE) --no-print-directory $(FINAL_CHECKS) scan-shift; \
	    run hold-buffers $(MAKE) --no-print-directory hold-buffers; \
	    run stage-margin $(MAKE) --no-print-directory stage-margin; \
	} & \
	{ \
	    after eco1-top-signoff; \
	    for check in flat-timing stage-margin scan-shift; do \
	        run eco1-$$check $(MAKE) --no-print-directory $(ECO1_CHECK_SET) $$check; \
	    done; \
	} & \
	{ \
	    after eco2-top-signoff; \
	    for check in flat-timing stage-margin scan-shift; do \
	        run eco2-$$check $(MAKE) --no-print-directory $(ECO2_CHECK_SET) $$check; \
	    done; \
	} & \
	{ \
	    after grade-top-signoff; \
	    for check in flat-timing clock-report scan-shift hold-buffers; do \
	        run grade-$$check $(MAKE) --no-print-directory grade-$$check; \
	    done; \
	} & \
	wait; \
	run handoff $(MAKE) --no-print-directory handoff; \
	run handoff-sdc-check $(MAKE) --no-print-directory handoff-sdc-check; \
	passed=$$(grep -l PASS $(SIGNOFF_LOGS)/*.status | wc -l); \
	failed=$$(grep -l FAIL $(SIGNOFF_LOGS)/*.status | wc -l); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0 -a $$passed -eq 36

clean:
	rm -rf $(BUILD)/scale_engine $(BUILD)/tld

FORCE:

include tools/equiv.mk
include checks/checks.mk
include tools/xcheck.mk
include tools/latency.mk
include eco/eco.mk
include flow/grade.mk
include flow/handoff.mk

# The layout reads the synthesized netlists under their absolute names, so
# those names follow the synthesis targets above.
$(ENGINE_NETLIST): $(ENGINE_SYNTH)/scale_engine.v
	@true

$(TOP_NETLIST): $(TOP_SYNTH)/tld.v
	@true
