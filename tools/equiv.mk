# Equivalence of the placed engine and its RTL, included after the layout targets

EQUIV_WALL_S ?= 900
EQUIV_THREADS ?= 8
ENGINE_EQUIV = $(BUILD)/scale_engine/equiv

# Scan is added after synthesis, so the check holds it off: scan_en low, and the
# scan outputs, which the RTL ties low, taken off both designs.
ENGINE_EQUIV_RUN = PNR_EXE=$(PNR_EXE) FLOW_HOME=$(FLOW_HOME) \
    EQUIV_HELD="scan_en=0" EQUIV_REMOVED_PORTS="scan_out*" EQUIV_CLOCKS="clk_core" \
    EQUIV_MACRO_LIBS="fakeram_256x128" EQUIV_WALL_S=$(EQUIV_WALL_S) EQUIV_THREADS=$(EQUIV_THREADS) \
    tools/equiv.sh

.PHONY: equiv-engine
equiv-engine: $(ENGINE_RESULTS)/3_place.odb $(ENGINE_SYNTH)/scale_engine.v
	@$(ENGINE_EQUIV_RUN) $(ENGINE_EQUIV) scale_engine $(ENGINE_FILES) $(ENGINE_RESULTS)/3_place.odb $(ENGINE_SYNTH)/stages
