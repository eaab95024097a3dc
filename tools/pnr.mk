# Floorplan to GDS with laypnr, through the OpenROAD-flow-scripts Makefile
#
# Each stage keeps its database in the flow's results folder and reruns when the content of its
# own inputs changes (scripts/stamp.py) or when the stage before it was rerun.

FLOW_HOME ?= /opt/orfs/flow
LAYPNR ?= $(shell command -v laypnr)
OPENROAD ?= $(shell command -v openroad)

PNR_SETTINGS ?= tools/pnr_settings.mk
include $(PNR_SETTINGS)
include tools/eco1_settings.mk

PNR_NETLIST ?= build/synth/catmint_fru.v
PNR_SDC ?= constraints/catmint_fru.func.sdc
PNR_SHIFT_SDC ?= constraints/catmint_fru.shift.sdc
PNR_CONFIG ?= flow/config.mk
PNR_DONT_USE ?= build/cells/dont_use.txt
PNR_APPROVED ?= build/cells/approved.txt

PNR_BUILD ?= build/flow
PNR_RESULTS = $(PNR_BUILD)/results/asap7/catmint_fru/base
PNR_LOGS = $(PNR_BUILD)/logs/asap7/catmint_fru/base
PNR_REPORTS = $(PNR_BUILD)/reports/asap7/catmint_fru/base
PNR_R = $(abspath $(PNR_RESULTS))
PNR_FINAL = $(PNR_BUILD)/final
LAYOUT_FINAL ?= $(PNR_FINAL)
LAYOUT_ODB ?= $(PNR_R)/6_final.odb
LAYOUT_REPORTS ?= $(PNR_REPORTS)
PNR_DEF = $(PNR_BUILD)/catmint_fru.placed.def
PNR_PLACED_NETLIST = $(PNR_BUILD)/catmint_fru.placed.v

# laypnr runs the stock stages. The -o options keep the flow from running its own
# synthesis, since gatesyn's netlist is copied in as 1_2_yosys.v.
# FLOW_BUILD on the command line puts each layout in its own build folder, whatever its settings
# file names.
PNR_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(PNR_CONFIG) \
  FLOW_BUILD=$(abspath $(PNR_BUILD)) \
  OPENROAD_EXE=$(LAYPNR) \
  SYNTH_NETLIST_FILES=$(abspath $(PNR_NETLIST)) \
  SDC_FILE=$(abspath $(PNR_SDC)) \
  DONT_USE_LIST=$(abspath $(PNR_DONT_USE)) \
  -o $(abspath $(PNR_RESULTS))/1_2_yosys.v \
  -o $(abspath $(PNR_RESULTS))/1_2_yosys.sdc

.PHONY: floorplan-tcl place cts groute route eco final clock-report place-image check-floorplan clean-place

PLACE_INPUTS = $(PNR_NETLIST) $(PNR_SDC) $(PNR_DONT_USE) $(PNR_APPROVED) $(PNR_CONFIG) \
  flow/floorplan.py flow/pdn.tcl flow/dont_use.tcl flow/scan_swap.tcl flow/scan_stitch.tcl flow/placed.tcl \
  flow/placed_report.tcl $(GATE_LIBERTY) $(PNR_PLACE_EXTRA)
CTS_INPUTS = $(PNR_SETTINGS) flow/cts_pre.tcl flow/cts_post.tcl flow/late_clock.tcl flow/modes.tcl flow/clock_report.tcl \
  $(PNR_SDC) $(PNR_SHIFT_SDC)
GROUTE_INPUTS = $(PNR_SETTINGS) flow/grt_pre.tcl flow/grt_post.tcl flow/modes.tcl flow/clock_report.tcl
ROUTE_INPUTS = $(PNR_CONFIG)
ECO_INPUTS = tools/eco.tcl tools/eco_corner.tcl $(PNR_SETTINGS) flow/modes.tcl flow/dont_use.tcl $(PNR_SDC) \
  $(PNR_SHIFT_SDC)
FINAL_INPUTS = flow/final_pre.tcl

$(PNR_BUILD)/%.stamp: FORCE
	@python3 scripts/stamp.py $@ $($(shell echo $* | tr a-z A-Z)_INPUTS)

$(PNR_BUILD)/place.stamp: $(GATE_LIBERTY) $(PNR_NETLIST) $(PNR_DONT_USE) $(PNR_APPROVED)

floorplan-tcl: $(PNR_BUILD)/floorplan.tcl

