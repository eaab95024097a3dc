# Layout settings of catmint_fru for OpenROAD-flow-scripts

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_SCRIPTS := $(PROJECT_ROOT)/flow
FLOW_BUILD := $(PROJECT_ROOT)/build/flow

export DESIGN_NAME = catmint_fru
export DESIGN_NICKNAME = catmint_fru
export PLATFORM = asap7
export WORK_HOME ?= $(FLOW_BUILD)
export NUM_CORES = 8

# Inputs
export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/synth/catmint_fru.v
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/catmint_fru.func.sdc
DONT_USE_LIST ?= $(PROJECT_ROOT)/build/cells/dont_use.txt

# Libraries and corners
SRAMS = fakeram7_64x256 fakeram7_256x256 fakeram_256x128
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)
export ADDITIONAL_LIBS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform sets its own list after this file is read, and bars the scan flops and clock gates.
# DFFHQx4 is barred because it has no scan twin. The SRAM-flavour cells are left off the list,
# since the flow does not load them.
override export DONT_USE_CELLS = $(filter-out %_SRAM,$(shell sed -e 's/\#.*//' $(DONT_USE_LIST))) DFFHQx4_ASAP7_75t_*

export SKIP_REPORT_METRICS = 1

# Floorplan
-include $(FLOW_BUILD)/floorplan.mk
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/dont_use.tcl
export FOOTPRINT_TCL = $(FLOW_BUILD)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/placed.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_SCRIPTS)/dont_use.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_SCRIPTS)/placed_report.tcl
export SCAN_CHAINS_FILE = $(FLOW_BUILD)/scan_chains.txt
export PLACED_DEF = $(FLOW_BUILD)/catmint_fru.placed.def
export PLACED_NETLIST = $(FLOW_BUILD)/catmint_fru.placed.v

# Clock tree. The constraints are read again after the tree (cts_post.tcl), so the flow's own
# repair in this step is skipped. Both modes' constraints are handed on under names of their own.
export FRU_FUNC_SDC = $(PROJECT_ROOT)/constraints/catmint_fru.func.sdc
export FRU_SHIFT_SDC = $(PROJECT_ROOT)/constraints/catmint_fru.shift.sdc
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_pre.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_post.tcl
# Margins for repair, in ps: sign-off reads each corner alone, and the SRAM inputs need 50 ps of
# hold at every corner.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 10

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_post.tcl

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_pre.tcl
