# ============================================================================
# config.mk    ORFS synthesis configuration of percale_cfr
# ============================================================================

# Run from the repository root, after the platform is built:
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk synth

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

# ----------------------------------------------------------------------------
# Design and folders
# ----------------------------------------------------------------------------

# Top module, platform and SRAM masters from design.json, constraints of
# the flow mode from the design configuration
design_json = $(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_DIR)/design.json'))$(1)))")

export DESIGN_NAME     := $(call design_json,['top'].split())
export PLATFORM        := $(call design_json,['platform'].split())
export PLATFORM_DIR     = $(PROJECT_DIR)/build/platform
export WORK_HOME        = $(PROJECT_DIR)/build/synth
export NUM_CORES        = 4

export VERILOG_FILES    = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
FLOW_MODE              := $(shell cd $(PROJECT_DIR) && tclsh flow/scripts/design_value.tcl flow_mode)
export SDC_FILE        := $(PROJECT_DIR)/$(shell cd $(PROJECT_DIR) && tclsh flow/scripts/design_value.tcl -key $(FLOW_MODE) mode_constraints)

# ----------------------------------------------------------------------------
# SRAM macros
# ----------------------------------------------------------------------------

SRAM_MACROS := $(call design_json,['macros'])

# The LEF and Liberty are the platform's run-time copies, and the SRAMs have
# a typical view only, which the platform uses at every corner.
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lib/$(macro)_TT_1p8V_25C.lib)
export ADDITIONAL_GDS  = $(foreach macro,$(SRAM_MACROS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(macro).gds)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# SystemVerilog is read by the slang frontend built into Yosys.
export SYNTH_HDL_FRONTEND = slang

# Every module keeps its level, so cells carry the unit's instance name and
# equal registers of different units are never merged. OpenROAD reads the
# netlist flat.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export OPENROAD_HIERARCHICAL   = 0

# The area script, which maps for delay, with no adder map. The generic ABC
# pass is kept: without it the multipliers came out at 92,000 logic cells,
# over the size ceiling, for an estimated period of 8.0 ns instead of 9.1 ns.
export ABC_AREA       = 1
export ADDER_MAP_FILE =
export SYNTH_ARGS     =
