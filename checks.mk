# ============================================================================
# checks.mk  Project checks that sign-off does not make
# ============================================================================

CHECKS              ?= build/checks
CHECK_THREADS       := 4
CHECK_MODES         := func shift capture
CHECK_CORNERS       := ss tt ff

FIRST_PLACEMENT_DB  ?= build/flow/3_scan.odb
PLACED_DB           ?= build/flow/4_place.odb
FINAL_DB            ?= build/flow/7_eco.odb
FINAL_NETLIST       ?= build/flow/6_final.v
FINAL_SPEF_DIR      ?= build/flow
EQ_NETLIST          ?= build/flow/6_final.v
EQ_SYNTH_DIR        ?= build/flow/synth
EQ_BUDGET_S         ?= 900

export FLOW_HOME

.PHONY: checks check-floorplan check-clock-slew check-clock-skew check-clock-layers check-vt-share \
        check-power-ratio check-x-rtl check-x-netlist check-scan-shift equivalence checks-cases \
        power-workload-dump clock-insertion setup-derate

# Every check runs, and the target fails at the end if any of them failed
CHECK_TARGETS := check-clock-slew check-clock-skew check-clock-layers check-vt-share \
                 check-power-ratio check-x-rtl check-x-netlist check-scan-shift

checks:
	@status=0; for target in $(CHECK_TARGETS); do \
	    $(MAKE) --no-print-directory $$target || status=1; \
	done; exit $$status

# ----------------------------------------------------------------------------
# Floorplan and scan (CI, placed design)
# ----------------------------------------------------------------------------

check-floorplan:
	@mkdir -p $(CHECKS)/floorplan
	@status=0; \
	CHECK_PART=first CHECK_DB=$(FIRST_PLACEMENT_DB) $(CHECK_LAYOUT_CMD) scripts/floorplan_check.tcl \
	    > $(CHECKS)/floorplan/first.log 2>&1 || status=1; \
	CHECK_PART=placed CHECK_DB=$(PLACED_DB) $(CHECK_LAYOUT_CMD) scripts/floorplan_check.tcl \
	    > $(CHECKS)/floorplan/placed.log 2>&1 || status=1; \
	grep -h "^FAIL\|^floorplan_" $(CHECKS)/floorplan/first.log $(CHECKS)/floorplan/placed.log; \
	exit $$status

# ----------------------------------------------------------------------------
# Clock tree (final layout, extracted parasitics)
# ----------------------------------------------------------------------------

