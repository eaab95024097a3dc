# Equivalence proofs of surviving mutants against the frozen RTL, sequential from reset

MUTANT_PATCHES ?= tests/mutants/survivor16_run.patch tests/mutants/survivor17_slot_free.patch \
  tests/mutants/survivor90_slot_match.patch
MUTANT_BAD_PATCH = tests/mutants/survivor102_pay_valid.patch
MUTANT_WORK = $(shell realpath -m build)/mutants
MUTANT_WALL ?= 900
MUTANT_PROOF = python3 tools/mutant_proof.py --work $(MUTANT_WORK) --threads $(TOOL_THREADS) \
  --wall $(MUTANT_WALL) $(addprefix --lib ,$(EQUIV_LIBS))

# The same proofs on the repaired design's copy, whose survivors are patches of build/rev2/rtl
MUTANT_REPAIRED_PATCHES ?= tests/mutants/rev2_survivor10_counter_gate.patch
MUTANT_REPAIRED_PROOF = $(MUTANT_PROOF) --rtl build/rev2/rtl --design rev2/design.json
