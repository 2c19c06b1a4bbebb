# Proofs behind the surviving mutants of the sign-off's mutant check
#
# Results go to build/proofs. Each case applies its patch from tests/cases/survivors to a
# copy of the RTL and proves the copy equal to the RTL at the outputs of its unit, for
# every ROADS in PROOF_ROADS. A difference exits 1, and a time-out, an undecided proof or
# a case that cannot run exits 2.

.PHONY: prove-survivors test-prove-survivors

PROOFS := $(BUILD)/proofs
PROOF_ROADS ?= 96 48
PROOF_TIMEOUT ?= 1800
SURVIVORS := best_four_sorted_valid scorer_candidate_valid lookup_read_issued scorer_read_first \
             lookup_mask_gates_open arbiter_wrap_index engine_roi_seq fetch_bank_issue \
             judge_verdict_newer_reset lookup_bin_gates_open

prove_survivors = python3 scripts/proofs/prove_survivors.py --work $(PROOFS) --jobs $(THREADS) \
  --roads $(PROOF_ROADS) --timeout $(PROOF_TIMEOUT)

prove-survivors:
	$(prove_survivors) $(SURVIVORS)

# The entry register's clock gate with read_issued stuck at 0 instead of 1, so that the
# entry no longer loads after a read
test-prove-survivors:
	status=0; $(prove_survivors) lookup_read_issued_low || status=$$?; test $$status -eq 1
