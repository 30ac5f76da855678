# Scale engine partition

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_SCRIPTS = $(FLOW_ROOT)/flow/scripts

export PLATFORM = asap7
export DESIGN_NAME = scale_engine
export DESIGN_NICKNAME = scale_engine

# Inputs
ENGINE_NETLIST ?= $(FLOW_ROOT)/build/scale_engine/synth/scale_engine.v
export SYNTH_NETLIST_FILES = $(ENGINE_NETLIST)
export SDC_FILE = $(FLOW_ROOT)/constraints/scale_engine.sdc
export BLOCK_SDC = $(SDC_FILE)

# Libraries
# Synthesis maps to LVT first (flops and clock gates) with RVT and SLVT beside it.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Cells kept out of repair
# The platform assigns DONT_USE_CELLS after this file, so only an override holds.
# To its list, DFFHQx4 and DFFLQx4 are added, which have no scan twin, and the
# other falling-edge and latch cells, which the engine does not use. Flops stay
# on the LVT of the clock tree, as in synthesis. SDFH stays usable in LVT, so
# that repair can size the scan flops.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* SDFL* \
    DFFHQx4_* DFFLQx4_* DFFLQN* DHL* DLL* \
    DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL

# Floorplan
# Core area = (cell area of the first synthesis + 4 x 1,404.48 um2) / 0.46, as a
# 2:1 rectangle in whole rows, from flow/scripts/outline.tcl:
#   20,436 cells of 3,382.5 um2 and 5,617.9 um2 of DoG buffers (TAPS = 7)
#   core = 9,000.4 / 0.46 = 19,566 um2 -> 366 rows: 197.640 x 98.820 um (46.08%)
# The die adds 2.16 um at the long edges and 4.32 um at the short ends.
DIE_AREA ?= 0 0 206.280 103.140
CORE_AREA ?= 4.320 2.160 201.960 100.980
export DIE_AREA
export CORE_AREA
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/engine_pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/engine_macros.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl

# Rows are cut 2.16 um around the DoG buffers, which also clears the 4.32 um
# pin-access channel in each pair.
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export PDN_TCL = $(FLOW_SCRIPTS)/engine_pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/check_supplies.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
# The cells fill about a third of the free core. Timing-driven placement packs
# them to 62% between the DoG buffers, and the rest stays free for the tree, hold
# buffers and late changes.
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SCAN_CHAINS = clk_core 4
export SCAN_OUT_BUFFER = BUFx2_ASAP7_75t_L
export SCAN_EXCLUDE = *reset_stage*
export SCAN_NO_END = *sync_stage1*

# Constraints, macros and supplies are checked at the end of placement.
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/check_placed.tcl

# Clock tree
# Skew is held to 30 ps, the spread that sign-off allows the registers at the
# ports. The DoG buffers' clock pins leave the tree before it is built and come
# back on buffers of their own, tapped from the register tree where the block's
# hold shortfall is least. SRAM_CLOCK_LEAD (ps) is the lead that the shortlist
# of taps aims at. Repair runs in POST_CTS_TCL on the constraints reloaded with
# the tree built.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/pre_cts.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 30
export SRAM_CLOCK_MASTERS = fakeram_256x128
export SRAM_CLOCK_LEAD = 50
export SRAM_CLOCK_BUFFER = BUFx4_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl

# Hold
# Hold inside a block reads 4 to 6 ps worse in flat timing than alone, so the
# engine repairs hold with 10 ps to spare (ps, the libraries' unit).
export HOLD_SLACK_MARGIN = 10
