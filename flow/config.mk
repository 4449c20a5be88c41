PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = derbylite_ra
export DESIGN_NICKNAME = derbylite_ra
export PLATFORM = asap7

# sources
DESIGN_JSON ?= $(PROJECT_ROOT)/design.json
DESIGN_FILES ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(DESIGN_FILES))
export VERILOG_INCLUDE_DIRS = $(PROJECT_ROOT)/rtl
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/flow/sdc/derbylite_ra.func.sdc

# srams
SRAM_MASTERS = fakeram_256x64 fakeram7_64x256 fakeram7_256x32 fakeram7_256x34
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(SRAM_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# synthesis
# The slow corner sets the mapping. LVT comes first, so flops, ties and clock
# buffers are LVT, and SLVT is left for the repair steps.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 1176
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0
export SYNTH_INSBUF = 0
export SYNTH_MEMORY_MAX_BITS = 4096
# each counter bank keeps its own pipeline valids (flow/scripts/synth_keep.tcl)
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/scripts/synth_keep.tcl
