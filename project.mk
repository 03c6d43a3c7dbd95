# ============================================================================
# project.mk  Tests, landing checks and the sign-off run
# ============================================================================

.PHONY: ci bench tracker-unit model flow-gate signoff signoff-run

# ----------------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------------

bench:
	scripts/bench.sh

tracker-unit:
	$(TRACKER_UNIT)

# Murphi models, outside CI
model:
	model/run_models.sh
	model/run_models.sh --self-test

# ----------------------------------------------------------------------------
# Landing checks
# ----------------------------------------------------------------------------

ci:
	scripts/ci.sh

# Holds the routed layout to the landing rules; misses listed in
# signoff/pending pass
flow-gate: $(BUILD)/6_route.odb
	PREVIOUS_DB=$(BUILD)/6_route.odb REPORT_DIR=$(REPORTS) \
	    $(LAYOUT_CMD) flow/gate.tcl > $(LOGS)/gate.log 2>&1
	python3 scripts/flow_gate.py $(LOGS)/gate.log $(REPORTS)/gate_check_setup.rpt \
	    $(REPORTS)/route_drc.rpt signoff/pending

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Rebuilds every result, then runs the sign-off command and the own scripts
signoff: all
	$(MAKE) signoff-run
	$(MAKE) checks

signoff-run:
	signoff run signoff/dpc_unit.toml -j 8
