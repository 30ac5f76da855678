# Scan shift and reset checks, included by the top-level Makefile

CHECKS_BUILD = $(FLOW_ROOT)/build/checks

# Cell models for the simulations
# The kit models only its regular-Vt cells. The low and super-low Vt cells
# differ in name alone, so their models are renamed copies, made at run time
# without a second copy of the shared primitives.
SIM_CELL_SOURCE = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_CELL_MODELS = $(wildcard $(SIM_CELL_SOURCE)/asap7sc7p5t_*.v)
SIM_CELLS = $(CHECKS_BUILD)/cells
SIM_CELL_FILES = $(foreach model,$(notdir $(SIM_CELL_MODELS)),$(SIM_CELLS)/$(model) \
    $(SIM_CELLS)/$(model:.v=_L.v) $(SIM_CELLS)/$(model:.v=_SL.v))

$(SIM_CELLS)/models.done: $(SIM_CELL_MODELS)
	@test -n "$(SIM_CELL_MODELS)" || { echo "no cell models in $(SIM_CELL_SOURCE)"; exit 1; }
	rm -rf $(SIM_CELLS)
	mkdir -p $(SIM_CELLS)
	for model in $(SIM_CELL_MODELS); do \
	    name=$$(basename $$model .v); \
	    cp $$model $(SIM_CELLS)/$$name.v; \
	    for vt in L SL; do \
	        sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" \
	            $$model > $(SIM_CELLS)/$${name}_$$vt.v; \
	    done; \
	done
	touch $@

# Netlists of the layout databases
# Placement by default; a later stage's database can be given instead. The file
# is rewritten only when its content changes.
ENGINE_CHECK_DB ?= $(ENGINE_RESULTS)/3_place.odb
TOP_CHECK_DB ?= $(TOP_RESULTS)/3_place.odb
ENGINE_LAYOUT_NETLIST = $(CHECKS_BUILD)/scale_engine/layout.v
TOP_LAYOUT_NETLIST = $(CHECKS_BUILD)/tld/layout.v
WRITE_NETLIST = $(PNR_EXE) -no_init -threads $(FLOW_THREADS) -exit $(FLOW_ROOT)/checks/write_netlist.tcl

$(ENGINE_LAYOUT_NETLIST): FORCE
	$(PNR_CHECK)
	@test -f $(ENGINE_CHECK_DB) || { echo "no database $(ENGINE_CHECK_DB)"; exit 1; }
	@mkdir -p $(@D)
	@NETLIST_DB=$(ENGINE_CHECK_DB) NETLIST_FILE=$@.new $(WRITE_NETLIST) > $(@D)/write_netlist.log 2>&1 || \
	    { tail -n 5 $(@D)/write_netlist.log; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TOP_LAYOUT_NETLIST): FORCE
	$(PNR_CHECK)
	@test -f $(TOP_CHECK_DB) || { echo "no database $(TOP_CHECK_DB)"; exit 1; }
	@mkdir -p $(@D)
	@NETLIST_DB=$(TOP_CHECK_DB) NETLIST_FILE=$@.new $(WRITE_NETLIST) > $(@D)/write_netlist.log 2>&1 || \
	    { tail -n 5 $(@D)/write_netlist.log; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Scan shift through every chain
# Both clocks run at the shift period. The top's chains run through the
# engines' own netlists.
SCAN_SHIFT = $(PYTHON) $(FLOW_ROOT)/checks/scan_shift.py --cells $(SIM_CELLS)

.PHONY: scan-shift scan-shift-engine scan-shift-top
scan-shift: scan-shift-engine scan-shift-top

scan-shift-engine: $(ENGINE_LAYOUT_NETLIST) $(SIM_CELLS)/models.done
	$(SCAN_SHIFT) --top scale_engine --clock clk_core --netlist $(ENGINE_LAYOUT_NETLIST) \
	    --model tb/models/fakeram_256x128.v --work $(CHECKS_BUILD)/scale_engine/scan_shift

scan-shift-top: $(TOP_LAYOUT_NETLIST) $(ENGINE_LAYOUT_NETLIST) $(SIM_CELLS)/models.done
	$(SCAN_SHIFT) --top tld --clock clk_core --clock hclk \
	    --netlist $(TOP_LAYOUT_NETLIST) --netlist $(ENGINE_LAYOUT_NETLIST) \
	    --model tb/models/fakeram_256x128.v --model tb/models/fakeram7_2048x39.v \
	    --model tb/models/fakeram7_256x256.v --work $(CHECKS_BUILD)/tld/scan_shift
