# Scale engine partition, 1.2 GHz grade

ENGINE_NETLIST ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)/build/scale_engine_1200/synth/scale_engine.v
include $(dir $(lastword $(MAKEFILE_LIST)))../scale_engine/config.mk

# Constraints
export CLK_CORE_PERIOD = 833