$(PNR_BUILD)/floorplan.tcl: $(PNR_NETLIST) flow/floorplan.py flow/pdn.tcl
	python3 flow/floorplan.py --netlist $(PNR_NETLIST) --platform $(FLOW_HOME)/platforms/asap7 \
	  --pdn flow/pdn.tcl --out $(PNR_BUILD)

place: $(PNR_DEF)

$(PNR_DEF) $(PNR_PLACED_NETLIST) &: $(PNR_BUILD)/floorplan.tcl $(PNR_BUILD)/place.stamp $(GATE_LIBERTY)
	rm -rf $(PNR_RESULTS) $(PNR_LOGS) $(PNR_REPORTS) $(PNR_DEF) $(PNR_PLACED_NETLIST) $(PNR_BUILD)/*.done
	mkdir -p $(PNR_RESULTS) $(PNR_LOGS)
	cp $(PNR_NETLIST) $(PNR_RESULTS)/1_2_yosys.v
	cp $(PNR_SDC) $(PNR_RESULTS)/1_2_yosys.sdc
	$(PNR_FLOW) $(abspath $(PNR_RESULTS))/3_6_place_repair_timing.odb
	$(PNR_FLOW) 2_floorplan.odb.def
	@if grep -H -E '^\[WARNING STA-[0-9]+\] .*(not found|does nothing)' $(PNR_LOGS)/1_synth.log; then \
	  echo "place: the constraints name objects that the netlist does not have"; exit 1; fi
	@test -s $(PNR_DEF) && test -s $(PNR_PLACED_NETLIST)
	python3 scripts/cell_report.py --approved $(PNR_APPROVED) --out $(PNR_REPORTS)/cell_report.txt \
	  floorplan=$(PNR_RESULTS)/2_floorplan.odb.def place=$(PNR_DEF)
	{ grep -h -E '^(wns|tns|hold_wns|unconstrained_endpoints) ' $(PNR_REPORTS)/placed_timing.rpt; \
	  grep -h -E 'GPL-(0047|1014|1019)' $(PNR_LOGS)/3_3_place_gp.log | tail -n 3; \
	  grep -h -E 'RSZ-00(51|62)|^ *final' $(PNR_LOGS)/3_6_place_repair_timing.log; \
	  grep -h -E '^scan (swap|stitch): (.*replaced|scan_en)' $(PNR_LOGS)/*.log; \
	  for log in $(PNR_LOGS)/[123]_*.log; do \
	    echo "$$(basename $$log .log) $$(grep -h -o 'Elapsed time: [0-9:.]*' $$log)"; done; \
	} > $(PNR_REPORTS)/placed_summary.txt
	cat $(PNR_REPORTS)/placed_summary.txt

# Clock tree, global routing, detailed routing and the final stage (GDS merge), each from the
# database of the stage before it.
cts: $(PNR_BUILD)/cts.done
groute: $(PNR_BUILD)/groute.done
route: $(PNR_BUILD)/route.done
final: $(PNR_FINAL)/catmint_fru.def

$(PNR_BUILD)/cts.done: $(PNR_DEF) $(PNR_BUILD)/cts.stamp
	rm -f $(PNR_RESULTS)/4_* $(PNR_RESULTS)/5_* $(PNR_RESULTS)/6_* $(PNR_BUILD)/*.done
	$(PNR_FLOW) $(PNR_R)/4_cts.odb
	python3 scripts/cell_report.py --approved $(PNR_APPROVED) --out $(PNR_REPORTS)/cell_report_cts.txt \
	  cts=$(PNR_RESULTS)/4_cts.def
	touch $@

$(PNR_BUILD)/groute.done: $(PNR_BUILD)/cts.done $(PNR_BUILD)/groute.stamp
	rm -f $(PNR_RESULTS)/5_* $(PNR_RESULTS)/6_* $(PNR_BUILD)/route.done
	$(PNR_FLOW) $(PNR_R)/5_1_grt.odb
	python3 scripts/cell_report.py --approved $(PNR_APPROVED) --out $(PNR_REPORTS)/cell_report_grt.txt \
	  groute=$(PNR_RESULTS)/5_1_grt.def
	touch $@

$(PNR_BUILD)/route.done: $(PNR_BUILD)/groute.done $(PNR_BUILD)/route.stamp
	rm -f $(PNR_RESULTS)/5_2_* $(PNR_RESULTS)/5_3_* $(PNR_RESULTS)/5_route* $(PNR_RESULTS)/6_* $(PNR_BUILD)/eco.done
	$(PNR_FLOW) $(PNR_R)/5_2_route.odb
	cp $(PNR_RESULTS)/5_2_route.odb $(PNR_RESULTS)/5_2_route_pre_eco.odb
	touch $@

# ECO on the routed database: repairs from extracted parasitics in both modes, then the
# database goes on to fill as 5_2_route.odb; the router's own result stays as 5_2_route_pre_eco.odb.
eco: $(PNR_BUILD)/eco.done

$(PNR_BUILD)/eco.done: $(PNR_BUILD)/route.done $(PNR_BUILD)/eco.stamp
	rm -f $(PNR_RESULTS)/5_3_* $(PNR_RESULTS)/5_route* $(PNR_RESULTS)/6_*
	$(PNR_FLOW) run RUN_SCRIPT=$(CURDIR)/tools/eco.tcl RUN_LOG_NAME_STEM=5_2_eco FRU_FLOW_DIR=$(CURDIR)/flow \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) > /dev/null || \
	  { tail -n 30 $(PNR_LOGS)/5_2_eco.log; exit 1; }
	$(call eco_corner,FF)
	$(call eco_corner,TT)
	$(call eco_corner,SS)
	grep -h '^eco ' $(PNR_LOGS)/5_2_eco.log $(PNR_LOGS)/5_2_eco_FF.log $(PNR_LOGS)/5_2_eco_TT.log $(PNR_LOGS)/5_2_eco_SS.log
	touch $@

eco_corner = $(PNR_FLOW) run RUN_SCRIPT=$(CURDIR)/tools/eco_corner.tcl RUN_LOG_NAME_STEM=5_2_eco_$(1) \
  FRU_FLOW_DIR=$(CURDIR)/flow ECO_CORNER=$(1) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) > /dev/null || \
  { tail -n 30 $(PNR_LOGS)/5_2_eco_$(1).log; exit 1; }

$(PNR_FINAL)/catmint_fru.def: $(PNR_BUILD)/eco.done $(PNR_BUILD)/final.stamp
	rm -f $(PNR_RESULTS)/6_*
	$(PNR_FLOW) -o $(PNR_R)/5_2_route.odb $(PNR_R)/6_final.gds
	mkdir -p $(PNR_FINAL)
	for ext in gds v spef; do cp $(PNR_RESULTS)/6_final.$$ext $(PNR_FINAL)/catmint_fru.$$ext || exit 1; done
	cp $(PNR_BUILD)/scan_chains.txt $(PNR_FINAL)/catmint_fru.scan_chains.txt
	python3 scripts/cell_report.py --approved $(PNR_APPROVED) --out $(PNR_REPORTS)/cell_report_route.txt \
	  route=$(PNR_RESULTS)/6_final.def
	cp $(PNR_RESULTS)/6_final.def $@

# Clock tree of the routed design, one corner a session
CORNER_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,SIMPLE AO OA INVBUF SEQ, \
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_2[12]*.lib*))) \
  $(foreach macro,fakeram7_64x256 fakeram7_256x256 fakeram_256x128,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)

corner_clock = FRU_CORNER=$(1) FRU_LIBS="$(call gate_liberty,$(call CORNER_LIBS,$(1)))" FRU_ODB=$(LAYOUT_ODB) \
  FRU_FUNC_SDC=$(PNR_SDC) FRU_SPEF=$(LAYOUT_FINAL)/catmint_fru.spef \
  FRU_REPORT=$(LAYOUT_REPORTS)/clock_tree_route_$(1).rpt \
  $(LAYPNR) -no_init -threads $(TOOL_THREADS) -exit flow/corner_clock.tcl > $(LAYOUT_REPORTS)/clock_report_$(1).log 2>&1 || \
  { tail -n 20 $(LAYOUT_REPORTS)/clock_report_$(1).log; exit 1; }

clock-report: $(LAYOUT_FINAL)/catmint_fru.def
	$(call corner_clock,SS)
	$(call corner_clock,FF)
	cat $(LAYOUT_REPORTS)/clock_tree_route_SS.rpt $(LAYOUT_REPORTS)/clock_tree_route_FF.rpt

place-image: $(PNR_REPORTS)/placed.png

$(PNR_REPORTS)/placed.png: $(PNR_DEF) flow/placed_image.tcl
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 DEF_FILE=$(abspath $(PNR_DEF)) IMAGE_FILE=$(abspath $@) \
	  QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -threads 4 -exit flow/placed_image.tcl

check-floorplan: $(PNR_DEF)
	python3 scripts/check_floorplan.py --def $(PNR_DEF) --floorplan-def $(PNR_RESULTS)/2_floorplan.odb.def \
	  --config $(PNR_CONFIG) --flow-build $(PNR_BUILD) \
	  --chains $(PNR_BUILD)/scan_chains.txt --platform $(FLOW_HOME)/platforms/asap7

clean-place:
	rm -rf $(PNR_BUILD)/results $(PNR_BUILD)/logs $(PNR_BUILD)/reports $(PNR_BUILD)/objects \
	  $(PNR_BUILD)/floorplan.* $(PNR_BUILD)/pin_order.txt $(PNR_BUILD)/scan_chains.txt $(PNR_DEF) \
	  $(PNR_PLACED_NETLIST)

# Hand-off views
# flow/handoff.tcl runs once a corner through the flow's Makefile, which hands it the platform's
# Liberty lists. Both corners in one session would give the fast model the slow clock-to-output.
HANDOFF_DIR ?= build/handoff
HANDOFF_ODB ?= $(PNR_RESULTS)/6_final.odb
HANDOFF_LAYOUT ?= $(PNR_FINAL)
HANDOFF_VARIANT ?= base
HANDOFF_LOGS = $(PNR_BUILD)/logs/asap7/catmint_fru/$(HANDOFF_VARIANT)
HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/catmint_fru,.gds .lef _ss.lib _ff.lib .v _ss.spef _ff.spef .sdc .pin_order)

handoff_session = $(PNR_FLOW) FLOW_VARIANT=$(HANDOFF_VARIANT) NUM_CORES=$(TOOL_THREADS) run RUN_SCRIPT=$(CURDIR)/flow/handoff.tcl \
  RUN_LOG_NAME_STEM=handoff_$(1) HANDOFF_CORNER=$(1) HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) \
  HANDOFF_ODB=$(abspath $(HANDOFF_ODB)) HANDOFF_SPEF=$(abspath $(HANDOFF_LAYOUT))/catmint_fru.spef \
  > /dev/null || { tail -n 20 $(HANDOFF_LOGS)/handoff_$(1).log; exit 1; }

$(HANDOFF_VIEWS) &: $(HANDOFF_LAYOUT)/catmint_fru.def flow/handoff.tcl $(PNR_SDC) $(GATE_LIBERTY)
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	$(call handoff_session,SS)
	$(call handoff_session,FF)
	grep -h '^handoff:' $(HANDOFF_LOGS)/handoff_SS.log $(HANDOFF_LOGS)/handoff_FF.log
	cp $(HANDOFF_LAYOUT)/catmint_fru.gds $(HANDOFF_DIR)/
	cp $(HANDOFF_LAYOUT)/catmint_fru.spef $(HANDOFF_DIR)/catmint_fru_ss.spef
	cp $(HANDOFF_LAYOUT)/catmint_fru.spef $(HANDOFF_DIR)/catmint_fru_ff.spef

# ECO 1 on layout 10's routed database
# The start layout is the frozen flow's own result, which make rebuilds byte for byte. The ECO runs
# in a flow variant of its own: the target netlist, the netlist update with placement and routing,
# the same timing ECO as the flow (tools/eco.tcl, then each corner), and the flow's fill and final
# stages.
ECO_RESULTS = $(PNR_BUILD)/results/asap7/catmint_fru/eco1
ECO_LOGS = $(PNR_BUILD)/logs/asap7/catmint_fru/eco1
ECO_REPORTS = $(PNR_BUILD)/reports/asap7/catmint_fru/eco1
ECO_R = $(abspath $(ECO_RESULTS))
ECO_FINAL = build/eco1/final
ECO_FLOW = $(PNR_FLOW) FLOW_VARIANT=eco1
ECO_CHAIN_GROWTH ?= 32
ECO_LEAF_NEW_SINKS ?= 2

.PHONY: eco1-cones-fail eco1-target eco1-cones eco1-update eco1-timing eco1-final

eco1-target: $(ECO_RESULTS)/eco1_target.v
eco1-cones: $(PNR_BUILD)/eco1_cones.done
eco1-update: $(PNR_BUILD)/eco1_update.done
eco1-timing: $(PNR_BUILD)/eco1_timing.done
eco1-final: $(ECO_FINAL)/catmint_fru.def

ECO1_TARGET_INPUTS = tools/eco1_target.tcl flow/eco1_scan_target.tcl $(ECO_SYNTH_NETLIST) \
  $(PNR_FINAL)/catmint_fru.scan_chains.txt
ECO1_UPDATE_INPUTS = tools/eco1_update.tcl flow/eco1_new_flops.tcl flow/modes.tcl flow/dont_use.tcl \
  tools/eco1_settings.mk \
  $(PNR_RESULTS)/6_final.odb

$(PNR_BUILD)/eco1_target.stamp: $(ECO_SYNTH_NETLIST) $(PNR_FINAL)/catmint_fru.def FORCE
	@python3 scripts/stamp.py $@ $(ECO1_TARGET_INPUTS)

$(PNR_BUILD)/eco1_cones.stamp: $(ECO_RESULTS)/eco1_target.v FORCE
	@python3 scripts/stamp.py $@ tools/eco1_cones.tcl flow/eco1_cones.tcl eco/cones_allowed.txt \
	  $(ECO_RESULTS)/eco1_target.v $(PNR_RESULTS)/6_final.odb

$(PNR_BUILD)/eco1_timing.stamp: FORCE
	@python3 scripts/stamp.py $@ tools/eco1_settings.mk flow/eco1_unlock.tcl

$(PNR_BUILD)/eco1_update.stamp: $(ECO_RESULTS)/eco1_target.v FORCE
	@python3 scripts/stamp.py $@ $(ECO1_UPDATE_INPUTS) $(ECO_RESULTS)/eco1_target.v

$(ECO_RESULTS)/eco1_target.v: $(PNR_BUILD)/eco1_target.stamp
	rm -rf $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS) $(PNR_BUILD)/eco1_*.done
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS)
	cp $(ECO_SYNTH_NETLIST) $(ECO_RESULTS)/1_2_yosys.v
	cp $(PNR_RESULTS)/1_2_yosys.sdc $(ECO_RESULTS)/1_2_yosys.sdc
	$(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/tools/eco1_target.tcl RUN_LOG_NAME_STEM=eco1_target \
	  FRU_FLOW_DIR=$(CURDIR)/flow FRU_START_CHAINS=$(abspath $(PNR_FINAL))/catmint_fru.scan_chains.txt \
	  FRU_NEW_FLOPS=$(ECO_R)/new_flops.txt FRU_ECO_TARGET=$(ECO_R)/eco1_target.v > /dev/null || \
	  { tail -n 30 $(ECO_LOGS)/eco1_target.log; exit 1; }
	grep -h '^eco scan target' $(ECO_LOGS)/eco1_target.log

# The cone list is checked on the netlist update alone, before anything is placed.
$(PNR_BUILD)/eco1_cones.done: $(PNR_BUILD)/eco1_cones.stamp
	cp $(PNR_RESULTS)/6_final.odb $(ECO_RESULTS)/5_0_start.odb
	cp $(PNR_RESULTS)/5_1_grt.sdc $(ECO_RESULTS)/5_1_grt.sdc
	$(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/tools/eco1_cones.tcl RUN_LOG_NAME_STEM=eco1_cones \
	  FRU_FLOW_DIR=$(CURDIR)/flow FRU_ECO_TARGET=$(ECO_R)/eco1_target.v FRU_CONE_ALLOWED=$(CURDIR)/eco/cones_allowed.txt \
	  FRU_CONE_REPORT=$(abspath $(ECO_REPORTS))/cones.txt > /dev/null || \
	  { tail -n 30 $(ECO_LOGS)/eco1_cones.log; exit 1; }
	grep -h '^eco cones' $(ECO_LOGS)/eco1_cones.log
	touch $@

$(PNR_BUILD)/eco1_update.done: $(PNR_BUILD)/eco1_update.stamp | $(PNR_BUILD)/eco1_cones.done
	rm -f $(ECO_RESULTS)/5_[1-9]* $(ECO_RESULTS)/6_* $(PNR_BUILD)/eco1_timing.done
	cp $(PNR_RESULTS)/6_final.odb $(ECO_RESULTS)/5_0_start.odb
	cp $(PNR_RESULTS)/5_1_grt.sdc $(ECO_RESULTS)/5_1_grt.sdc
	$(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/tools/eco1_update.tcl RUN_LOG_NAME_STEM=eco1_update \
	  FRU_FLOW_DIR=$(CURDIR)/flow FRU_ECO_TARGET=$(ECO_R)/eco1_target.v FRU_NEW_FLOPS=$(ECO_R)/new_flops.txt \
	  FRU_START_CHAINS=$(abspath $(PNR_FINAL))/catmint_fru.scan_chains.txt \
	  FRU_CHAINS_OUT=$(ECO_R)/scan_chains.txt FRU_CHAIN_GROWTH=$(ECO_CHAIN_GROWTH) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	  FRU_LOCKED_OUT=$(ECO_R)/locked_cells.txt FRU_LEAF_NEW_SINKS=$(ECO_LEAF_NEW_SINKS) > /dev/null || \
	  { tail -n 30 $(ECO_LOGS)/eco1_update.log; exit 1; }
	grep -h -E '^\[INFO ECO-00|^eco (update|new flops: [0-9])' $(ECO_LOGS)/eco1_update.log
	touch $@

eco1_corner = $(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/tools/eco_corner.tcl RUN_LOG_NAME_STEM=5_2_eco_$(1) \
  FRU_FLOW_DIR=$(CURDIR)/flow ECO_CORNER=$(1) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) > /dev/null || \
  { tail -n 30 $(ECO_LOGS)/5_2_eco_$(1).log; exit 1; }

$(PNR_BUILD)/eco1_timing.done: $(PNR_BUILD)/eco1_update.done $(PNR_BUILD)/eco.stamp $(PNR_BUILD)/eco1_timing.stamp
	rm -f $(ECO_RESULTS)/5_2_route.odb $(ECO_RESULTS)/5_3_* $(ECO_RESULTS)/5_route* $(ECO_RESULTS)/6_*
	$(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/tools/eco.tcl RUN_LOG_NAME_STEM=5_2_eco FRU_FLOW_DIR=$(CURDIR)/flow \
	  ECO_SETUP_MARGIN=$(ECO1_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) > /dev/null || \
	  { tail -n 30 $(ECO_LOGS)/5_2_eco.log; exit 1; }
	$(call eco1_corner,FF)
	$(call eco1_corner,TT)
	$(call eco1_corner,SS)
	$(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco1_unlock.tcl RUN_LOG_NAME_STEM=eco1_unlock \
	  FRU_LOCKED=$(ECO_R)/locked_cells.txt > /dev/null || { tail -n 30 $(ECO_LOGS)/eco1_unlock.log; exit 1; }
	grep -h '^eco ' $(ECO_LOGS)/5_2_eco.log $(ECO_LOGS)/5_2_eco_FF.log $(ECO_LOGS)/5_2_eco_TT.log $(ECO_LOGS)/5_2_eco_SS.log \
	  $(ECO_LOGS)/eco1_unlock.log
	touch $@

$(ECO_FINAL)/catmint_fru.def: $(PNR_BUILD)/eco1_timing.done $(PNR_BUILD)/final.stamp
	rm -f $(ECO_RESULTS)/6_*
	$(ECO_FLOW) -o $(ECO_R)/5_2_route.odb $(ECO_R)/6_final.gds
	mkdir -p $(ECO_FINAL)
	for ext in gds v spef; do cp $(ECO_RESULTS)/6_final.$$ext $(ECO_FINAL)/catmint_fru.$$ext || exit 1; done
	cp $(ECO_RESULTS)/scan_chains.txt $(ECO_FINAL)/catmint_fru.scan_chains.txt
	python3 scripts/cell_report.py --approved $(PNR_APPROVED) --out $(ECO_REPORTS)/cell_report_eco.txt \
	  eco=$(ECO_RESULTS)/6_final.def
	cp $(ECO_RESULTS)/6_final.def $@

# The cone check must fail when the allowed cones leave out the new counter.
eco1-cones-fail: $(ECO_RESULTS)/eco1_target.v
	mkdir -p build/eco1/cones_fail
	grep -v 'counter' eco/cones_allowed.txt > build/eco1/cones_fail/allowed.txt
	if $(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/tools/eco1_cones.tcl RUN_LOG_NAME_STEM=eco1_cones_fail \
	  FRU_FLOW_DIR=$(CURDIR)/flow FRU_ECO_TARGET=$(ECO_R)/eco1_target.v \
	  FRU_CONE_ALLOWED=$(abspath build/eco1/cones_fail/allowed.txt) \
	  FRU_CONE_REPORT=$(abspath build/eco1/cones_fail/cones.txt) > /dev/null; then \
	  echo "eco1-cones-fail: the check passed without the counter's cones"; exit 1; fi
	grep -h 'outside the allowed cones' $(ECO_LOGS)/eco1_cones_fail.log
