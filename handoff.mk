# ============================================================================
# handoff.mk  Hand-off views and reports for chip integration
# ============================================================================

HANDOFF          := build/handoff
HANDOFF_REPORTS  := $(HANDOFF)/reports
HANDOFF_SCRATCH  := build/h_handoff
HANDOFF_CHECKS   := $(HANDOFF_SCRATCH)/checks
HANDOFF_READBACK := $(HANDOFF_SCRATCH)/readback
HANDOFF_BUILD    ?= $(BUILD)
HANDOFF_DESIGN   ?= design.json
HANDOFF_DB       := $(HANDOFF_BUILD)/7_eco.odb

# TT is the power corner of the flow and of sign-off
POWER_CORNER     := tt

.PHONY: handoff handoff-files handoff-readback handoff-cases

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

HANDOFF_VIEWS := $(HANDOFF)/$(DESIGN_TOP).gds $(HANDOFF)/$(DESIGN_TOP).v $(HANDOFF)/$(DESIGN_TOP).lef \
                 $(foreach corner,$(CORNERS),$(HANDOFF)/$(DESIGN_TOP)_$(corner).lib $(HANDOFF)/$(DESIGN_TOP)_$(corner).spef) \
                 $(foreach mode,$(MODES),$(HANDOFF)/$(DESIGN_TOP)_$(mode).sdc)

define copy_view
	@mkdir -p $(@D)
	cp $< $@
endef

$(HANDOFF)/$(DESIGN_TOP).gds: $(HANDOFF_BUILD)/6_final.gds
	$(copy_view)

$(HANDOFF)/$(DESIGN_TOP).v: $(HANDOFF_BUILD)/6_final.v
	$(copy_view)

$(HANDOFF)/$(DESIGN_TOP).lef: $(HANDOFF_BUILD)/$(DESIGN_TOP).lef
	$(copy_view)

$(HANDOFF)/$(DESIGN_TOP)_%.lib: $(HANDOFF_BUILD)/$(DESIGN_TOP)_%.lib
	$(copy_view)

$(HANDOFF)/$(DESIGN_TOP)_%.spef: $(HANDOFF_BUILD)/6_final_%.spef
	$(copy_view)

$(HANDOFF)/$(DESIGN_TOP)_%.sdc: $(HANDOFF_BUILD)/6_final_%.sdc
	$(copy_view)

# ----------------------------------------------------------------------------
# Timing, one session a mode and corner
# ----------------------------------------------------------------------------

FINAL_SPEFS    := $(foreach corner,$(CORNERS),$(HANDOFF_BUILD)/6_final_$(corner).spef)
HANDOFF_TCL    := flow/handoff_session.tcl
TIMING_REPORTS := $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(HANDOFF_REPORTS)/timing/$(mode)_$(corner).rpt))

$(HANDOFF_REPORTS)/timing/%.rpt: $(HANDOFF_DB) $(FINAL_SPEFS) $(CONSTRAINTS) $(HANDOFF_TCL) flow/handoff_timing.tcl
	@mkdir -p $(@D) $(HANDOFF_SCRATCH)
	HANDOFF_MODE=$(word 1,$(subst _, ,$*)) HANDOFF_CORNER=$(word 2,$(subst _, ,$*)) \
	    HANDOFF_SPEF=$(HANDOFF_BUILD)/6_final_$(word 2,$(subst _, ,$*)).spef HANDOFF_DB=$(HANDOFF_DB) \
	    HANDOFF_REPORT=$@ HANDOFF_SCRATCH=$(HANDOFF_SCRATCH) \
	    $(LAYOUT_CMD) flow/handoff_timing.tcl > $(HANDOFF_SCRATCH)/timing_$*.log 2>&1

# The summary keeps the grade line of the slow functional report
$(HANDOFF_REPORTS)/timing/summary.rpt: $(TIMING_REPORTS)
	{ echo "# dpc_unit timing summary, worst slack of every mode and corner"; \
	  sed -n 2p $(HANDOFF_REPORTS)/timing/func_ss.rpt; echo; grep -h '^timing ' $^; } > $@

