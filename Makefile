# Catmint-FRU build. Tool names and their own recipes are in tools/.

SHELL := /bin/bash
export TMPDIR ?= /tmp
FLOW_HOME ?= /opt/orfs/flow

# Sequential Liberty for every timing session of the flow and of our own checks: the kit's view
# with the clock gates' falling arcs unconditioned, as scripts/clock_gate_liberty.py explains.
GATE_LIBERTY_DIR = build/liberty
GATE_LIBERTY = $(foreach vt,LVT RVT SLVT,$(foreach corner,SS TT FF, \
  $(GATE_LIBERTY_DIR)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
gate_liberty = $(foreach lib,$(1),$(if $(findstring _SEQ_,$(lib)),$(GATE_LIBERTY_DIR)/$(notdir $(lib)),$(lib)))

include tools/tools.mk

$(GATE_LIBERTY_DIR)/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib scripts/clock_gate_liberty.py
	mkdir -p $(@D)
	python3 scripts/clock_gate_liberty.py $< $@

SIGNOFF_CONFIG = signoff/catmint_fru.toml
DESIGN_JSON ?= design.json
RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
SIM_MODELS = $(wildcard sim/*.sv)

.PHONY: ci test model-test cases bench bench-mutants early xcheck xcheck-fail latency latency-fail latency-routed scan-shift scan-shift-fail handoff check-routed picture \
  unit signoff clean

# Continuous integration
# The repaired design's copy is made first, since every later step reads it. Its front-end sign-off
# checks, the model's tests and our own simulations take one lane (4 cores) beside synthesis and
# placement. The early sign-off is mostly one single-threaded timing audit, so it starts in a lane
# of its own as soon as placement has passed, with the floorplan check and the equivalence proof of
# the placed netlist (2 threads) beside it. The 1 GHz grade's synthesis, placement, early sign-off
# and floorplan check take lanes of their own in the same way. The cell list is derived once, and
# every later step keeps it (make -o) instead of deriving it again.
CI_CELLS_KEPT = -o $(APPROVED_CELLS) -o $(DONT_USE_CELLS_FILE)

ci:
	@python3 scripts/run_checks.py \
	  "copy=$(MAKE) --no-print-directory rev2-copy" \
	  "cells=$(MAKE) --no-print-directory cells" \
	  --lane --after copy \
	  "front=$(MAKE) --no-print-directory rev2-bench-mutants" \
	  "model-tests=$(MAKE) --no-print-directory rev2-model-test" \
	  "xcheck=$(MAKE) --no-print-directory rev2-xcheck" \
	  "latency=$(MAKE) --no-print-directory rev2-latency" \
	  --lane --after cells \
	  "synth=$(MAKE) --no-print-directory $(CI_CELLS_KEPT) rev2-synth" \
	  --lane --after synth \
	  "place=$(MAKE) --no-print-directory $(CI_CELLS_KEPT) rev2-place" \
	  --lane --after place \
	  "early=$(MAKE) --no-print-directory $(CI_CELLS_KEPT) rev2-early" \
	  --lane --after place \
	  "floorplan=$(MAKE) --no-print-directory $(CI_CELLS_KEPT) rev2-check-floorplan" \
	  "equiv-placed=$(MAKE) --no-print-directory $(CI_CELLS_KEPT) rev2-equiv-placed TOOL_THREADS=2" \
	  --lane --after cells \
	  "grade-synth=$(MAKE) --no-print-directory $(CI_CELLS_KEPT) rev2-1ghz-synth" \
	  --lane --after grade-synth \
	  "grade-place=$(MAKE) --no-print-directory $(CI_CELLS_KEPT) rev2-1ghz-place" \
	  --lane --after grade-place \
	  "grade-early=$(MAKE) --no-print-directory $(CI_CELLS_KEPT) rev2-1ghz-early" \
	  "grade-floorplan=$(MAKE) --no-print-directory $(CI_CELLS_KEPT) rev2-1ghz-check-floorplan"

test: ci

# Reference model
model-test:
	python3 -m pytest -q -p no:cacheprovider model

cases:
	python3 model/gen_cases.py

# Sign-off front end
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

bench-mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j 4 --out build/signoff/front

EARLY_OUT ?= build/signoff/early

early: $(PNR_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PNR_DEF) -j 8 --out $(EARLY_OUT)

# ECO 1 copy
# The frozen RTL, bench, model and cases stay as they are. The ECO's changes are patches in eco/,
# applied to a copy under build/eco1, whose cases are the frozen ones and those of eco/cases.
ECO_DIR = build/eco1
ECO_CONFIG = signoff/catmint_fru_eco1.toml
ECO_PATCHES = eco/rtl.patch eco/model.patch eco/tb.patch
ECO_SOURCES = $(wildcard rtl/*.sv tb/*.sv model/*.py) $(shell find tests/cases eco/cases -type f 2>/dev/null) \
  $(ECO_PATCHES) eco/design.json

.PHONY: eco-copy eco-bench eco-front eco-cases eco-model-test

eco-copy: $(ECO_DIR)/copy.done

$(ECO_DIR)/copy.stamp: FORCE
	@python3 scripts/stamp.py $@ $(ECO_SOURCES)

$(ECO_DIR)/copy.done: $(ECO_DIR)/copy.stamp
	rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb $(ECO_DIR)/model $(ECO_DIR)/tests
	mkdir -p $(ECO_DIR)/tests
	cp -r rtl tb model $(ECO_DIR)/
	cp -r tests/cases $(ECO_DIR)/tests/
	for patch in $(ECO_PATCHES); do \
	  if [ -s $$patch ]; then patch -d $(ECO_DIR) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; fi; done
	for case in $(wildcard eco/cases/*/); do cp -r $$case $(ECO_DIR)/tests/cases/ || exit 1; done
	touch $@

eco-model-test: eco-copy
	python3 -m pytest -q -p no:cacheprovider $(ECO_DIR)/model

eco-bench: eco-copy
	signoff run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/eco1_bench

eco-front: eco-copy
	signoff run $(ECO_CONFIG) --only lock,design,bench,mutants,coverage -j 4 --out build/signoff/eco1_front

# Release 1.2 vectors from the patched generator, then a fresh copy that holds them
eco-cases: eco-copy
	python3 $(ECO_DIR)/model/gen_cases.py --eco --out eco/cases
	$(MAKE) --no-print-directory eco-copy

# Repaired design
# The throughput repair's RTL, bench and model changes are patches in rev2/, applied to a copy of
# the ECO 1 copy under build/rev2, whose cases are ECO 1's and those of rev2/cases. It is laid out
# at 900 MHz (catmint_fru_rev2) and at 1 GHz (catmint_fru_rev2_1ghz).
REV2_DIR = build/rev2
REV2_PATCHES = rev2/rtl.patch rev2/model.patch rev2/tb.patch
REV2_SOURCES = $(wildcard $(REV2_PATCHES)) rev2/design.json rev2/design_1ghz.json \
  $(shell find rev2/cases -type f 2>/dev/null)

.PHONY: rev2-copy rev2-model-test rev2-cases

rev2-copy: $(REV2_DIR)/copy.done

$(REV2_DIR)/copy.stamp: $(ECO_DIR)/copy.done FORCE
	@python3 scripts/stamp.py $@ $(REV2_SOURCES) $(ECO_DIR)/copy.stamp

$(REV2_DIR)/copy.done: $(REV2_DIR)/copy.stamp
	rm -rf $(REV2_DIR)/rtl $(REV2_DIR)/tb $(REV2_DIR)/model $(REV2_DIR)/tests
	mkdir -p $(REV2_DIR)
	cp -r $(ECO_DIR)/rtl $(ECO_DIR)/tb $(ECO_DIR)/model $(ECO_DIR)/tests $(REV2_DIR)/
	for patch in $(REV2_PATCHES); do \
	  if [ -s $$patch ]; then patch -d $(REV2_DIR) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; fi; done
	for case in $(wildcard rev2/cases/*/); do cp -r $$case $(REV2_DIR)/tests/cases/ || exit 1; done
	python3 $(REV2_DIR)/model/gen_cases.py --rev2-orders --out $(REV2_DIR)/tests/cases > /dev/null
	touch $@

rev2-model-test: rev2-copy
	python3 -m pytest -q -p no:cacheprovider $(REV2_DIR)/model

# Throughput vectors from the patched generator, then a fresh copy that holds them
rev2-cases: rev2-copy
	python3 $(REV2_DIR)/model/gen_cases.py --rev2 --out rev2/cases
	$(MAKE) --no-print-directory rev2-copy

# Our own checks
# Each writes build/sim/NAME.log. CHECK_PREFIX keeps apart the logs of layouts checked side by side.
CHECK_PREFIX ?=

xcheck:
	python3 scripts/sim_check.py --name $(CHECK_PREFIX)xcheck --pass-word "XCHECK PASS" -- \
	  $(call SIM_RUN,catmint_fru_xcheck_tb) $(RTL_FILES) $(SIM_MODELS) tests/xcheck/catmint_fru_xcheck_tb.sv

xcheck-fail:
	python3 scripts/sim_check.py --name $(CHECK_PREFIX)xcheck-fail --expect-fail --pass-word "XCHECK PASS" -- \
	  $(call SIM_RUN,catmint_fru_xcheck_tb) $(RTL_FILES) $(SIM_MODELS) tests/xcheck/catmint_fru_xcheck_tb.sv +check_from_start

latency:
	python3 scripts/sim_check.py --name $(CHECK_PREFIX)latency --pass-word "LATENCY PASS" -- \
	  $(call SIM_RUN,catmint_fru_latency_tb) $(RTL_FILES) $(SIM_MODELS) tests/latency/catmint_fru_latency_tb.sv

latency-fail:
	python3 scripts/sim_check.py --name $(CHECK_PREFIX)latency-fail --expect-fail --pass-word "LATENCY PASS" -- \
	  $(call SIM_RUN,catmint_fru_latency_tb) $(RTL_FILES) $(SIM_MODELS) tests/latency/catmint_fru_latency_tb.sv +limit=5

# The same latency test on the routed netlist, with the kit's cell models
latency-routed:
	$(SCAN_PREP) --netlist $(SCAN_NETLIST) --out $(SCAN_BUILD)/latency
	python3 scripts/sim_check.py --name $(CHECK_PREFIX)latency-routed --pass-word "LATENCY PASS" -- \
	  $(SIM_GATE) catmint_fru_latency_tb -DGATE_NETLIST $(SCAN_BUILD)/latency/cells.v $(SIM_MODELS) $(SCAN_NETLIST) \
	  tests/latency/catmint_fru_latency_tb.sv

# Scan shift through every chain
# The routed netlist by default. SCAN_NETLIST and SCAN_CHAINS take another netlist and its chain
# list, for example build/flow/catmint_fru.placed.v with build/flow/scan_chains.txt. The final
# stage copies the chain list beside the routed netlist, so the two come from one run.
SCAN_NETLIST ?= $(LAYOUT_FINAL)/catmint_fru.v
SCAN_CHAINS ?= $(LAYOUT_FINAL)/catmint_fru.scan_chains.txt
SCAN_KIT_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_TB = tests/scan/catmint_fru_scan_tb.sv
SCAN_BUILD = build/scan
SCAN_PREP = python3 tests/scan/scan_prep.py --chains $(SCAN_CHAINS) --kit-models $(SCAN_KIT_MODELS) \
  --models $(SIM_MODELS)

# The bad input cuts the link into flop 800 of chain 5, whose scan_out must then fail.
SCAN_CUT_LINK ?= 5:800

scan-shift:
	$(SCAN_PREP) --netlist $(SCAN_NETLIST) --out $(SCAN_BUILD)/shift
	python3 scripts/sim_check.py --name $(CHECK_PREFIX)scan-shift --pass-word "SCAN PASS" -- \
	  $(SIM_GATE) catmint_fru_scan_tb $(SCAN_BUILD)/shift/cells.v $(SIM_MODELS) $(SCAN_NETLIST) $(SCAN_TB) \
	  +chains=$(SCAN_BUILD)/shift/chains.txt

scan-shift-fail:
	$(SCAN_PREP) --netlist $(SCAN_NETLIST) --out $(SCAN_BUILD)/shift_fail --cut-link $(SCAN_CUT_LINK)
	python3 scripts/sim_check.py --name $(CHECK_PREFIX)scan-shift-fail --expect-fail --pass-word "SCAN PASS" -- \
	  $(SIM_GATE) catmint_fru_scan_tb $(SCAN_BUILD)/shift_fail/cells.v $(SIM_MODELS) \
	  $(SCAN_BUILD)/shift_fail/netlist.v $(SCAN_TB) +chains=$(SCAN_BUILD)/shift_fail/chains.txt

equiv-placed: $(PNR_DEF)
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(PNR_BUILD)/catmint_fru.placed.v EQUIV_NAME=placed

# Equivalence proofs of the surviving mutants, outside CI. The -fail run must fail, on a mutant
# that changes the ingress payload port. mutant-lemma is the formal check that stands in for the
# proof of survivor 16.
.PHONY: mutant-proofs mutant-proofs-fail mutant-lemma mutant-proofs-repaired

mutant-proofs:
	$(MUTANT_PROOF) $(MUTANT_PATCHES)

# Survivors of the repaired design, proved against its copy under build/rev2
mutant-proofs-repaired: rev2-copy
	$(MUTANT_REPAIRED_PROOF) $(MUTANT_REPAIRED_PATCHES)

mutant-proofs-fail:
	$(MUTANT_PROOF) --expect different $(MUTANT_BAD_PATCH)

mutant-lemma:
	sby -f -d build/mutants/init_done_lemma tests/mutants/init_done_lemma.sby

# Hand-off
# The manifest gives each view's size, checksum and origin. HANDOFF_RUN names the run in runs/
# that made the layout; by default the commit whose flow made it.
HANDOFF_RUN ?= the flow of commit $(shell git rev-parse --short HEAD 2>/dev/null || echo unknown)

manifest_entry = printf '%s\t%s\t%s\t%s\n' $(1) $$(stat -c %s $(HANDOFF_DIR)/$(1)) \
  $$(sha256sum $(HANDOFF_DIR)/$(1) | cut -d ' ' -f 1) '$(2)' >> $(HANDOFF_DIR)/manifest.tsv

handoff: $(HANDOFF_VIEWS)
	printf '# catmint_fru hand-off of %s, from %s (%s, sha256 %s)\n' '$(HANDOFF_RUN)' $(HANDOFF_ODB) \
	  "$$(date -u -r $(HANDOFF_ODB) '+%Y-%m-%d %H:%M UTC')" "$$(sha256sum $(HANDOFF_ODB) | cut -d ' ' -f 1)" \
	  > $(HANDOFF_DIR)/manifest.tsv
	printf 'file\tbytes\tsha256\tmade by\n' >> $(HANDOFF_DIR)/manifest.tsv
	$(call manifest_entry,catmint_fru.gds,final stage of the flow (6_final.gds))
	$(call manifest_entry,catmint_fru.lef,flow/handoff.tcl in the SS session)
	$(call manifest_entry,catmint_fru_ss.lib,flow/handoff.tcl in the SS session)
	$(call manifest_entry,catmint_fru_ff.lib,flow/handoff.tcl in the FF session)
	$(call manifest_entry,catmint_fru.v,flow/handoff.tcl in the SS session)
	$(call manifest_entry,catmint_fru_ss.spef,final stage of the flow (6_final.spef); the kit has one set of RC rules for both corners)
	$(call manifest_entry,catmint_fru_ff.spef,final stage of the flow (6_final.spef); the kit has one set of RC rules for both corners)
	$(call manifest_entry,catmint_fru.sdc,flow/handoff.tcl in the SS session (write_sdc of the func constraints))
	$(call manifest_entry,catmint_fru.pin_order,flow/handoff.tcl in the SS session)
	python3 scripts/check_handoff.py --dir $(HANDOFF_DIR) --def $(HANDOFF_LAYOUT)/catmint_fru.def \
	  --planned-pins $(PNR_BUILD)/pin_order.txt --committed-pins doc/pin_order.csv

# Pin order as planned by the floorplan code, committed as doc/pin_order.csv
.PHONY: pin-order

pin-order:
	python3 scripts/pin_order.py --platform $(FLOW_HOME)/platforms/asap7 --out doc/pin_order.csv

# Cells of the synthesized netlist by RTL unit, for the specification's size table
UNIT_LEFS = $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram7_64x256 fakeram7_256x256 fakeram_256x128,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)

.PHONY: unit-cells unit-cells-routed

unit-cells: $(SYNTH_NETLIST)
	python3 scripts/unit_cells.py --netlist $(SYNTH_NETLIST) --lef $(UNIT_LEFS)

# The same for the routed netlist, with the SLVT share of each unit
unit-cells-routed: $(LAYOUT_FINAL)/catmint_fru.def
	python3 scripts/unit_cells.py --routed --netlist $(LAYOUT_FINAL)/catmint_fru.v --lef $(UNIT_LEFS)

# Full sign-off, outside CI
# The layout from the committed files to GDS, the sign-off command on it, then our own checks of the
# routed design and the hand-off views. The sign-off command's verdict decides; the own checks are
# counted after it.
# SIGNOFF_FLAGS=--release applies the release bars, with which nothing may be open.
SIGNOFF_FLAGS ?=

# Sign-off of layout 12 (900 MHz) and layout 13 (1 GHz), each followed by our own checks of that
# layout, on the repaired design's copy of the RTL, its routed netlist and chains, and its views.
signoff_run = \
  "$(1)signoff=signoff run $(2) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) > build/$(1)signoff.log 2>&1; status=\$$?; \
    cat build/$(1)signoff.log; test \$$status -eq 0 && tail -n 1 build/$(1)signoff.log | grep -q 'SIGNOFF PASS'"
own_checks = \
  "$(1)scan-shift=$(MAKE) --no-print-directory scan-shift $(2)" \
  "$(1)scan-shift-fail=$(MAKE) --no-print-directory scan-shift-fail $(2)" \
  "$(1)latency-routed=$(MAKE) --no-print-directory latency-routed $(2)" \
  "$(1)check-routed=$(MAKE) --no-print-directory check-routed $(2)" \
  "$(1)hold-coverage=$(MAKE) --no-print-directory hold-coverage $(2)" \
  "$(1)hold-coverage-fail=$(MAKE) --no-print-directory hold-coverage-fail $(2)" \
  "$(1)scan-links=$(MAKE) --no-print-directory scan-links $(2)" \
  "$(1)clock-report=$(MAKE) --no-print-directory clock-report $(2)" \
  "$(1)xcheck=$(MAKE) --no-print-directory xcheck $(2)" \
  "$(1)handoff=$(MAKE) --no-print-directory handoff $(2)" \
  "$(1)scan-en-delay=$(MAKE) --no-print-directory scan-en-delay $(2)"

# The two layouts are built side by side. A sign-off's main process holds about 17 GB and each of
# its timing sessions about 3 GB, and two sign-offs at once ran this 47 GB machine out of memory
# (run grade-1). So the sign-offs take turns at SIGNOFF_CORES, layout 12 first, and each layout's
# own checks run beside the next sign-off. The grade's [frozen] table reads layout 12's DEF.
# SIGNOFF_SIDE_BY_SIDE=1 runs the two sign-offs at once, at 6 cores each, for a machine with
# about 100 GB. A first step builds what all lanes read, so that no two lanes write it at once.
SIGNOFF_CORES ?= $(if $(SIGNOFF_SIDE_BY_SIDE),6,12)
LAYOUT_INPUTS = $(APPROVED_CELLS) $(DONT_USE_CELLS_FILE) $(GATE_LIBERTY) $(REV2_DIR)/copy.done

.PHONY: layout-inputs

layout-inputs: $(LAYOUT_INPUTS)

signoff:
	@python3 scripts/run_checks.py \
	  "layout-inputs=$(MAKE) --no-print-directory layout-inputs" \
	  --lane --after layout-inputs \
	  "rev2-layout=$(MAKE) --no-print-directory $(CI_CELLS_KEPT) rev2-final" \
	  --lane --after layout-inputs \
	  "rev2-1ghz-layout=$(MAKE) --no-print-directory $(CI_CELLS_KEPT) rev2-1ghz-final" \
	  --lane --after rev2-layout \
	  $(call signoff_run,rev2-,signoff/catmint_fru_rev2.toml) \
	  --lane --wait rev2-signoff \
	  $(call own_checks,rev2-,$(REV2)) \
	  --lane --after rev2-1ghz-layout --wait $(if $(SIGNOFF_SIDE_BY_SIDE),rev2-layout,rev2-signoff) \
	  $(call signoff_run,rev2-1ghz-,signoff/catmint_fru_rev2_1ghz.toml) \
	  --lane --wait rev2-1ghz-signoff \
	  $(call own_checks,rev2-1ghz-,$(REV2_1GHZ))

# 1 GHz speed grade, layout 11
# The patched copy synthesized for 1.000 ns and laid out in a build folder of its own, with its
# own constraints and settings. Every layout and check target of this file runs on the grade as
# grade-TARGET (make grade-place, grade-final, grade-scan-shift and so on).
GRADE = PNR_BUILD=build/grade/flow PNR_NETLIST=$(GRADE_SYNTH_NETLIST) PNR_SDC=$(GRADE_SDC) \
  PNR_SHIFT_SDC=constraints/catmint_fru_1ghz.shift.sdc PNR_CONFIG=flow/config_1ghz.mk PNR_SETTINGS=tools/pnr_settings_1ghz.mk \
  PNR_PLACE_EXTRA=flow/rail_ends.tcl \
  SIGNOFF_CONFIG=signoff/catmint_fru_1ghz.toml DESIGN_JSON=grade/design.json SCAN_BUILD=build/grade/scan \
  HANDOFF_DIR=build/grade/handoff EARLY_OUT=build/signoff/grade_early PATHS_BUILD=build/grade/paths \
  PATHS_SIGNOFF=build/signoff/grade_paths CHECK_PREFIX=grade-

grade-%: FORCE
	@$(MAKE) --no-print-directory $* $(GRADE)

# The repaired design's layouts: the 900 MHz block with layout 10's settings, and the 1 GHz grade
# with layout 11's. Every layout and check target runs on them as rev2-TARGET and
# rev2-1ghz-TARGET; rev2-synth and rev2-1ghz-synth are their synthesis.
REV2 = PNR_BUILD=build/rev2/flow PNR_NETLIST=$(REV2_SYNTH_NETLIST) EQUIV_SYNTH=$(REV2_SYNTH_NETLIST) \
  SIGNOFF_CONFIG=signoff/catmint_fru_rev2.toml DESIGN_JSON=rev2/design.json SCAN_BUILD=build/rev2/scan \
  HANDOFF_DIR=build/rev2/handoff EARLY_OUT=build/signoff/rev2_early PATHS_BUILD=build/rev2/paths \
  PATHS_SIGNOFF=build/signoff/rev2_paths CHECK_PREFIX=rev2-
REV2_1GHZ = PNR_BUILD=build/rev2_1ghz/flow PNR_NETLIST=$(REV2_1GHZ_SYNTH_NETLIST) EQUIV_SYNTH=$(REV2_1GHZ_SYNTH_NETLIST) \
  PNR_SDC=$(GRADE_SDC) \
  PNR_SHIFT_SDC=constraints/catmint_fru_1ghz.shift.sdc PNR_CONFIG=flow/config_1ghz.mk PNR_SETTINGS=tools/pnr_settings_1ghz.mk \
  PNR_PLACE_EXTRA=flow/rail_ends.tcl \
  SIGNOFF_CONFIG=signoff/catmint_fru_rev2_1ghz.toml DESIGN_JSON=rev2/design_1ghz.json SCAN_BUILD=build/rev2_1ghz/scan \
  HANDOFF_DIR=build/rev2_1ghz/handoff EARLY_OUT=build/signoff/rev2_1ghz_early \
  PATHS_BUILD=build/rev2_1ghz/paths PATHS_SIGNOFF=build/signoff/rev2_1ghz_paths CHECK_PREFIX=rev2-1ghz-

rev2-1ghz-%: FORCE
	@$(MAKE) --no-print-directory $* $(REV2_1GHZ)

rev2-%: FORCE
	@$(MAKE) --no-print-directory $* $(REV2)

# Floorplan, pin, keep-out and scan-chain targets held against the routed DEF
check-routed: $(LAYOUT_FINAL)/catmint_fru.def
	python3 scripts/check_floorplan.py --def $(LAYOUT_FINAL)/catmint_fru.def --floorplan-def $(PNR_RESULTS)/2_floorplan.odb.def \
	  --config $(PNR_CONFIG) --flow-build $(PNR_BUILD) --chains $(LAYOUT_FINAL)/catmint_fru.scan_chains.txt --platform $(FLOW_HOME)/platforms/asap7
	python3 scripts/bump_sources.py --def $(LAYOUT_FINAL)/catmint_fru.def --out signoff/catmint_fru.bumps.toml --check

# Worst paths and hold buffers of the routed layout
# One timing session for each mode and corner, on the parasitics that the sign-off timing check
# extracts. Setup is read at SS and hold at FF. make -j 4 runs the four sessions side by side,
# one thread each. These targets read the layout in PATHS_LAYOUT as it stands and never rebuild
# it, so a kept copy of a signed-off layout can be named there. Nothing here depends on the DEF,
# so build/paths and build/signoff/paths must be removed when the layout changes. The scripts
# refuse outputs that were made from another layout.
PATHS_LAYOUT ?= $(PNR_FINAL)
PATHS_BUILD ?= build/paths
PATHS_SIGNOFF ?= build/signoff/paths
PATHS_KIT = $(FLOW_HOME)/platforms/asap7
PATHS_LEFS = $(PATHS_KIT)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL SRAM,$(PATHS_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram7_64x256 fakeram7_256x256 fakeram_256x128,$(PATHS_KIT)/lef/$(macro).lef)
paths_libs = $(call gate_liberty,$(call CORNER_LIBS,$(1)))
PATHS_SESSIONS = $(addprefix $(PATHS_BUILD)/,func_SS.summary shift_SS.summary func_FF.summary shift_FF.summary)
HOLD_BUFFERS = python3 scripts/hold_buffers.py --def $(PATHS_LAYOUT)/catmint_fru.def $(addprefix --lef ,$(PATHS_LEFS)) \
  --margin $(shell sed -n "s/^export HOLD_SLACK_MARGIN = //p" $(PNR_CONFIG)) \
  --out $(PATHS_BUILD)

.PHONY: worst-paths hold-buffers hold-coverage hold-coverage-fail

$(PATHS_SIGNOFF)/report.json $(PATHS_SIGNOFF)/parasitics/SS.spef $(PATHS_SIGNOFF)/parasitics/FF.spef &:
	test -s $(PATHS_LAYOUT)/catmint_fru.def
	signoff run $(SIGNOFF_CONFIG) --only slack -v -j 4 -D layout=$(PATHS_LAYOUT) --out $(PATHS_SIGNOFF)

$(PATHS_BUILD)/hold_sample.txt: scripts/hold_buffers.py
	$(HOLD_BUFFERS)

# The hold buffer sample is reported in the FF sessions only.
$(PATHS_BUILD)/%.summary: scripts/worst_paths.tcl $(PATHS_SIGNOFF)/parasitics/SS.spef \
  $(PATHS_SIGNOFF)/parasitics/FF.spef $(PATHS_BUILD)/hold_sample.txt $(PNR_SDC) $(PNR_SHIFT_SDC) $(GATE_LIBERTY)
	mode=$(word 1,$(subst _, ,$*)) corner=$(word 2,$(subst _, ,$*)) && \
	FRU_MODE=$$mode FRU_CORNER=$$corner FRU_OUT=$(PATHS_BUILD) FRU_LEFS="$(PATHS_LEFS)" \
	  FRU_LIBS="$(call paths_libs,$(word 2,$(subst _, ,$*)))" FRU_NETLIST=$(PATHS_LAYOUT)/catmint_fru.v \
	  FRU_SPEF=$(PATHS_SIGNOFF)/parasitics/$$corner.spef FRU_SDC=$(if $(findstring func_,$*),$(PNR_SDC),$(PNR_SHIFT_SDC)) \
	  FRU_SAMPLE=$(if $(findstring _FF,$*),$(PATHS_BUILD)/hold_sample.txt) \
	  openroad -no_splash -no_init -threads 1 -exit scripts/worst_paths.tcl > $(PATHS_BUILD)/$*.log 2>&1 || \
	  { tail -n 20 $(PATHS_BUILD)/$*.log; rm -f $@; exit 1; }

worst-paths: $(PATHS_SESSIONS) $(PATHS_SIGNOFF)/report.json
	python3 scripts/worst_paths.py --dir $(PATHS_BUILD) --signoff $(PATHS_SIGNOFF)/report.json \
	  --def $(PATHS_LAYOUT)/catmint_fru.def

hold-buffers: $(PATHS_BUILD)/func_FF.summary $(PATHS_BUILD)/shift_FF.summary
	$(HOLD_BUFFERS) --paths $(PATHS_BUILD)/func_FF.sample.json --paths $(PATHS_BUILD)/shift_FF.sample.json

# Worst setup paths by class at SS, in one session on two threads
# The routed layout in PATHS_LAYOUT as it stands, by default with the flow's own extraction beside
# it, and the constraints in PATH_CLASSES_SDC. The report goes to build/path_classes/PATH_CLASSES_NAME,
# which defaults to the SDC's name. PATH_CLASSES_PATTERNS replaces class patterns (a Tcl dict of
# role and patterns, as in flow/path_classes.tcl), and the session fails on a pattern that places
# no endpoint in its class.
PATH_CLASSES_SDC ?= $(PNR_SDC)
PATH_CLASSES_SPEF ?= $(PATHS_LAYOUT)/catmint_fru.spef
PATH_CLASSES_NAME ?= $(basename $(notdir $(PATH_CLASSES_SDC)))
PATH_CLASSES_PATTERNS ?=
PATH_CLASSES_OUT = build/path_classes/$(PATH_CLASSES_NAME)
PATH_CLASSES_PARASITICS = $(if $(filter $(PATHS_LAYOUT)/catmint_fru.spef,$(PATH_CLASSES_SPEF)),the flow's extraction,SPEF) \
  $(PATH_CLASSES_SPEF)

.PHONY: path-classes

path-classes: scripts/path_classes.tcl flow/path_classes.tcl $(PATH_CLASSES_SDC) $(GATE_LIBERTY)
	test -s $(PATHS_LAYOUT)/catmint_fru.v && test -s $(PATH_CLASSES_SPEF)
	mkdir -p $(PATH_CLASSES_OUT)
	rm -f $(PATH_CLASSES_OUT)/path_classes.txt
	FRU_LEFS="$(PATHS_LEFS)" FRU_LIBS="$(call paths_libs,SS)" FRU_NETLIST=$(PATHS_LAYOUT)/catmint_fru.v \
	  FRU_SPEF=$(PATH_CLASSES_SPEF) FRU_SDC=$(PATH_CLASSES_SDC) FRU_OUT=$(PATH_CLASSES_OUT) \
	  FRU_LABEL="$(PATHS_LAYOUT), SS, $(PATH_CLASSES_PARASITICS), $(PATH_CLASSES_SDC)" \
	  FRU_PATH_PATTERNS='$(PATH_CLASSES_PATTERNS)' \
	  openroad -no_splash -no_init -threads 2 -exit scripts/path_classes.tcl > $(PATH_CLASSES_OUT)/path_classes.log 2>&1 || \
	  { tail -n 5 $(PATH_CLASSES_OUT)/path_classes.log; exit 1; }
	grep -h '^path_classes: ' $(PATH_CLASSES_OUT)/path_classes.log
	cat $(PATH_CLASSES_OUT)/path_classes.txt

# Clock structure of the descriptor queue's entry gates in the routed layout at SS, on the flow's
# extraction: the gates' and their flops' clock arrivals and the slack at each gate's enable
.PHONY: entry-gates

entry-gates: $(LAYOUT_FINAL)/catmint_fru.def $(GATE_LIBERTY)
	mkdir -p $(LAYOUT_REPORTS)
	FRU_LEFS="$(PATHS_LEFS)" FRU_LIBS="$(call paths_libs,SS)" FRU_NETLIST=$(LAYOUT_FINAL)/catmint_fru.v \
	  FRU_SPEF=$(LAYOUT_FINAL)/catmint_fru.spef FRU_SDC=$(PNR_SDC) \
	  openroad -no_splash -no_init -threads 1 -exit scripts/entry_gates.tcl > $(LAYOUT_REPORTS)/entry_gates.log 2>&1 || \
	  { tail -n 20 $(LAYOUT_REPORTS)/entry_gates.log; exit 1; }
	grep -h -E '^(core_clk registers|entry )' $(LAYOUT_REPORTS)/entry_gates.log

# Hold slack movement from the repair stages to sign-off
# Each session times one mode and writes the hold slack of every endpoint and of the hold-buffer
# chains that feed logic. Like the worst-paths sessions, these read the layout in MOVEMENT_FLOW as
# it stands and never rebuild it, so build/movement must be removed when the layout changes.
# make -j 4 runs four sessions side by side, one thread each.
MOVEMENT_FLOW ?= $(PNR_BUILD)
MOVEMENT_BUILD ?= build/movement
MOVEMENT_RESULTS = $(MOVEMENT_FLOW)/results/asap7/catmint_fru/base
MOVEMENT_DEF = $(MOVEMENT_FLOW)/final/catmint_fru.def
MOVEMENT_SESSIONS = $(foreach mode,func shift,$(addprefix $(MOVEMENT_BUILD)/,stage_cts_$(mode).log \
  stage_grt_$(mode).log ff_grt_$(mode).log ff_spef_$(mode).log $(foreach corner,SS TT FF,signoff_$(mode)_$(corner).log)))
MOVEMENT_INPUTS = scripts/hold_movement.tcl $(MOVEMENT_BUILD)/heads.txt $(GATE_LIBERTY) \
  constraints/catmint_fru.func.sdc constraints/catmint_fru.shift.sdc
HOLD_MOVEMENT = python3 scripts/hold_movement.py --def $(MOVEMENT_DEF) $(addprefix --lef ,$(PATHS_LEFS)) \
  --heads $(MOVEMENT_BUILD)/heads.txt

# $(call movement_session,MODE,SETTINGS,TOOL) writes the reports next to the target's log.
movement_session = FRU_MODE=$(1) FRU_SDC=constraints/catmint_fru.$(1).sdc FRU_HEADS=$(MOVEMENT_BUILD)/heads.txt \
  FRU_OUT=$(basename $@) $(2) $(3) -no_init -threads 1 -exit scripts/hold_movement.tcl > $@.tmp 2>&1 || \
  { tail -n 20 $@.tmp; exit 1; }
movement_routed = FRU_ODB=$(MOVEMENT_RESULTS)/6_final.odb FRU_RC=$(PATHS_KIT)/setRC.tcl
movement_repair = $(movement_routed) FRU_CORNERS="slow fast" FRU_LIBS_slow="$(call paths_libs,SS)" \
  FRU_LIBS_fast="$(call paths_libs,FF)"
movement_ff = $(movement_routed) FRU_CORNERS=FF FRU_LIBS_FF="$(call paths_libs,FF)"
movement_signoff = FRU_CORNERS=$(1) FRU_LIBS_$(1)="$(call paths_libs,$(1))" FRU_LEFS="$(PATHS_LEFS)" \
  FRU_NETLIST=$(MOVEMENT_FLOW)/final/catmint_fru.v FRU_PARASITICS=$(PATHS_SIGNOFF)/parasitics/$(1).spef

.PHONY: hold-movement

$(MOVEMENT_BUILD)/heads.txt: scripts/hold_movement.py scripts/hold_buffers.py
	test -s $(MOVEMENT_DEF)
	$(HOLD_MOVEMENT)

# The repair stages: slow and fast together, on the estimate of the clock tree stage (placement)
# or of the global route stage
$(MOVEMENT_BUILD)/stage_cts_%.log: $(MOVEMENT_INPUTS)
	$(call movement_session,$*,$(movement_repair) FRU_PARASITICS=placement,$(LAYPNR))
	mv $@.tmp $@

$(MOVEMENT_BUILD)/stage_grt_%.log: $(MOVEMENT_INPUTS)
	$(call movement_session,$*,$(movement_repair) FRU_PARASITICS=global_routing,$(LAYPNR))
	mv $@.tmp $@

# FF alone, on the global-routing estimate and then on the sign-off extraction, in the layout
# tool's timer. These split the movement at FF into its parts.
$(MOVEMENT_BUILD)/ff_grt_%.log: $(MOVEMENT_INPUTS)
	$(call movement_session,$*,$(movement_ff) FRU_PARASITICS=global_routing,$(LAYPNR))
	mv $@.tmp $@

$(MOVEMENT_BUILD)/ff_spef_%.log: $(MOVEMENT_INPUTS) $(PATHS_SIGNOFF)/parasitics/FF.spef
	$(call movement_session,$*,$(movement_ff) FRU_PARASITICS=$(PATHS_SIGNOFF)/parasitics/FF.spef,$(LAYPNR))
	mv $@.tmp $@

# Sign-off timing, one corner a session, on the routed netlist
$(MOVEMENT_BUILD)/signoff_%.log: $(MOVEMENT_INPUTS) $(PATHS_SIGNOFF)/report.json
	$(call movement_session,$(word 1,$(subst _, ,$*)),$(call movement_signoff,$(word 2,$(subst _, ,$*))), \
	  $(OPENROAD) -no_splash)
	mv $@.tmp $@

hold-movement: $(MOVEMENT_SESSIONS)
	$(HOLD_MOVEMENT) --sessions $(MOVEMENT_BUILD) --out $(MOVEMENT_BUILD)/hold_movement.txt \
	  --stage-def place=$(MOVEMENT_FLOW)/catmint_fru.placed.def --stage-def cts=$(MOVEMENT_RESULTS)/4_cts.def \
	  --stage-def grt=$(MOVEMENT_RESULTS)/5_1_grt.def

# Scan links between flops behind different clock gates, and the scan wire, of the placed and
# of the routed design
.PHONY: scan-links

scan-links: $(LAYOUT_FINAL)/catmint_fru.def
	python3 scripts/scan_links.py --def $(PNR_DEF) --chains $(PNR_BUILD)/scan_chains.txt $(addprefix --lef ,$(PATHS_LEFS))
	python3 scripts/scan_links.py --def $(LAYOUT_FINAL)/catmint_fru.def --chains $(LAYOUT_FINAL)/catmint_fru.scan_chains.txt \
	  $(addprefix --lef ,$(PATHS_LEFS))

# Every scan input of the routed design must have a hold check in both modes, in the open timer
# at FF with the flow's extracted parasitics. The -fail run reads the kit's own sequential
# Liberty, with which the flops behind clock gates have no clock in the shift mode, and must fail.
hold_coverage = env FRU_CORNER=FF FRU_LEFS="$(PATHS_LEFS)" FRU_LIBS="$(1)" FRU_NETLIST=$(LAYOUT_FINAL)/catmint_fru.v \
  FRU_SPEF=$(LAYOUT_FINAL)/catmint_fru.spef FRU_FUNC_SDC=$(PNR_SDC) \
  FRU_SHIFT_SDC=$(PNR_SHIFT_SDC) \
  openroad -no_splash -no_init -threads 2 -exit scripts/hold_coverage.tcl

hold-coverage: $(LAYOUT_FINAL)/catmint_fru.def $(GATE_LIBERTY)
	python3 scripts/sim_check.py --name $(CHECK_PREFIX)hold-coverage --pass-word "HOLD COVERAGE PASS" -- \
	  $(call hold_coverage,$(call paths_libs,FF))

hold-coverage-fail: $(LAYOUT_FINAL)/catmint_fru.def
	python3 scripts/sim_check.py --name $(CHECK_PREFIX)hold-coverage-fail --expect-fail --pass-word "HOLD COVERAGE PASS" -- \
	  $(call hold_coverage,$(call CORNER_LIBS,FF))

clean:
	rm -rf build/*

# scan_en tree delay of a routed layout at SS and FF
scan-en-delay: $(LAYOUT_FINAL)/catmint_fru.def
	mkdir -p $(LAYOUT_REPORTS)
	for corner in SS FF; do CORNER=$$corner LAYOUT=$(LAYOUT_FINAL) sta -no_splash -exit scripts/scan_en_delay.tcl \
	  > $(LAYOUT_REPORTS)/scan_en_delay_$$corner.rpt || exit 1; done
	grep -h -A4 '^corner\|^Endpoint' $(LAYOUT_REPORTS)/scan_en_delay_SS.rpt $(LAYOUT_REPORTS)/scan_en_delay_FF.rpt | head -40

# ECO 1 results of our own: the [frozen] table, the picture with the new cells marked, and the
# equivalence of the ECO netlist with the patched RTL and, as it must fail, with the frozen RTL
.PHONY: eco1-frozen eco1-frozen-check eco1-picture eco1-equiv eco1-equiv-frozen scan-en-delay

eco_frozen = python3 scripts/eco_frozen.py --start $(PNR_FINAL)/catmint_fru.def --eco $(ECO_FINAL)/catmint_fru.def \
  --new-flops $(ECO_RESULTS)/new_flops.txt --out signoff/catmint_fru_eco1.frozen.toml

eco1-frozen: $(ECO_FINAL)/catmint_fru.def
	$(eco_frozen)

eco1-frozen-check: $(ECO_FINAL)/catmint_fru.def
	$(eco_frozen) --check

eco1-picture: $(ECO_FINAL)/catmint_fru.def
	klayout -zz -r flow/eco1_picture.py -rd def_file=$(ECO_FINAL)/catmint_fru.def -rd start_def=$(PNR_FINAL)/catmint_fru.def \
	  -rd out=doc/images/catmint_fru_eco1.png -rd platform=$(FLOW_HOME)/platforms/asap7 -rd width=240

eco1-equiv: $(ECO_FINAL)/catmint_fru.def
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(ECO_FINAL)/catmint_fru.v EQUIV_NAME=eco1 \
	  EQUIV_RTL_LIST=$(ECO_SYNTH_DIR)/rtl_files.txt EQUIV_STAGES=$(ECO_SYNTH_DIR)/stages

# Only a verdict of not equivalent (exit 1) is the expected failure. No answer (exit 2) is not.
eco1-equiv-frozen: $(ECO_FINAL)/catmint_fru.def
	mkdir -p build/sim
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(ECO_FINAL)/catmint_fru.v EQUIV_NAME=eco1_frozen_rtl \
	  > build/sim/eco1-equiv-frozen.log 2>&1 || true
	tail -n 3 build/sim/eco1-equiv-frozen.log
	grep -q '^equiv eco1_frozen_rtl: exit 1 ' build/sim/eco1-equiv-frozen.log

# Small layout picture for the README and run records
picture: $(PNR_DEF)
	klayout -zz -r flow/layout_picture.py -rd def_file=$(PNR_DEF) -rd out=doc/images/catmint_fru_placed.png \
	  -rd platform=$(FLOW_HOME)/platforms/asap7

# Routed picture of the 1 GHz grade, M6 and M7, for its run record
.PHONY: picture-1ghz

picture-1ghz:
	test -s build/grade/flow/final/catmint_fru.def
	klayout -zz -r flow/layout_picture.py -rd def_file=build/grade/flow/final/catmint_fru.def \
	  -rd out=doc/images/catmint_fru_1ghz.png -rd platform=$(FLOW_HOME)/platforms/asap7 -rd layers=M6,M7

# Floorplan picture of the routed layout for the README: SRAMs by role, standard-cell area, straps
.PHONY: floorplan-picture

floorplan-picture: $(PNR_FINAL)/catmint_fru.def
	klayout -zz -r flow/floorplan_picture.py -rd def_file=$(PNR_FINAL)/catmint_fru.def \
	  -rd gds_file=$(PNR_FINAL)/catmint_fru.gds -rd platform=$(FLOW_HOME)/platforms/asap7 \
	  -rd out=doc/images/catmint_fru_floorplan.png
