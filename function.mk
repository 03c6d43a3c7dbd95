# ============================================================================
# function.mk  Function checks beside the bench runs
# ============================================================================

.PHONY: ecc-revert-check

# The ECC flush cases of release 1.3 against release 1.2's RTL, rebuilt from
# git, and against altered RTL, in the four-state simulator. Release 1.3's RTL
# must pass every run of design.json and of the sign-off extra bench.
ecc-revert-check:
	THREADS=$(BENCH_THREADS) python3 tests/ecc/revert_check.py