# ----------------------------------------------------------------------------
# Power and IR drop at the power corner
# ----------------------------------------------------------------------------

# The bench's workload and idle runs on the final netlist, as the power ratio
# check makes them
ACTIVITY := $(HANDOFF_CHECKS)/power

$(ACTIVITY)/workload.vcd: $(HANDOFF_BUILD)/6_final.v $(HANDOFF_DESIGN)
	@mkdir -p $(@D)
	DESIGN_FILE=$(HANDOFF_DESIGN) THREADS=$(CHECK_THREADS) $(BENCH_ACTIVITY) $< $(@D) workload idle > $(HANDOFF_SCRATCH)/activity.log 2>&1

define power_session
	@mkdir -p $(@D) $(HANDOFF_SCRATCH)
	HANDOFF_MODE=func HANDOFF_CORNER=$(POWER_CORNER) HANDOFF_SPEF=$(HANDOFF_BUILD)/6_final_$(POWER_CORNER).spef \
	    HANDOFF_DB=$(HANDOFF_DB) HANDOFF_ACTIVITY=$(ACTIVITY) HANDOFF_REPORT=$@ HANDOFF_SCRATCH=$(HANDOFF_SCRATCH) \
	    $(LAYOUT_CMD) flow/handoff_$(1).tcl > $(HANDOFF_SCRATCH)/$(1).log 2>&1
endef

POWER_INPUTS := $(HANDOFF_DB) $(FINAL_SPEFS) $(ACTIVITY)/workload.vcd $(CONSTRAINTS) $(HANDOFF_TCL)

$(HANDOFF_REPORTS)/power/power_$(POWER_CORNER).rpt: flow/handoff_power.tcl $(POWER_INPUTS)
	$(call power_session,power)

$(HANDOFF_REPORTS)/ir/ir_$(POWER_CORNER).rpt: flow/handoff_ir.tcl $(POWER_INPUTS)
	$(call power_session,ir)

# ----------------------------------------------------------------------------
# Clock tree reports of the project's checks
# ----------------------------------------------------------------------------

# Each check runs on the same layout, and its session logs are gathered,
# indented, under one header. A failing check still leaves its report: the
# closing line is the check's own verdict, which the hand-off judges.
CLOCK_CHECKS := clock_slew clock_skew clock_layers

clock_slew_sessions   := every mode at SS, TT and FF
clock_skew_sessions   := func mode at SS, TT and FF
clock_layers_sessions := routed wires, no corner or mode

