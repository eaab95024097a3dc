# Layout settings of catmint_fru's 1 GHz speed grade (layout 11) for OpenROAD-flow-scripts
#
# The same as flow/config.mk but for the build folder, the netlist and the constraints, and where
# a comment below gives the reason.

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_SCRIPTS := $(PROJECT_ROOT)/flow
FLOW_BUILD := $(PROJECT_ROOT)/build/grade/flow

export DESIGN_NAME = catmint_fru
export DESIGN_NICKNAME = catmint_fru
export PLATFORM = asap7
export WORK_HOME ?= $(FLOW_BUILD)
export NUM_CORES = 8

# Inputs
export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/grade/synth/catmint_fru.v
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/catmint_fru_1ghz.func.sdc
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
# Rail ends that no strap via feeds get placement blockages: the second layout's worst drop lay on
# two of them, beside the SRAM halos (flow/rail_ends.tcl).
export POST_PDN_TCL = $(FLOW_SCRIPTS)/rail_ends.tcl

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
export FRU_FUNC_SDC = $(PROJECT_ROOT)/constraints/catmint_fru_1ghz.func.sdc
export FRU_SHIFT_SDC = $(PROJECT_ROOT)/constraints/catmint_fru_1ghz.shift.sdc
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_pre.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_post.tcl
# The edge-slot planner's read requests take their clock two buffers later (flow/late_clock.tcl).
# Their paths from shape, which sits behind a clock gate, lose about 33 ps to skew (run paths-1).
# Layout 13 missed 1.000 ns on them by 15 ps without it, and met it by 5.7 ps with one buffer on
# edge_read and edge_addr, when edge_bank came next. Their own paths, to the bank macros, had
# 146 ps or more to spare.
export FRU_LATE_CLOCK = u_buffer.edge_read* u_buffer.edge_addr* u_buffer.edge_bank*
export FRU_LATE_CLOCK_CELLS = BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_R
# Margins for repair, in ps. The hold margin covers how far a repaired end's hold slack moves from
# the estimate that the clock tree and global route stages repair against to sign-off's
# extraction (make hold-movement on layout 7, run margin-1). Over 17,003 repaired ends the worst
# loss of each over corners and modes has p50 -0.6 ps, p90 4.5 ps and p99.9 21 ps, so the
# estimate is unbiased and 5 ps covers 90 % of the ends. The ECO on the extracted design repairs
# the rest to its own 5 ps, which sign-off read 1.3 to 3.7 ps lower on layouts 7 to 9. Every
# ps more here costs delay at nearly all of the ends: at 10 ps, 60 % of the scan links that
# layout 8 buffered met hold at sign-off without their buffers.
export HOLD_SLACK_MARGIN = 5
export SETUP_SLACK_MARGIN = 10

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_post.tcl

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_pre.tcl
