# ============================================================================
# function.mk  Function checks beside the bench runs
# ============================================================================

.PHONY: release-revert-check aux-reset-unit

# Release 1.4's new and changed cases against release 1.3.1's RTL, rebuilt
# from git, and against the tree's RTL with one repair taken back at a time
release-revert-check:
	python3 tests/release_1_4/revert_check.py --bench "$(BENCH)"

# The aux reset unit bench on the tree's RTL, then on release 1.3.1's, where
# it must fail
AUX_RESET_OLD := build/aux_reset_unit/release_1_3_1/rtl

aux-reset-unit:
	$(AUX_RESET_UNIT)
	@rm -rf $(AUX_RESET_OLD) && mkdir -p $(AUX_RESET_OLD)
	git show 77f8a9f:rtl/dpc_aux.sv > $(AUX_RESET_OLD)/dpc_aux.sv
	git show 77f8a9f:rtl/dpc_sync.sv > $(AUX_RESET_OLD)/dpc_sync.sv
	$(AUX_RESET_UNIT) --rtl $(AUX_RESET_OLD) --expect-fail