$(HANDOFF_REPORTS)/clock/%.rpt: $(HANDOFF_DB) $(FINAL_SPEFS) $(CONSTRAINTS) $(HANDOFF_REPORTS)/timing/func_ss.rpt
	@mkdir -p $(@D) $(HANDOFF_CHECKS)
	$(MAKE) --no-print-directory check-$(subst _,-,$*) CHECKS=$(HANDOFF_CHECKS) FINAL_DB=$(HANDOFF_DB) \
	    FINAL_SPEF_DIR=$(HANDOFF_BUILD) > $(HANDOFF_SCRATCH)/$*.out 2>&1 || true
	{ echo "# dpc_unit $(subst _, ,$*) check on $(HANDOFF_DB), $($*_sessions), a section a session"; \
	  sed -n 2p $(HANDOFF_REPORTS)/timing/func_ss.rpt; \
	  for log in $(HANDOFF_CHECKS)/$*/*.log; do \
	      echo; echo "# session $$(basename $$log .log)"; sed 's/^/  /' $$log; \
	  done; \
	  echo; tail -1 $(HANDOFF_SCRATCH)/$*.out; } > $@

# Insertion delay of core_clk by part and by root gate: a figure for the
# chip's clock balance, with no verdict of its own. A session that fails
# leaves no figure lines, and the hand-off then finds the report empty.
$(HANDOFF_REPORTS)/clock/clock_insertion.rpt: $(HANDOFF_DB) $(FINAL_SPEFS) $(CONSTRAINTS) $(HANDOFF_REPORTS)/timing/func_ss.rpt
	@mkdir -p $(@D) $(HANDOFF_CHECKS)
	$(MAKE) --no-print-directory clock-insertion CHECKS=$(HANDOFF_CHECKS) FINAL_DB=$(HANDOFF_DB) \
	    FINAL_SPEF_DIR=$(HANDOFF_BUILD) > $(HANDOFF_SCRATCH)/clock_insertion.out 2>&1 || { rm -f $@; exit 1; }
	{ echo "# dpc_unit core_clk insertion delay on $(HANDOFF_DB): tree step and global route (estimates) and final (extracted) at SS, final at FF"; \
	  sed -n 2p $(HANDOFF_REPORTS)/timing/func_ss.rpt; \
	  for log in $(HANDOFF_CHECKS)/clock_insertion/*.log; do \
	      echo; echo "# session $$(basename $$log .log)"; grep '^insertion\|^clock_insertion\|^core_clk sinks\|^#' $$log | sed 's/^/  /'; \
	  done; } > $@

# ----------------------------------------------------------------------------
# Liberty view against the layout and the port budgets
# ----------------------------------------------------------------------------

$(HANDOFF_SCRATCH)/ports_ss.txt: $(HANDOFF_DB) $(FINAL_SPEFS) $(CONSTRAINTS) $(HANDOFF_TCL) flow/handoff_ports.tcl
	@mkdir -p $(@D)
	HANDOFF_MODE=func HANDOFF_CORNER=ss HANDOFF_SPEF=$(HANDOFF_BUILD)/6_final_ss.spef HANDOFF_DB=$(HANDOFF_DB) \
	    HANDOFF_REPORT=$@ HANDOFF_SCRATCH=$(HANDOFF_SCRATCH) \
	    $(LAYOUT_CMD) flow/handoff_ports.tcl > $(HANDOFF_SCRATCH)/ports_ss.log 2>&1

# A failing comparison keeps its report: the script's failure is accepted when
# the report holds its verdict, which the hand-off judges with the others
$(HANDOFF_REPORTS)/liberty_ports_ss.rpt: $(HANDOFF_SCRATCH)/ports_ss.txt $(HANDOFF_VIEWS) flow/handoff_liberty.tcl constraints/grade.sdc
	@mkdir -p $(@D)
	HANDOFF_DIR=$(HANDOFF) HANDOFF_SCRATCH=$(HANDOFF_SCRATCH) HANDOFF_LAYOUT_PORTS=$< HANDOFF_REPORT=$@ \
	    $(LAYOUT_CMD) flow/handoff_liberty.tcl > $(HANDOFF_SCRATCH)/liberty_ports_ss.log 2>&1 \
	    || grep -q '^liberty_ports .* FAIL$$' $@

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------

HANDOFF_CHECKED := $(TIMING_REPORTS) $(HANDOFF_REPORTS)/power/power_$(POWER_CORNER).rpt \
                   $(HANDOFF_REPORTS)/ir/ir_$(POWER_CORNER).rpt \
                   $(foreach check,$(CLOCK_CHECKS),$(HANDOFF_REPORTS)/clock/$(check).rpt) \
                   $(HANDOFF_REPORTS)/liberty_ports_ss.rpt

# The verdict lines that close the checked reports: one a timing session, one
# for power, one a rail, one a clock check and one for the Liberty view
HANDOFF_VERDICTS := ^(timing|idle_power_ratio_pct|ir_drop_pct|clock_slew_ps|clock_skew_ps|clock_trunk_low_um|liberty_ports) .* (PASS|FAIL)$$
HANDOFF_VERDICT_COUNT := $(words $(TIMING_REPORTS) power VDD VSS $(CLOCK_CHECKS) liberty)

handoff-files: $(HANDOFF_VIEWS) $(HANDOFF_CHECKED) $(HANDOFF_REPORTS)/timing/summary.rpt \
               $(HANDOFF_REPORTS)/clock/clock_insertion.rpt

# Every part is made, then the README; the target fails at the end if a part
# is missing or a verdict is not PASS
handoff:
	@status=0; \
	$(MAKE) --no-print-directory -k handoff-files || status=1; \
	for file in $(HANDOFF_VIEWS) $(HANDOFF_CHECKED) $(HANDOFF_REPORTS)/clock/clock_insertion.rpt; do \
	    [ -s $$file ] || { echo "FAIL missing $$file"; status=1; }; \
	done; \
	verdicts=$$(cat $(HANDOFF_CHECKED) 2>/dev/null | grep -E '$(HANDOFF_VERDICTS)'); \
	[ $$(echo "$$verdicts" | grep -c .) -eq $(HANDOFF_VERDICT_COUNT) ] || \
	    { echo "FAIL expected $(HANDOFF_VERDICT_COUNT) verdict lines in the reports"; status=1; }; \
	echo "$$verdicts" | grep ' FAIL$$' | sed 's/^/FAIL /'; \
	echo "$$verdicts" | grep -q ' FAIL$$' && status=1; \
	{ echo "dpc_unit hand-off views"; \
	  echo; \
	  echo "source commit   $$(git describe --always --dirty 2>/dev/null || echo 'outside a git checkout')"; \
	  echo "layout key      $$(cut -c1-16 $(HANDOFF_BUILD)/final.key)"; \
	  echo "final database  $(HANDOFF_DB)"; \
	  sed -n 2p $(HANDOFF_REPORTS)/timing/func_ss.rpt | sed 's/^# grade: /grade           /'; \
	  for corner in $(CORNERS); do \
	      printf 'corner %s       %s V, %s C\n' $$corner \
	          $$(sed -n 's/^ *nom_voltage *: *\([0-9.]*\);.*/\1/p' $(HANDOFF)/$(DESIGN_TOP)_$$corner.lib) \
	          $$(sed -n 's/^ *nom_temperature *: *\([-0-9.]*\);.*/\1/p' $(HANDOFF)/$(DESIGN_TOP)_$$corner.lib); \
	  done; \
	  echo; \
	  echo "Views and reports (bytes):"; \
	  ( cd $(HANDOFF) && find . -type f ! -name README | sort | xargs ls -l | awk '{ printf "  %-40s %12d\n", $$9, $$5 }' ); \
	  echo; \
	  echo "Verdicts:"; \
	  echo "$$verdicts" | sed 's/^/  /'; \
	} > $(HANDOFF)/README; \
	echo "hand-off in $(HANDOFF): $$([ $$status = 0 ] && echo PASS || echo FAIL)"; \
	exit $$status

# ----------------------------------------------------------------------------
# Readback
# ----------------------------------------------------------------------------

# The views are read back from the hand-off folder as the chip reads them: the
# abstract, then each Liberty view, each alone in a fresh session, then the
# netlist with every corner's parasitics and one mode's constraints a session
READBACK_CMD = HANDOFF_DIR=$(HANDOFF) HANDOFF_SCRATCH=$(HANDOFF_READBACK) $(LAYOUT_CMD) flow/handoff_readback.tcl

# The GDS is read alone, against the abstract's outline, the RAM placements and
# supply grid of the final DEF, and the layer tables of the kit
HANDOFF_DEF      := $(HANDOFF_BUILD)/6_final.def
GDS_READBACK_CMD  = HANDOFF_DIR=$(HANDOFF) HANDOFF_DEF=$(HANDOFF_DEF) $(GDS_MERGE_CMD) flow/handoff_gds.py

handoff-readback: $(HANDOFF_VIEWS) $(HANDOFF_DEF)
	@mkdir -p $(HANDOFF_READBACK) $(HANDOFF_REPORTS)
	@rm -f $(HANDOFF_READBACK)/*.log $(HANDOFF_READBACK)/readback_pins_*.txt
	@status=0; \
	READBACK_PART=lef $(READBACK_CMD) > $(HANDOFF_READBACK)/lef.log 2>&1 || status=1; \
	$(GDS_READBACK_CMD) > $(HANDOFF_READBACK)/gds.log 2>&1 || status=1; \
	for corner in $(CORNERS); do \
	    READBACK_PART=liberty READBACK_CORNER=$$corner $(READBACK_CMD) \
	        > $(HANDOFF_READBACK)/liberty_$$corner.log 2>&1 || status=1; \
	done; \
	for mode in $(MODES); do \
	    READBACK_PART=netlist READBACK_MODE=$$mode $(READBACK_CMD) \
	        > $(HANDOFF_READBACK)/netlist_$$mode.log 2>&1 || status=1; \
	done; \
	for log in $(HANDOFF_READBACK)/*.log; do \
	    grep -q '^readback [a-z]' $$log || { echo "FAIL no readback item in $$log"; status=1; }; \
	done; \
	items=$$(grep -h '^readback [a-z]' $(HANDOFF_READBACK)/*.log | grep -v '^readback note'); \
	echo "$$items" | grep -q ' FAIL ' && status=1; \
	{ echo "# dpc_unit hand-off views read back from $(HANDOFF)"; \
	  echo "# abstract, GDS and each Liberty view alone; netlist with SS, TT and FF parasitics and one mode's constraints a session"; \
	  echo; \
	  echo "$$items"; \
	  echo; \
	  echo "Messages about the kit's own libraries and about fill cells:"; \
	  grep -h '^readback note' $(HANDOFF_READBACK)/*.log | sort -u | sed 's/^readback note /  /'; \
	  echo; \
	  echo "Not read back: the reports. The GDS is read for its structure only, and its DRC and LVS are those of sign-off."; \
	  echo; \
	  echo "readback $$([ $$status = 0 ] && echo PASS || echo FAIL)"; \
	} > $(HANDOFF_REPORTS)/readback.rpt; \
	grep ' FAIL \|^readback [A-Z]' $(HANDOFF_REPORTS)/readback.rpt | cut -c1-200; \
	exit $$status

# The readback must fail on constraints that name a pin the netlist lacks
handoff-cases: $(HANDOFF_VIEWS)
	@mkdir -p $(HANDOFF_READBACK)/cases
	@if READBACK_PART=netlist READBACK_MODE=func READBACK_CASE=tests/cases/handoff_missing_pin.sdc \
	    $(READBACK_CMD) > $(HANDOFF_READBACK)/cases/missing_pin.log 2>&1; then \
	    echo "FAIL the readback passed constraints with a missing pin"; exit 1; \
	fi
	@grep '^readback sdc_func .*FAIL' $(HANDOFF_READBACK)/cases/missing_pin.log | cut -c1-200 || \
	    { echo "FAIL the readback failed, but not on the constraints"; exit 1; }
	$(call gds_case,strap_removed,gds_supply_m9,missing [1-9])
	$(call gds_case,ram_removed,gds_ram_placement,; missing )
	$(call gds_case,unknown_layer,gds_layers,201/17)
	$(call gds_case,ram_emptied,gds_ram_layout,holds 0 shapes)

# The GDS readback must fail on a broken copy of the hand-off GDS, on the item
# and with the text given. The copy is removed after its read.
define gds_case
	@rm -f $(HANDOFF_READBACK)/cases/gds_$(1).*
	@CASE_FAULT=$(1) CASE_INPUT=$(HANDOFF)/$(DESIGN_TOP).gds CASE_OUTPUT=$(HANDOFF_READBACK)/cases/gds_$(1).gds \
	    $(GDS_MERGE_CMD) tests/cases/handoff_gds_fault.py > $(HANDOFF_READBACK)/cases/gds_$(1)_copy.log 2>&1 || \
	    { cat $(HANDOFF_READBACK)/cases/gds_$(1)_copy.log; echo "FAIL case $(1) wrote no broken copy"; exit 1; }
	@if READBACK_GDS=$(HANDOFF_READBACK)/cases/gds_$(1).gds $(GDS_READBACK_CMD) \
	    > $(HANDOFF_READBACK)/cases/gds_$(1).log 2>&1; then \
	    rm -f $(HANDOFF_READBACK)/cases/gds_$(1).gds; echo "FAIL the GDS readback passed the case $(1)"; exit 1; \
	fi
	@rm -f $(HANDOFF_READBACK)/cases/gds_$(1).gds
	@grep -E '^readback $(2) +FAIL .*$(3)' $(HANDOFF_READBACK)/cases/gds_$(1).log | cut -c1-200 || \
	    { echo "FAIL the GDS readback of case $(1) did not fail on $(2)"; exit 1; }
endef
