# Tool commands and options, included by the top-level Makefile

# Synthesis
SYNTH_THREADS ?= 8
SYNTH_VERSION = gatesyn --version
SYNTH_FILES = tools/synth.tcl tools/tools.mk
SYNTH_RUN = SYNTH_THREADS=$(SYNTH_THREADS) gatesyn tools/synth.tcl

# Versions of the four tools, as recorded in tools/README.rst
TOOL_VERSIONS = gatesyn --version; laypnr -version; poppy --version; eqcheck --version

# Layout
PNR_EXE ?= $(shell command -v laypnr)

# Estimates from the extraction rules, read by the top's repair on global routes
export ESTIMATE_RULES_TCL = $(abspath tools/estimate_rules.tcl)

# Warnings of laypnr's timer that an SDC query or command named nothing, beyond
# OpenSTA's own, which the placement check also fails on
export SDC_EMPTY_WARNINGS = STA-0355 STA-3486 STA-9730

# Commands that tools-check asks for
TOOL_COMMANDS = gatesyn laypnr poppy eqcheck
