# Synthesis, simulation, layout and equivalence tools, and the recipes that run synthesis and the
# equivalence check. The layout recipes are in tools/pnr.mk.

SYNTH_EXE ?= gatesyn
PNR_EXE ?= laypnr
SIM_EXE ?= poppy
EQUIV_EXE ?= eqcheck
TOOL_THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

CELLS_DIR = build/cells
APPROVED_CELLS = $(CELLS_DIR)/approved.txt
DONT_USE_CELLS_FILE = $(CELLS_DIR)/dont_use.txt

SYNTH_DIR = build/synth
SYNTH_NETLIST = $(SYNTH_DIR)/catmint_fru.v
ECO_SYNTH_DIR = build/eco1/synth
ECO_SYNTH_NETLIST = $(ECO_SYNTH_DIR)/catmint_fru.v
GRADE_SYNTH_DIR = build/grade/synth
GRADE_SYNTH_NETLIST = $(GRADE_SYNTH_DIR)/catmint_fru.v
GRADE_SDC = constraints/catmint_fru_1ghz.func.sdc
REV2_SYNTH_DIR = build/rev2/synth
REV2_SYNTH_NETLIST = $(REV2_SYNTH_DIR)/catmint_fru.v
REV2_1GHZ_SYNTH_DIR = build/rev2_1ghz/synth
REV2_1GHZ_SYNTH_NETLIST = $(REV2_1GHZ_SYNTH_DIR)/catmint_fru.v

# Set ahead of the layout recipes, which name these netlists as prerequisites
-include tools/pnr.mk
-include tools/mutant_proofs.mk

# Simulation of a bench: $(call SIM_RUN,TOP) FILES... compiles and runs in one go, in four states,
# and exits non-zero on an error or a failed assertion.
SIM_RUN = $(SIM_EXE) sim --top $(1)

# Gate-level simulation
# A netlist runs from X on the kit's cell models with their specify blocks off, since those
# carry only zero delays and zero-width checks. Use as $(SIM_GATE) TOP FILES PLUSARGS.
SIM_THREADS ?= 1
SIM_GATE = $(SIM_EXE) sim -nospecify --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --top

.PHONY: cells synth equiv FORCE

# Approved cells
# The list is derived on every build. The script leaves its files alone when nothing changed,
# so the netlist is not rebuilt for an unchanged kit.
cells: $(APPROVED_CELLS)

$(APPROVED_CELLS) $(DONT_USE_CELLS_FILE) &: FORCE
	python3 scripts/approved_cells.py --out-dir $(CELLS_DIR)

# Synthesis
synth: $(SYNTH_NETLIST)
	python3 scripts/cell_report.py --approved $(APPROVED_CELLS) --out $(SYNTH_DIR)/cell_report.txt synth=$(SYNTH_NETLIST)

