# Synthesis configuration

CRE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# Design
export DESIGN_NAME            = cre_top
export DESIGN_NICKNAME        = cre
export PLATFORM               = asap7
export VERILOG_FILES          = $(sort $(wildcard $(CRE_ROOT)/rtl/*.sv))
export SDC_FILE               = $(CRE_ROOT)/constraints/cre_func.sdc
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_CANONICALIZE_TCL = $(CRE_ROOT)/flow/synth/keep_registers.tcl

# Window macros, which have only the typical view
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Libraries
# Map at the slow corner, because the platform's default is the fast one. LVT alone gives
# the flops and clock buffers, and SLVT is left to timing repair in the later stages, which
# keeps it within its share of the cells.
export CORNER       = WC
export ASAP7_USE_VT = LVT

# Mapping
# The stock full and half adder map and the synth pass's own ABC round give slow
# multipliers on this kit, so both are left out.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1111

# Hierarchy
# Keep every module, however small, so that cells carry their unit's name.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
