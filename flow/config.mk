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
# The sequential views are the copies made by scripts/clock_gate_liberty.py, so that the flow times
# the scan inputs behind clock gates in the shift mode as sign-off does.
FRU_LIBERTY = $(PROJECT_ROOT)/build/liberty
fru_liberty = $(foreach lib,$(1),$(if $(findstring _SEQ_,$(lib)),$(FRU_LIBERTY)/$(notdir $(lib)),$(lib)))
export SLOW_LIB_FILES = $(call fru_liberty,$(WC_NLDM_LIB_FILES)) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(call fru_liberty,$(BC_NLDM_LIB_FILES)) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(call fru_liberty,$(TC_NLDM_LIB_FILES)) $(ADDITIONAL_LIBS)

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
# Margins for repair, in ps. The hold margin covers how far a repaired end's hold slack moves from
# the estimate that the clock tree and global route stages repair against to sign-off's
# extraction (run margin-1, make hold-movement on layout 7). Over 17,003 repaired ends the worst
# loss of each over corners and modes has p50 -0.6 ps and p99.9 21 ps, and 10 ps covers 97.9 % of
# them. The ECO on the extracted design, with its own 5 ps, takes the ends that lose more than
# 5 ps: 1,446 at 10, against 7,423 at 5 and 117 at 21. It repaired 2,205 ends in one round on
# layout 7, and each ps more here costs nearly every one of the 17,003 ends delay.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 10

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_post.tcl

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_pre.tcl