# One session for each mode and corner, since the timer reports the worst over
# the corners it holds; the last line is the worst of all.
check-clock-slew:
	@mkdir -p $(CHECKS)/clock_slew
	@status=0; for mode in $(CHECK_MODES); do for corner in $(CHECK_CORNERS); do \
	    log=$(CHECKS)/clock_slew/$${mode}_$${corner}.log; \
	    CHECK_DB=$(FINAL_DB) CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_SPEF=$(FINAL_SPEF_DIR)/6_final_$$corner.spef \
	        $(CHECK_LAYOUT_CMD) scripts/clock_slew.tcl > $$log 2>&1 || status=1; \
	    grep "^FAIL\|^clock_slew_ps" $$log || { echo "FAIL no verdict in $$log"; status=1; }; \
	done; done; \
	cat $(CHECKS)/clock_slew/*.log | awk '/^clock_slew_ps [0-9]/ { if ($$2 > worst) worst = $$2 } \
	    END { printf "clock_slew_ps %.1f %s\n", worst, '"$$status"' ? "FAIL" : "PASS" }'; \
	exit $$status

check-clock-skew:
	@mkdir -p $(CHECKS)/clock_skew
	@status=0; for corner in $(CHECK_CORNERS); do \
	    log=$(CHECKS)/clock_skew/$$corner.log; \
	    CHECK_DB=$(FINAL_DB) CHECK_MODE=func CHECK_CORNER=$$corner CHECK_SPEF=$(FINAL_SPEF_DIR)/6_final_$$corner.spef \
	        $(CHECK_LAYOUT_CMD) scripts/clock_skew.tcl > $$log 2>&1 || status=1; \
	    grep "^FAIL\|^clock_skew_ps" $$log || { echo "FAIL no verdict in $$log"; status=1; }; \
	done; \
	cat $(CHECKS)/clock_skew/*.log | awk '/^clock_skew_ps [0-9]/ { if ($$2 > worst) worst = $$2 } \
	    END { printf "clock_skew_ps %.1f %s\n", worst, '"$$status"' ? "FAIL" : "PASS" }'; \
	exit $$status

check-clock-layers:
	@mkdir -p $(CHECKS)/clock_layers
	@CHECK_DB=$(FINAL_DB) $(CHECK_LAYOUT_CMD) scripts/clock_layers.tcl > $(CHECKS)/clock_layers/layers.log 2>&1; \
	status=$$?; grep "^FAIL\|outside pin access\|^clock_trunk_low_um" $(CHECKS)/clock_layers/layers.log; exit $$status

# Insertion delay by part and by root gate, for the run records and the
# integration notes; a report, not a check. At SS it is given at the tree step
# and at global route (the layout tool's estimates) and on the final layout
# (extracted), at FF on the final layout only.
TREE_DB             ?= build/flow/5_cts.odb
GROUTE_DB           ?= build/flow/6_groute.odb
INSERTION_STAGES    := tree:$(TREE_DB):placement:ss groute:$(GROUTE_DB):global_route:ss \
                       final:$(FINAL_DB):$(FINAL_SPEF_DIR)/6_final_ss.spef:ss \
                       final:$(FINAL_DB):$(FINAL_SPEF_DIR)/6_final_ff.spef:ff

clock-insertion:
	@mkdir -p $(CHECKS)/clock_insertion
	@status=0; for stage in $(INSERTION_STAGES); do \
	    set -- $$(echo $$stage | tr : ' '); name=$$1; db=$$2; parasitics=$$3; corner=$$4; \
	    log=$(CHECKS)/clock_insertion/$${name}_$$corner.log; \
	    CHECK_DB=$$db CHECK_MODE=func CHECK_CORNER=$$corner CHECK_SPEF=$$parasitics \
	        $(CHECK_LAYOUT_CMD) scripts/clock_insertion.tcl > $$log 2>&1 || status=1; \
	    echo "# $$name $$corner"; \
	    grep "^FAIL\|^clock_insertion" $$log || { echo "FAIL no figures in $$log"; status=1; }; \
	done; exit $$status

# The clock derate's share of the five worst setup paths at SS, for the run
# records; a report, not a check
setup-derate:
	@mkdir -p $(CHECKS)/setup_derate
	@CHECK_DB=$(FINAL_DB) CHECK_MODE=func CHECK_CORNER=ss CHECK_SPEF=$(FINAL_SPEF_DIR)/6_final_ss.spef \
	    $(CHECK_LAYOUT_CMD) scripts/setup_derate.tcl > $(CHECKS)/setup_derate/func_ss.log 2>&1; \
	status=$$?; grep "^FAIL\|^setup_path" $(CHECKS)/setup_derate/func_ss.log || { echo "FAIL no figures"; status=1; }; exit $$status

# ----------------------------------------------------------------------------
# Final netlist
# ----------------------------------------------------------------------------

check-vt-share:
	@python3 scripts/vt_share.py $(FINAL_NETLIST)

# The bench's workload and idle runs on the final netlist give the activity
check-power-ratio:
	@mkdir -p $(CHECKS)/power
	@THREADS=$(CHECK_THREADS) $(BENCH_ACTIVITY) $(FINAL_NETLIST) $(CHECKS)/power workload idle
	@CHECK_DB=$(FINAL_DB) CHECK_SPEF=$(FINAL_SPEF_DIR)/6_final_tt.spef ACTIVITY_DIR=$(CHECKS)/power \
	    $(CHECK_LAYOUT_CMD) scripts/power_ratio.tcl > $(CHECKS)/power/ratio.log 2>&1; \
	status=$$?; grep "^FAIL\|^workload \|^idle \|^idle_power_ratio_pct" $(CHECKS)/power/ratio.log; exit $$status

check-x-rtl:
	@THREADS=$(CHECK_THREADS) $(X_CHECK) rtl $(CHECKS)/x_rtl

check-x-netlist:
	@THREADS=$(CHECK_THREADS) $(X_CHECK) $(FINAL_NETLIST) $(CHECKS)/x_netlist

check-scan-shift:
	@THREADS=$(CHECK_THREADS) $(SCAN_SHIFT) $(FINAL_NETLIST) $(CHECKS)/scan_shift

# ----------------------------------------------------------------------------
# Equivalence of the flow's last netlist with the RTL
# ----------------------------------------------------------------------------

equivalence:
	@THREADS=$(CHECK_THREADS) EQUIVALENCE_BUDGET_S=$(EQ_BUDGET_S) $(EQUIVALENCE_CMD) $(EQ_NETLIST) $(EQ_SYNTH_DIR) $(CHECKS)/equivalence

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# Each check must fail on its bad input; this target passes when all of them do
define expect_failure
	@echo "case: $(1)"
	@if $(2) > $(CHECKS)/cases/$(1).log 2>&1; then \
	    echo "FAIL $(1) passed a bad input"; exit 1; \
	fi; grep "^FAIL\|^case:\|PASS$$\|FAIL$$" $(CHECKS)/cases/$(1).log | tail -4
endef

# The power ratio's bad input reads the workload run's dump on the final
# netlist, which is made here unless a passing run on that netlist left one
power-workload-dump:
	@if [ ! $(CHECKS)/power/workload.vcd -nt $(FINAL_NETLIST) ] || \
	    [ "$$(tail -n 1 $(CHECKS)/power/workload.log 2>/dev/null)" != "BENCH PASS" ]; then \
	    mkdir -p $(CHECKS)/power; \
	    THREADS=$(CHECK_THREADS) $(BENCH_ACTIVITY) $(FINAL_NETLIST) $(CHECKS)/power workload; \
	fi

checks-cases: power-workload-dump
	@mkdir -p $(CHECKS)/cases
	$(call expect_failure,floorplan_first,CHECK_PART=first CHECK_DB=$(FIRST_PLACEMENT_DB) CHECK_CASE=tests/cases/floorplan_small_core.tcl \
	    $(CHECK_LAYOUT_CMD) scripts/floorplan_check.tcl)
	$(call expect_failure,floorplan,CHECK_PART=placed CHECK_DB=$(PLACED_DB) CHECK_CASE=tests/cases/floorplan_misplaced.tcl \
	    $(CHECK_LAYOUT_CMD) scripts/floorplan_check.tcl)
	$(call expect_failure,clock_slew,CHECK_DB=$(FINAL_DB) CHECK_MODE=func CHECK_CORNER=ff \
	    CHECK_SPEF=$(FINAL_SPEF_DIR)/6_final_ff.spef CHECK_CASE=tests/cases/clock_slew_weak_leaf.tcl \
	    $(CHECK_LAYOUT_CMD) scripts/clock_slew.tcl)
	$(call expect_failure,clock_skew,CHECK_DB=$(FINAL_DB) CHECK_MODE=func CHECK_CORNER=ff \
	    CHECK_SPEF=$(FINAL_SPEF_DIR)/6_final_ff.spef CHECK_CASE=tests/cases/clock_skew_slow_leaf.tcl \
	    $(CHECK_LAYOUT_CMD) scripts/clock_skew.tcl)
	$(call expect_failure,clock_layers,CHECK_DB=$(FINAL_DB) CHECK_CASE=tests/cases/clock_layers_low_trunk.tcl \
	    $(CHECK_LAYOUT_CMD) scripts/clock_layers.tcl)
	$(call expect_failure,clock_insertion,CHECK_DB=$(FINAL_DB) CHECK_MODE=func CHECK_CORNER=ss \
	    CHECK_SPEF=$(FINAL_SPEF_DIR)/6_final_missing.spef $(CHECK_LAYOUT_CMD) scripts/clock_insertion.tcl)
	$(call expect_failure,setup_derate,CHECK_DB=$(FINAL_DB) CHECK_MODE=func CHECK_CORNER=ss \
	    CHECK_SPEF=$(FINAL_SPEF_DIR)/6_final_missing.spef $(CHECK_LAYOUT_CMD) scripts/setup_derate.tcl)
	$(call expect_failure,vt_share,python3 scripts/vt_share.py tests/cases/vt_share_slvt_heavy.v)
	$(call expect_failure,power_ratio,IDLE_RUN=workload CHECK_DB=$(FINAL_DB) \
	    CHECK_SPEF=$(FINAL_SPEF_DIR)/6_final_tt.spef ACTIVITY_DIR=$(CHECKS)/power \
	    $(CHECK_LAYOUT_CMD) scripts/power_ratio.tcl)
	@grep -q "^idle_power_ratio_pct [0-9.]* FAIL" $(CHECKS)/cases/power_ratio.log || \
	    { echo "FAIL power_ratio failed before its ratio"; exit 1; }
	THREADS=$(CHECK_THREADS) $(X_CHECK) rtl $(CHECKS)/cases/x_rtl --self-test
	THREADS=$(CHECK_THREADS) $(SCAN_SHIFT) $(FINAL_NETLIST) $(CHECKS)/cases/scan_shift --self-test
	THREADS=$(CHECK_THREADS) EQUIVALENCE_BUDGET_S=$(EQ_BUDGET_S) $(EQUIVALENCE_CMD) $(EQ_NETLIST) $(EQ_SYNTH_DIR) $(CHECKS)/cases/equivalence --self-test
