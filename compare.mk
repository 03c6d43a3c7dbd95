# ============================================================================
# compare.mk  Release comparison, spare flops and boundary table
# ============================================================================

COMPARE            := build/compare
COMPARE_THREADS    := 4
COMPARE_BUDGET_S   ?= 900

RELEASE_1_1        := 462d583
RELEASE_1_2_PATCH  := af7a3f8:eco/01_dpc_control/rtl.patch
RELEASE_1_3        := 9f446ff
COMPARE_CASES      := tests/compare
EXPECTED_1_3       := $(COMPARE_CASES)/expected_1_3.txt
WRONG_PATCHES      := $(sort $(wildcard $(COMPARE_CASES)/*.patch))

.PHONY: next-state-compare next-state-cases compare-synth spare-cases check-boundary boundary-table \
        boundary-cases

# ----------------------------------------------------------------------------
# Synthesis of each release's RTL
# ----------------------------------------------------------------------------

# Each build copies its sources into staged/ first and keys on their content,
# the release synthesis script and its settings, so a build runs again only
# when one of them changes.
define compare_key
	@{ printf '%s\n' $(SYNTH_SETTINGS); cd $(COMPARE)/$(1)/staged && find rtl constraints -type f | sort | xargs sha256sum; \
	  cd $(CURDIR) && sha256sum $(SYNTH_SCRIPT); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "key changed: $@"; fi
endef

# Release 1.2 is release 1.1's tree from git with the release 1.2 patch
define stage_release_1_2
	@rm -rf $(COMPARE)/$(1)/staged
	@mkdir -p $(COMPARE)/$(1)/staged
	@git archive $(RELEASE_1_1) rtl constraints | tar -x -C $(COMPARE)/$(1)/staged
	@git show $(RELEASE_1_2_PATCH) | patch -d $(COMPARE)/$(1)/staged -p1 --no-backup-if-mismatch -s
endef

# The release synthesis in the build's own folder, on its staged copy
define compare_synth
	rm -rf $(COMPARE)/$(1)/rtl $(COMPARE)/$(1)/constraints $(COMPARE)/$(1)/synth
	cp -r $(COMPARE)/$(1)/staged/rtl $(COMPARE)/$(1)/staged/constraints $(COMPARE)/$(1)/
	mkdir -p $(COMPARE)/$(1)/synth
	cd $(COMPARE)/$(1) && SYNTH_DIR=synth THREADS=$(COMPARE_THREADS) $(SYNTH) $(CURDIR)/$(SYNTH_SCRIPT) > synth.log 2>&1
	@grep -q "^endmodule" $@ || { echo "FAIL synthesis of $(1) wrote no netlist, see $(COMPARE)/$(1)/synth.log"; exit 1; }
endef

$(COMPARE)/release_1_2/sources.key: FORCE
	$(call stage_release_1_2,release_1_2)
	$(call compare_key,release_1_2)

$(COMPARE)/release_1_3/sources.key: FORCE
	@rm -rf $(COMPARE)/release_1_3/staged
	@mkdir -p $(COMPARE)/release_1_3/staged
	@git archive $(RELEASE_1_3) rtl constraints | tar -x -C $(COMPARE)/release_1_3/staged
	$(call compare_key,release_1_3)

# Wrong versions of the release 1.3 change, each on release 1.2's sources
$(COMPARE)/case_%/sources.key: $(COMPARE_CASES)/%.patch FORCE
	$(call stage_release_1_2,case_$*)
	@patch -d $(COMPARE)/case_$*/staged -p1 --no-backup-if-mismatch -s < $<
	$(call compare_key,case_$*)

$(COMPARE)/%/synth/$(DESIGN_TOP).v: $(COMPARE)/%/sources.key
	$(call compare_synth,$*)

# The keys of the cases come from a pattern, and make would delete them as
# intermediate files, which would redo each case's synthesis on every run
.PRECIOUS: $(COMPARE)/case_%/sources.key

compare-synth: $(COMPARE)/release_1_2/synth/$(DESIGN_TOP).v $(COMPARE)/release_1_3/synth/$(DESIGN_TOP).v

# ----------------------------------------------------------------------------
# Next state of release 1.2 against release 1.3
# ----------------------------------------------------------------------------

NEXT_STATE_OLD     := $(COMPARE)/release_1_2/synth/$(DESIGN_TOP).v
NEXT_STATE_NEW     := $(COMPARE)/release_1_3/synth/$(DESIGN_TOP).v
NEXT_STATE_OPTIONS  = --lib-dir $(KIT_LIB_DIR) --compare $(POINT_COMPARE) --threads $(COMPARE_THREADS) --budget $(COMPARE_BUDGET_S)
WRONG_NETLISTS     := $(foreach patch,$(WRONG_PATCHES),$(COMPARE)/case_$(basename $(notdir $(patch)))/synth/$(DESIGN_TOP).v)

# The registers whose next state differs must be exactly the expected list
next-state-compare: $(NEXT_STATE_OLD) $(NEXT_STATE_NEW)
	python3 scripts/eco_scope.py --old $(NEXT_STATE_OLD) --new $(NEXT_STATE_NEW) --expect $(EXPECTED_1_3) \
	    --work $(COMPARE)/next_state $(NEXT_STATE_OPTIONS)

# Each wrong version of the change must fail with exactly its listed points
next-state-cases: $(NEXT_STATE_OLD) $(WRONG_NETLISTS)
	SCOPE=scripts/eco_scope.py SCOPE_OPTIONS="$(NEXT_STATE_OPTIONS)" \
	    tests/compare/next_state_cases.sh $(NEXT_STATE_OLD) $(EXPECTED_1_3) $(COMPARE) $(WRONG_PATCHES)

# ----------------------------------------------------------------------------
# Spare flip-flops in the equivalence proof and the next-state comparison
# ----------------------------------------------------------------------------

# Spare groups go into a copy of the flow's netlist, once plain and once with
# the first spare flop wired to logic; DESIGN_FILE must name the RTL of that
# netlist for the plain case's proof
SPARE_NETLIST      ?= $(EQ_NETLIST)
SPARE_SYNTH_DIR    ?= $(EQ_SYNTH_DIR)

spare-cases:
	EQUIVALENCE=$(EQUIVALENCE_CMD) SCOPE=scripts/eco_scope.py THREADS=$(COMPARE_THREADS) \
	    EQUIVALENCE_BUDGET_S=$(EQ_BUDGET_S) tests/compare/spare_cases.sh $(SPARE_NETLIST) $(SPARE_SYNTH_DIR) $(COMPARE)/spare_cases

# ----------------------------------------------------------------------------
# Boundary of release 1.2
# ----------------------------------------------------------------------------

# The table is generated from release 1.2's final DEF and committed; a
# layout's final DEF must give the same table
BOUNDARY_TABLE     := signoff/boundary_release_1_2.txt
BOUNDARY_SOURCE    ?= build/eco1/6_final.def
BOUNDARY_DEF       ?= build/flow/6_final.def

boundary-table: $(BOUNDARY_SOURCE)
	python3 scripts/boundary_table.py $(BOUNDARY_SOURCE) --write $(BOUNDARY_TABLE) --source "the final DEF of release 1.2"

check-boundary:
	@python3 scripts/boundary_table.py $(BOUNDARY_DEF) --check $(BOUNDARY_TABLE)

# A DEF with one pin moved past its neighbour must fail against the table of
# the unmoved DEF, on that pin's row and its edge's order alone
BOUNDARY_CASE      := $(COMPARE)/boundary_cases

boundary-cases:
	@mkdir -p $(BOUNDARY_CASE)
	python3 scripts/boundary_table.py $(BOUNDARY_DEF) --write $(BOUNDARY_CASE)/unmoved.txt --source $(BOUNDARY_DEF)
	python3 tests/compare/move_pin.py $(BOUNDARY_DEF) $(BOUNDARY_CASE)/moved_pin.def port0_in_valid
	@if python3 scripts/boundary_table.py $(BOUNDARY_CASE)/moved_pin.def --check $(BOUNDARY_CASE)/unmoved.txt \
	    > $(BOUNDARY_CASE)/moved_pin.log 2>&1; then \
	    echo "FAIL boundary passed a DEF with a moved pin"; exit 1; fi
	@cat $(BOUNDARY_CASE)/moved_pin.log
	@grep "^layout " $(BOUNDARY_CASE)/moved_pin.log | awk '$$2 != "order" && $$3 != "port0_in_valid" { found = 1 } \
	    END { exit found }' && grep -q "^layout  pin port0_in_valid " $(BOUNDARY_CASE)/moved_pin.log && \
	    grep -q "^layout  order .* port0_in_valid$$" $(BOUNDARY_CASE)/moved_pin.log || \
	    { echo "FAIL boundary failed, but not on the moved pin and its order alone"; exit 1; }
	@echo "boundary_case moved_pin rejected PASS"
