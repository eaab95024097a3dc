# Floorplan and global placement with laypnr, through the OpenROAD-flow-scripts Makefile

FLOW_HOME ?= /opt/orfs/flow
LAYPNR ?= $(shell command -v laypnr)
OPENROAD ?= $(shell command -v openroad)

PNR_NETLIST ?= build/synth/catmint_fru.v
PNR_SDC ?= constraints/catmint_fru.func.sdc
PNR_DONT_USE ?= build/cells/dont_use.txt
PNR_APPROVED ?= build/cells/approved.txt

PNR_BUILD = build/flow
PNR_RESULTS = $(PNR_BUILD)/results/asap7/catmint_fru/base
PNR_LOGS = $(PNR_BUILD)/logs/asap7/catmint_fru/base
PNR_REPORTS = $(PNR_BUILD)/reports/asap7/catmint_fru/base
PNR_DEF = $(PNR_BUILD)/catmint_fru.placed.def
PNR_PLACED_NETLIST = $(PNR_BUILD)/catmint_fru.placed.v

# laypnr runs the stock stages. The -o options keep the flow from running its own
# synthesis, since gatesyn's netlist is copied in as 1_2_yosys.v.
PNR_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  OPENROAD_EXE=$(LAYPNR) \
  SYNTH_NETLIST_FILES=$(abspath $(PNR_NETLIST)) \
  SDC_FILE=$(abspath $(PNR_SDC)) \
  DONT_USE_LIST=$(abspath $(PNR_DONT_USE)) \
  -o $(abspath $(PNR_RESULTS))/1_2_yosys.v \
  -o $(abspath $(PNR_RESULTS))/1_2_yosys.sdc

.PHONY: floorplan-tcl place place-image check-floorplan clean-place

floorplan-tcl: $(PNR_BUILD)/floorplan.tcl

$(PNR_BUILD)/floorplan.tcl: $(PNR_NETLIST) flow/floorplan.py flow/pdn.tcl
	python3 flow/floorplan.py --netlist $(PNR_NETLIST) --platform $(FLOW_HOME)/platforms/asap7 \
	  --pdn flow/pdn.tcl --out $(PNR_BUILD)

place: $(PNR_DEF)

$(PNR_DEF) $(PNR_PLACED_NETLIST) &: $(PNR_BUILD)/floorplan.tcl $(PNR_NETLIST) $(PNR_SDC) $(PNR_DONT_USE) $(PNR_APPROVED) \
  flow/config.mk $(filter-out flow/placed_image.tcl,$(wildcard flow/*.tcl)) tools/pnr.mk
	rm -rf $(PNR_RESULTS) $(PNR_LOGS) $(PNR_REPORTS) $(PNR_DEF) $(PNR_PLACED_NETLIST)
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

place-image: $(PNR_REPORTS)/placed.png

$(PNR_REPORTS)/placed.png: $(PNR_DEF) flow/placed_image.tcl
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 DEF_FILE=$(abspath $(PNR_DEF)) IMAGE_FILE=$(abspath $@) \
	  QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -threads 4 -exit flow/placed_image.tcl

check-floorplan: $(PNR_DEF)
	python3 scripts/check_floorplan.py --def $(PNR_DEF) --floorplan-def $(PNR_RESULTS)/2_floorplan.odb.def \
	  --config flow/config.mk \
	  --chains $(PNR_BUILD)/scan_chains.txt --platform $(FLOW_HOME)/platforms/asap7

clean-place:
	rm -rf $(PNR_BUILD)/results $(PNR_BUILD)/logs $(PNR_BUILD)/reports $(PNR_BUILD)/objects \
	  $(PNR_BUILD)/floorplan.* $(PNR_BUILD)/pin_order.txt $(PNR_BUILD)/scan_chains.txt $(PNR_DEF) \
	  $(PNR_PLACED_NETLIST)
