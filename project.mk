# ============================================================================
# project.mk  Tests, landing checks and the sign-off run
# ============================================================================

.PHONY: ci bench bench-verilator tracker-unit model mutant-proofs flow-gate cell-kinds signoff signoff-run \
        spare-report drc-seeds drc-windows readme-picture

# ----------------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------------

bench:
	$(BENCH)

bench-verilator:
	$(BENCH_VERILATOR)

tracker-unit:
	$(TRACKER_UNIT)

# Murphi models, outside CI
model:
	model/run_models.sh
	model/run_models.sh --self-test

# Equivalence proofs of the surviving mutants 10 and 102, outside CI
mutant-proofs:
	tests/proofs/mutant_proof.sh 10
	tests/proofs/mutant_proof.sh 102
	tests/proofs/mutant_proof.sh --self-test

# ----------------------------------------------------------------------------
# Landing checks
# ----------------------------------------------------------------------------

ci:
	scripts/ci.sh

# Holds the routed layout after its ECO to the landing rules; misses listed in
# signoff/pending pass
flow-gate: $(BUILD)/7_eco.odb
	PREVIOUS_DB=$(BUILD)/7_eco.odb REPORT_DIR=$(REPORTS) \
	    $(LAYOUT_CMD) flow/gate.tcl > $(LOGS)/gate.log 2>&1
	python3 scripts/flow_gate.py $(LOGS)/gate.log $(REPORTS)/gate_check_setup.rpt \
	    $(REPORTS)/eco_capture_drc_final.rpt signoff/pending

# Cells of the final layout by origin, for the run records
cell-kinds: $(BUILD)/7_eco.odb
	PREVIOUS_DB=$(BUILD)/7_eco.odb $(LAYOUT_CMD) flow/cell_kinds.tcl > $(LOGS)/cell_kinds.log 2>&1
	grep '^CELLS' $(LOGS)/cell_kinds.log > $(REPORTS)/cell_kinds.txt
	cat $(REPORTS)/cell_kinds.txt

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Sign-off of the layout, then the bench in both simulators with the check that
# the new cases fail on release 1.3.1's RTL, the aux reset unit bench, the
# project's own checks on the layout, the equivalence proof, the boundary table
# of release 1.2, the spare report and the hand-off. Every part runs, and the
# target fails at the end if any part failed.
signoff: all
	@status=0; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	$(MAKE) --no-print-directory bench || status=1; \
	$(MAKE) --no-print-directory bench-verilator || status=1; \
	$(MAKE) --no-print-directory release-revert-check || status=1; \
	$(MAKE) --no-print-directory aux-reset-unit || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(MAKE) --no-print-directory equivalence || status=1; \
	$(MAKE) --no-print-directory check-boundary || status=1; \
	$(MAKE) --no-print-directory spare-report || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	$(MAKE) --no-print-directory handoff-readback || status=1; \
	exit $$status

# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the run
SIGNOFF_FLAGS ?=

signoff-run:
	signoff run signoff/dpc_unit.toml -j 8 $(SIGNOFF_FLAGS)

# Spare cells by kind and slice, and how far each cell site lies from a group
spare-report: $(BUILD)/6_final.def
	@python3 scripts/spare_report.py $< --expect-groups 96 > $(REPORTS)/spares.txt; \
	status=$$?; cat $(REPORTS)/spares.txt; exit $$status

# Sign-off's DRC reads 69 of the die's 345 windows in each run, and each seed
# draws others. The seeds run on the final layout, each in a folder of its own,
# beside other work; the windows that they and the whole sign-off run read are
# then listed.
DRC_SEEDS   ?= 1 2 3 4 5 6 7 8 9 10
DRC_THREADS ?= 4

drc-seeds: $(BUILD)/6_final.gds
	@status=0; for seed in $(DRC_SEEDS); do \
	    signoff run signoff/dpc_unit.toml --only drc --seed $$seed -j $(DRC_THREADS) \
	        --out build/signoff/drc_seed$$seed > build/signoff/drc_seed$$seed.log 2>&1 || status=1; \
	    grep "drc  \|SIGNOFF" build/signoff/drc_seed$$seed.log; \
	done; exit $$status

drc-windows: $(BUILD)/6_final.def
	python3 scripts/drc_windows.py $< $(wildcard build/signoff/dpc_unit) \
	    $(sort $(wildcard build/signoff/drc_seed[0-9] build/signoff/drc_seed[0-9][0-9]))

# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------

# The README's layout picture, written from the final DEF: slices, RAMs, CAM
# regions and pin edges, without the supply grid and routing
readme-picture: $(BUILD)/6_final.def
	python3 flow/floorplan_picture.py $< runs/layout.png > $(LOGS)/readme_png.log 2>&1
