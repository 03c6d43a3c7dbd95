# ============================================================================
# function.mk  Function checks beside the bench runs
# ============================================================================

.PHONY: ecc-revert-check

# The ECC flush cases of release 1.3 against release 1.2's RTL, rebuilt from
# git, and against altered RTL, in the four-state simulator. Release 1.3's RTL
# must pass every run of design.json and of the sign-off extra bench.
ecc-revert-check:
	THREADS=$(BENCH_THREADS) python3 tests/ecc/revert_check.py

.PHONY: eco-revert-check eco-unpatched-bench

# Release 1.3.1's new and changed cases against release 1.3's RTL and
# altered versions of the trigger rule, in the four-state simulator. The
# patched RTL must pass every run of design.json and of the ECO's extra bench.
eco-revert-check:
	python3 tests/trigger_flush/revert_check.py --bench "$(BENCH)"

# Release 1.3's bench, unpatched, on the patched RTL fails only where
# tests/trigger_flush/unpatched_expects.txt says, for the reason it gives
eco-unpatched-bench:
	python3 tests/trigger_flush/unpatched_bench.py --bench "$(BENCH)"