# Synthesis reruns when the content of its inputs changes, not their dates (scripts/stamp.py).
SYNTH_INPUTS = tools/synth.tcl constraints/catmint_fru.func.sdc $(DONT_USE_CELLS_FILE) design.json $(wildcard rtl/*.sv)

$(SYNTH_DIR)/synth.stamp: $(DONT_USE_CELLS_FILE) FORCE
	@python3 scripts/stamp.py $@ $(SYNTH_INPUTS)

$(SYNTH_NETLIST): $(SYNTH_DIR)/synth.stamp
	mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages
	SYNTH_THREADS=$(TOOL_THREADS) $(SYNTH_EXE) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || \
	  { tail -n 20 $(SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	grep -E '^(Note|Warning): \[(FLOW-04[0-2]|PROOF-001)\]' $(SYNTH_DIR)/synth.log || true
	cat $(SYNTH_DIR)/stats.txt

# Synthesis of the ECO's patched copy, with the frozen script and settings
.PHONY: eco-synth

eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_DIR)/synth.stamp: $(DONT_USE_CELLS_FILE) build/eco1/copy.done FORCE
	@python3 scripts/stamp.py $@ tools/synth.tcl constraints/catmint_fru.func.sdc $(DONT_USE_CELLS_FILE) \
	  eco/design.json build/eco1/copy.stamp

$(ECO_SYNTH_NETLIST): $(ECO_SYNTH_DIR)/synth.stamp
	mkdir -p $(ECO_SYNTH_DIR)
	rm -rf $(ECO_SYNTH_DIR)/stages
	SYNTH_DESIGN=eco/design.json SYNTH_OUT=$(ECO_SYNTH_DIR) SYNTH_THREADS=$(TOOL_THREADS) \
	  $(SYNTH_EXE) tools/synth.tcl > $(ECO_SYNTH_DIR)/synth.log 2>&1 || \
	  { tail -n 20 $(ECO_SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	cat $(ECO_SYNTH_DIR)/stats.txt

# Synthesis of the same patched copy for the 1 GHz speed grade, with the grade's constraints
.PHONY: grade-synth

grade-synth: $(GRADE_SYNTH_NETLIST)
	python3 scripts/cell_report.py --approved $(APPROVED_CELLS) --out $(GRADE_SYNTH_DIR)/cell_report.txt \
	  synth=$(GRADE_SYNTH_NETLIST)

$(GRADE_SYNTH_DIR)/synth.stamp: $(DONT_USE_CELLS_FILE) build/eco1/copy.done FORCE
	@python3 scripts/stamp.py $@ tools/synth.tcl $(GRADE_SDC) $(DONT_USE_CELLS_FILE) \
	  grade/design.json build/eco1/copy.stamp

$(GRADE_SYNTH_NETLIST): $(GRADE_SYNTH_DIR)/synth.stamp
	mkdir -p $(GRADE_SYNTH_DIR)
	rm -rf $(GRADE_SYNTH_DIR)/stages
	SYNTH_DESIGN=grade/design.json SYNTH_OUT=$(GRADE_SYNTH_DIR) SYNTH_SDC=$(GRADE_SDC) SYNTH_THREADS=$(TOOL_THREADS) \
	  $(SYNTH_EXE) tools/synth.tcl > $(GRADE_SYNTH_DIR)/synth.log 2>&1 || \
	  { tail -n 20 $(GRADE_SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	grep -E '^(Note|Warning): \[(FLOW-04[0-2]|PROOF-001)\]' $(GRADE_SYNTH_DIR)/synth.log || true
	cat $(GRADE_SYNTH_DIR)/stats.txt

# Synthesis of the repaired design's copy, at 900 MHz with the block's constraints and at 1 GHz
# with the grade's
.PHONY: rev2-synth rev2-1ghz-synth

rev2-synth: $(REV2_SYNTH_NETLIST)
	python3 scripts/cell_report.py --approved $(APPROVED_CELLS) --out $(REV2_SYNTH_DIR)/cell_report.txt \
	  synth=$(REV2_SYNTH_NETLIST)

rev2-1ghz-synth: $(REV2_1GHZ_SYNTH_NETLIST)
	python3 scripts/cell_report.py --approved $(APPROVED_CELLS) --out $(REV2_1GHZ_SYNTH_DIR)/cell_report.txt \
	  synth=$(REV2_1GHZ_SYNTH_NETLIST)

$(REV2_SYNTH_DIR)/synth.stamp: $(DONT_USE_CELLS_FILE) build/rev2/copy.done FORCE
	@python3 scripts/stamp.py $@ tools/synth.tcl constraints/catmint_fru.func.sdc $(DONT_USE_CELLS_FILE) \
	  rev2/design.json build/rev2/copy.stamp

$(REV2_SYNTH_NETLIST): $(REV2_SYNTH_DIR)/synth.stamp
	mkdir -p $(REV2_SYNTH_DIR)
	rm -rf $(REV2_SYNTH_DIR)/stages
	SYNTH_DESIGN=rev2/design.json SYNTH_OUT=$(REV2_SYNTH_DIR) SYNTH_THREADS=$(TOOL_THREADS) \
	  $(SYNTH_EXE) tools/synth.tcl > $(REV2_SYNTH_DIR)/synth.log 2>&1 || \
	  { tail -n 20 $(REV2_SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	grep -E '^(Note|Warning): \[(FLOW-04[0-2]|PROOF-001)\]' $(REV2_SYNTH_DIR)/synth.log || true
	cat $(REV2_SYNTH_DIR)/stats.txt

$(REV2_1GHZ_SYNTH_DIR)/synth.stamp: $(DONT_USE_CELLS_FILE) build/rev2/copy.done FORCE
	@python3 scripts/stamp.py $@ tools/synth.tcl $(GRADE_SDC) $(DONT_USE_CELLS_FILE) \
	  rev2/design_1ghz.json build/rev2/copy.stamp

$(REV2_1GHZ_SYNTH_NETLIST): $(REV2_1GHZ_SYNTH_DIR)/synth.stamp
	mkdir -p $(REV2_1GHZ_SYNTH_DIR)
	rm -rf $(REV2_1GHZ_SYNTH_DIR)/stages
	SYNTH_DESIGN=rev2/design_1ghz.json SYNTH_OUT=$(REV2_1GHZ_SYNTH_DIR) SYNTH_SDC=$(GRADE_SDC) \
	  SYNTH_THREADS=$(TOOL_THREADS) $(SYNTH_EXE) tools/synth.tcl > $(REV2_1GHZ_SYNTH_DIR)/synth.log 2>&1 || \
	  { tail -n 20 $(REV2_1GHZ_SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	grep -E '^(Note|Warning): \[(FLOW-04[0-2]|PROOF-001)\]' $(REV2_1GHZ_SYNTH_DIR)/synth.log || true
	cat $(REV2_1GHZ_SYNTH_DIR)/stats.txt

# Equivalence of a netlist with the RTL
# The synthesized netlist by default; the flow passes EQUIV_NETLIST and EQUIV_NAME for its own.
# The checker refuses paths through symbolic links, and build is one, so it runs in the real folder.
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_NAME ?= synth
EQUIV_SYNTH ?= $(SYNTH_NETLIST)
EQUIV_RTL_LIST ?= $(dir $(EQUIV_SYNTH))rtl_files.txt
EQUIV_STAGES ?= $(dir $(EQUIV_SYNTH))stages
EQUIV_WALL ?= 1200
EQUIV_WORK = $(shell realpath -m build)/eqcheck/$(EQUIV_NAME)
EQUIV_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,SIMPLE AO OA INVBUF SEQ, \
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
  $(foreach macro,fakeram7_64x256 fakeram7_256x256 fakeram_256x128,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)

equiv: $(EQUIV_NETLIST) $(EQUIV_SYNTH)
	rm -rf $(EQUIV_WORK)
	mkdir -p $(EQUIV_WORK)/in
	$(SYNTH_EXE) ref --top catmint_fru $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --findings $(EQUIV_WORK)/in/ref.findings -o $(EQUIV_WORK)/in/ref.v $$(cat $(EQUIV_RTL_LIST)) \
	  > $(EQUIV_WORK)/ref.log 2>&1 || { tail -n 20 $(EQUIV_WORK)/ref.log; exit 1; }
	python3 tools/eqcheck_job.py --netlist $(EQUIV_NETLIST) --work $(EQUIV_WORK) --stages $(EQUIV_STAGES) \
	  $(addprefix --lib ,$(EQUIV_LIBS)) --threads $(TOOL_THREADS) --wall $(EQUIV_WALL)
	cd $(EQUIV_WORK) && start=$$(date +%s) && status=0 && \
	  { $(EQUIV_EXE) --config job.yaml > run.log 2>&1 || status=$$?; } && \
	  grep 'Verdict' run.log; echo "equiv $(EQUIV_NAME): exit $$status after $$(( $$(date +%s) - start )) s"; exit $$status

FORCE:
