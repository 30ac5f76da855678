# Commit latency probe in poppy, included after tools/xcheck.mk
#
# Runs tests/latency/commit_latency.sv around the top-level testbench, once for
# each run of designs/tld.json's bench, at the 1.1 GHz and 1.2 GHz periods, and
# sums up the commits that the core started at once (an idle pipeline).

LATENCY_BUILD = $(BUILD)/latency
LATENCY_PERIODS = 0.909 0.833
LATENCY_SIM = poppy sim -f rtl/files_tld.f -f tb/files_tb.f tests/latency/commit_latency.sv --top commit_latency --seed 1

.PHONY: commit-latency
commit-latency:
	@rm -rf $(LATENCY_BUILD)
	@mkdir -p $(LATENCY_BUILD)
	@for period in $(LATENCY_PERIODS); do \
	    $(PYTHON) -c "import json; [print(a) for a in json.load(open('designs/tld.json'))['bench']['plusargs']]" | \
	    while read -r args; do \
	        name=$$(echo "$$args" | tr -c 'a-z0-9=\n' '_'); \
	        $(LATENCY_SIM) +period_ns=$$period $$args > $(LATENCY_BUILD)/$${name}_$$period.log 2>&1 || \
	            { echo "commit-latency: run $$args at $$period ns failed, see $(LATENCY_BUILD)"; exit 1; }; \
	        grep -q 'BENCH PASS' $(LATENCY_BUILD)/$${name}_$$period.log || \
	            { echo "commit-latency: run $$args at $$period ns did not pass"; exit 1; }; \
	    done || exit 1; \
	done
	@cat $(LATENCY_BUILD)/*.log | $(PYTHON) tests/latency/summary.py | tee $(LATENCY_BUILD)/summary.txt
