# Top level, 1.2 GHz grade

GRADE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
ENGINE_VIEWS ?= $(GRADE_ROOT)/build/scale_engine_1200/flow/results/views
ENGINE_GDS ?= $(GRADE_ROOT)/build/scale_engine_1200/flow/results/6_final.gds
TOP_NETLIST ?= $(GRADE_ROOT)/build/tld_1200/synth/tld.v
include $(dir $(lastword $(MAKEFILE_LIST)))../tld/config.mk

# Constraints
export CLK_CORE_PERIOD = 833

# Port registers within 5% of 833 ps (41.65 ps) of the mean: five leaves of
# the lamp FIFO's output registers and a chain end in the map came out up to
# 43 ps late after the tree, 47 ps once routed
export PORT_CLOCK_LATE_WINDOW = 30
