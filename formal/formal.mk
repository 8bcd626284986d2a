# ----------------------------------------------------------------------
# formal.mk    Proofs of the surviving tile mutants and their fault cases
# ----------------------------------------------------------------------

.PHONY: formal-mutants formal-mutants-fault

# Name, mutation, harness parameters. A check runs up to three solvers
# at once, so the targets are run one at a time (no -j) to stay within
# four threads.
formal_check = formal/check_mutant.sh $(1) $(2) $(3) $(call design_files,sdd_tile)

FORMAL_CHECKS := formal-tile13 formal-tile105
FORMAL_FAULTS := formal-tile13-fault formal-tile105-fault

.PHONY: $(FORMAL_CHECKS) $(FORMAL_FAULTS)

formal-mutants: $(FORMAL_CHECKS)

formal-tile13:
	$(call formal_check,tile13,tile13,MUTANT=13$(comma)LOAD_SPACING=4)

formal-tile105:
	$(call formal_check,tile105,tile105,MUTANT=105$(comma)LOAD_SPACING=4)

# ----------------------------------------------------------------------
# Fault cases: each must end in a counterexample
# ----------------------------------------------------------------------

# Mutant 13 with loads three cycles apart, which the top never gives:
# the select stage then reads the late position while the two differ.
# Mutant 105 with the same term stuck at 0: the taken positions are
# never gathered.
formal-mutants-fault: $(FORMAL_FAULTS)

formal-tile13-fault:
	scripts/expect_failure.sh tile13_fault 'tile13_fault/outputs' build/formal/tile13_fault.log \
	  $(call formal_check,tile13_fault,tile13,MUTANT=13$(comma)LOAD_SPACING=3)
	grep -q '^FAIL tile13_fault/outputs: counterexample' build/formal/tile13_fault.log

formal-tile105-fault:
	scripts/expect_failure.sh tile105_fault 'tile105_fault/(lemmas|outputs)' build/formal/tile105_fault.log \
	  $(call formal_check,tile105_fault,tile105_low,MUTANT=105$(comma)LOAD_SPACING=4)
	grep -q '^FAIL tile105_fault/[a-z]*: counterexample' build/formal/tile105_fault.log
