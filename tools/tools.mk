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
