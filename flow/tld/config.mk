# Top level

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_SCRIPTS = $(FLOW_ROOT)/flow/scripts

export PLATFORM = asap7
export DESIGN_NAME = tld
export DESIGN_NICKNAME = tld

# Inputs
TOP_NETLIST ?= $(FLOW_ROOT)/build/tld/synth/tld.v
ENGINE_VIEWS ?= $(FLOW_ROOT)/build/scale_engine/flow/results/views
export SYNTH_NETLIST_FILES = $(TOP_NETLIST)
export SDC_FILE = $(FLOW_ROOT)/constraints/tld.sdc
export BLOCK_SDC = $(SDC_FILE)

# Libraries
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef \
    $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
    $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
    $(ENGINE_VIEWS)/scale_engine.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib \
    $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(ENGINE_VIEWS)/scale_engine_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(ENGINE_VIEWS)/scale_engine_fast.lib

# Cells kept out of repair, as in the engine
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* SDFL* \
    DFFHQx4_* DFFLQx4_* DFFLQN* DHL* DLL* \
    DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL

# Floorplan
# Width: two engines of 206.28 um, the 11.88 um channel and 4.32 um at each end.
# Height: 2.16 um, two engines of 103.14 um with the 11.88 um spine between them,
# then the north band of 688 rows (185.76 um: a 5.4 um strip to the channel,
# 168 um of stacked 256x256, and 12.36 um under the north pins) and 2.16 um.
DIE_AREA ?= 0 0 433.080 408.240
CORE_AREA ?= 4.320 2.160 428.760 406.080
export DIE_AREA
export CORE_AREA
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/tld_pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/tld_macros.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
# Rows are cut 1.08 um around every macro, the SRAM halo of the floorplan
# script. A wider cut would narrow the spine and the channel for the engines.
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(FLOW_SCRIPTS)/tld_pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/tld_post_pdn.tcl

# Routing layers
# Signals may cross the engines on M7. M8 and M9 carry the grid alone.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Scan
# Chains 0 to 15 pass through engine e's chain c (bit 4e + c, as the RTL wires
# scan_in) and then a share of the top's clk_core flops; 16 and 17 hold hclk.
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SCAN_CHAINS = clk_core 16 hclk 2
export SCAN_OUT_BUFFER = BUFx2_ASAP7_75t_L
export SCAN_EXCLUDE = *reset_stage*
export SCAN_NO_END = *sync_stage1*

# Clock tree
# The SRAM clock pins come off the tree before it is built and go back on it
# afterwards, each through a buffer on the tree net, among the nearest and
# those near SRAM_CLOCK_LEAD ahead of the registers that feed the macro, that
# leaves the least hold to repair over the level, read side included. The
# engines' clock pins are sinks whose models carry their own insertion delay,
# so the tree reaches them early by it. Repair runs after the taps, on the
# constraints reloaded with the tree built.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/tld_pre_cts.tcl
export SRAM_CLOCK_MASTERS = fakeram7_*
export SRAM_CLOCK_LEAD = 50
export SRAM_CLOCK_BUFFER = BUFx4_ASAP7_75t_R
# The tree builder would spend skew on the SRAM read paths and delay their
# capture registers by up to 150 ps, at the cost of every path out of them, so
# its skew is bounded (ps).
export CTS_ARGS = -max_skew 40
# The stream ports' registers, beside the clock's entry, get a buffer in front
# of their leaf where they lead the mean arrival by more than the window (ps).
export PORT_CLOCK_WINDOW = 20
export PORT_CLOCK_ROUNDS = 3
export PORT_CLOCK_BUFFER = BUFx4_ASAP7_75t_L
# The engines' clock pins get a delay after the tree: the tree builder
# balances them by their models' latest registers, and in flat timing (run
# 137) the engines' registers were clocked 28.0 to 29.8 ps ahead of the top's
# at SS and 15.4 to 17.5 ps at FF. Target at the slow corner (ps); one
# BUFx4_ASAP7_75t_L adds about 30 ps there and 15 ps at the fast corner.
export ENGINE_CLOCK_DELAY = 29
export ENGINE_CLOCK_BUFFER = BUFx4_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/tld_post_cts.tcl

# Repair margins (ps)
# Setup is repaired 40 ps beyond the constraints after the tree and on the
# global routes, because detailed routing and extraction took up to 36 ps
# from the map's write-word paths.
export SETUP_SLACK_MARGIN = 40
export HOLD_SLACK_MARGIN = 10

# Global route
# Repair on the global routes is timing only, in the hook.
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/tld_fastroute.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/tld_post_grt.tcl

# Final views
# The routed engine's layout goes into the top's GDS. The SRAMs have none.
ENGINE_GDS ?= $(FLOW_ROOT)/build/scale_engine/flow/results/6_final.gds
export ADDITIONAL_GDS = $(ENGINE_GDS)
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/tld_final_rc.tcl
