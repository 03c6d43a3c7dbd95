# ============================================================================
# Makefile  Synthesis and layout of dpc_unit
# ============================================================================

include tools/tools.mk

# ----------------------------------------------------------------------------
# Design and kit
# ----------------------------------------------------------------------------

DESIGN_TOP     := dpc_unit
CAM_ENTRIES    ?= 8
FLOW_HOME      ?= /opt/orfs/flow
PLATFORM_DIR   ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR    := $(PLATFORM_DIR)/lib/NLDM
KIT_LEF_DIR    := $(PLATFORM_DIR)/lef
RAM_MASTER     := fakeregfile_128x64
CLOCK_GATE_CELL := ICGx2_ASAP7_75t_R

# Weak drive strengths crowd pin access. Flops without a scan equivalent stay
# out, so that every functional flop can become a scan flip-flop.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQNx*_* DHLx*_* DLLx*_*

# Layout views of the open tools
GDS_MERGE      := klayout
GDS_MERGE_CMD   = QT_QPA_PLATFORM=offscreen $(GDS_MERGE) -zz -r

BUILD          := build/flow
LOGS           := $(BUILD)/logs
REPORTS        := $(BUILD)/reports

RTL            := $(sort $(wildcard rtl/*.sv))
CORNERS        := ss tt ff
MODES          := func shift capture
FINAL_VIEWS    := $(BUILD)/6_final.def $(BUILD)/6_final.gds $(BUILD)/6_final.v $(BUILD)/$(DESIGN_TOP).lef \
                  $(foreach corner,$(CORNERS),$(BUILD)/6_final_$(corner).spef $(BUILD)/$(DESIGN_TOP)_$(corner).lib) \
                  $(foreach mode,$(MODES),$(BUILD)/6_final_$(mode).sdc) $(BUILD)/6_final.png
CONSTRAINTS    := constraints/func.sdc constraints/shift.sdc constraints/capture.sdc constraints/grade.sdc

export DESIGN_TOP CAM_ENTRIES PLATFORM_DIR KIT_LIB_DIR KIT_LEF_DIR RAM_MASTER CLOCK_GATE_CELL THREADS SYNTH_LEAK_PRICE DONT_USE_CELLS

.PHONY: all synth floorplan scan place cts route eco final early-def picture grade-check clean FORCE
.DELETE_ON_ERROR:

all: final picture early-def

synth:      $(BUILD)/1_synth.v
floorplan:  $(BUILD)/2_floorplan.odb
scan:       $(BUILD)/3_scan.odb
place:      $(BUILD)/4_place.odb
early-def:  $(BUILD)/4_place.def
cts:        $(BUILD)/5_cts.odb
route:      $(BUILD)/6_route.odb
eco:        $(BUILD)/7_eco.odb
final:      $(FINAL_VIEWS)
picture:    $(BUILD)/4_place.png $(BUILD)/6_final.png

# ----------------------------------------------------------------------------
# Stage keys
# ----------------------------------------------------------------------------

# Each stage keeps a hash of the content of its inputs, its settings and the key
# of the stage before it. The key file is rewritten only when the hash changes,
# so a stage runs again on a change of content, never on a file date alone.
define stage_key
	@mkdir -p $(BUILD) $(LOGS) $(REPORTS)
	@{ printf '%s\n' $(2); cat $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "key changed: $@"; fi
endef

SYNTH_SETTINGS     := top=$(DESIGN_TOP) cam=$(CAM_ENTRIES) gate=$(CLOCK_GATE_CELL) leak=$(SYNTH_LEAK_PRICE) kit=$(PLATFORM_DIR) dont_use="$(DONT_USE_CELLS)" tool="$(SYNTH_VERSION)"
LAYOUT_SETTINGS    := kit=$(PLATFORM_DIR) dont_use="$(DONT_USE_CELLS)" tool="$(LAYOUT_VERSION)"

$(BUILD)/synth.key: grade-check FORCE
	$(call stage_key,$(RTL) $(SYNTH_SCRIPT) $(CONSTRAINTS),$(SYNTH_SETTINGS))

$(BUILD)/floorplan.key: $(BUILD)/synth.key FORCE
	$(call stage_key,$< $(LAYOUT_HOOKS) flow/setup.tcl flow/floorplan.tcl flow/pdn.tcl signoff/boundary_release_1_2.txt,$(LAYOUT_SETTINGS))

$(BUILD)/scan.key: $(BUILD)/floorplan.key FORCE
	$(call stage_key,$< $(LAYOUT_HOOKS) flow/setup.tcl flow/scan.tcl flow/spares.tcl,$(LAYOUT_SETTINGS))

$(BUILD)/place.key: $(BUILD)/scan.key FORCE
	$(call stage_key,$< $(LAYOUT_HOOKS) flow/setup.tcl flow/place.tcl,$(LAYOUT_SETTINGS))

$(BUILD)/views.key: $(BUILD)/place.key FORCE
	$(call stage_key,$< $(LAYOUT_HOOKS) flow/setup.tcl flow/write_def.tcl flow/picture.tcl,$(LAYOUT_SETTINGS) viewer="$(shell $(VIEWER) -version 2>&1 | head -1)")

$(BUILD)/cts.key: $(BUILD)/place.key FORCE
	$(call stage_key,$< $(LAYOUT_HOOKS) flow/setup.tcl flow/trunk.tcl flow/scan_order.tcl flow/cts.tcl,$(LAYOUT_SETTINGS))

$(BUILD)/route.key: $(BUILD)/cts.key FORCE
	$(call stage_key,$< $(LAYOUT_HOOKS) flow/setup.tcl flow/trunk.tcl flow/route.tcl,$(LAYOUT_SETTINGS))

$(BUILD)/eco.key: $(BUILD)/route.key FORCE
	$(call stage_key,$< $(LAYOUT_HOOKS) flow/setup.tcl flow/trunk.tcl flow/eco.tcl,$(LAYOUT_SETTINGS))

$(BUILD)/final.key: $(BUILD)/eco.key FORCE
	$(call stage_key,$< $(LAYOUT_HOOKS) flow/setup.tcl flow/final.tcl flow/views.tcl flow/gds.py flow/picture.tcl,$(LAYOUT_SETTINGS) viewer="$(shell $(VIEWER) -version 2>&1 | head -1)" merge="$(shell $(GDS_MERGE) -v 2>&1 | head -1)")

# ----------------------------------------------------------------------------
# Grade constraints
# ----------------------------------------------------------------------------

# The committed grade constraints must equal what the script writes from the kit
grade-check:
	@mkdir -p $(BUILD)
	tclsh constraints/grade.tcl $(KIT_LIB_DIR) rtl $(BUILD)/grade.sdc
	@diff -u constraints/grade.sdc $(BUILD)/grade.sdc || \
	    { echo "constraints/grade.sdc is stale: run tclsh constraints/grade.tcl $(KIT_LIB_DIR) rtl constraints/grade.sdc"; exit 1; }

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

$(BUILD)/1_synth.v: $(BUILD)/synth.key
	@mkdir -p $(BUILD)/synth
	SYNTH_DIR=$(BUILD)/synth $(SYNTH_CMD) > $(LOGS)/1_synth.log 2>&1
	cp $(BUILD)/synth/$(DESIGN_TOP).v $@

$(BUILD)/2_floorplan.odb: $(BUILD)/floorplan.key $(BUILD)/1_synth.v
	SYNTH_NETLIST=$(BUILD)/1_synth.v STAGE_DB=$@ REPORT_DIR=$(REPORTS) \
	    $(LAYOUT_CMD) flow/floorplan.tcl > $(LOGS)/2_floorplan.log 2>&1

$(BUILD)/3_scan.odb: $(BUILD)/scan.key $(BUILD)/2_floorplan.odb
	PREVIOUS_DB=$(BUILD)/2_floorplan.odb STAGE_DB=$@ REPORT_DIR=$(REPORTS) \
	    $(LAYOUT_CMD) flow/scan.tcl > $(LOGS)/3_scan.log 2>&1

$(BUILD)/4_place.odb: $(BUILD)/place.key $(BUILD)/3_scan.odb
	PREVIOUS_DB=$(BUILD)/3_scan.odb STAGE_DB=$@ REPORT_DIR=$(REPORTS) \
	    $(LAYOUT_CMD) flow/place.tcl > $(LOGS)/4_place.log 2>&1

$(BUILD)/5_cts.odb: $(BUILD)/cts.key $(BUILD)/4_place.odb
	PREVIOUS_DB=$(BUILD)/4_place.odb STAGE_DB=$@ REPORT_DIR=$(REPORTS) \
	    $(LAYOUT_CMD) flow/cts.tcl > $(LOGS)/5_cts.log 2>&1

# The globally routed database is kept, so that a change of the detailed
# route's settings can be tried from it by hand
$(BUILD)/6_route.odb: $(BUILD)/route.key $(BUILD)/5_cts.odb
	PREVIOUS_DB=$(BUILD)/5_cts.odb GROUTE_DB=$(BUILD)/6_groute.odb STAGE_DB=$@ REPORT_DIR=$(REPORTS) \
	    $(LAYOUT_CMD) flow/route.tcl > $(LOGS)/6_route.log 2>&1

# One repair session a mode, each from the database that the one before wrote
$(BUILD)/7_eco.odb: $(BUILD)/eco.key $(BUILD)/6_route.odb
	ECO_MODE=func PREVIOUS_DB=$(BUILD)/6_route.odb STAGE_DB=$(BUILD)/7_eco_func.odb REPORT_DIR=$(REPORTS) \
	    $(LAYOUT_CMD) flow/eco.tcl > $(LOGS)/7_eco_func.log 2>&1
	ECO_MODE=shift PREVIOUS_DB=$(BUILD)/7_eco_func.odb STAGE_DB=$(BUILD)/7_eco_shift.odb REPORT_DIR=$(REPORTS) \
	    $(LAYOUT_CMD) flow/eco.tcl > $(LOGS)/7_eco_shift.log 2>&1
	ECO_MODE=capture PREVIOUS_DB=$(BUILD)/7_eco_shift.odb STAGE_DB=$@ REPORT_DIR=$(REPORTS) \
	    $(LAYOUT_CMD) flow/eco.tcl > $(LOGS)/7_eco_capture.log 2>&1

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

# DEF, netlist, abstract and parasitics come from one session of the ECO's
# database; the DEF is the layout that sign-off reads
FINAL_SESSION := $(BUILD)/6_final.def $(BUILD)/6_final.v $(BUILD)/$(DESIGN_TOP).lef \
                 $(foreach corner,$(CORNERS),$(BUILD)/6_final_$(corner).spef)

$(FINAL_SESSION) &: $(BUILD)/final.key $(BUILD)/7_eco.odb
	PREVIOUS_DB=$(BUILD)/7_eco.odb VIEW_DIR=$(BUILD) \
	    $(LAYOUT_CMD) flow/final.tcl > $(LOGS)/6_final.log 2>&1

$(BUILD)/6_final.gds: $(BUILD)/final.key $(BUILD)/6_final.def
	PLATFORM_DIR=$(PLATFORM_DIR) FINAL_DEF=$(BUILD)/6_final.def FINAL_GDS=$@ \
	    $(GDS_MERGE_CMD) flow/gds.py > $(LOGS)/6_final_gds.log 2>&1

# Each corner's Liberty view is written in a session that loads that corner
# alone, from constraints without the boundary driving cells, whose delay the
# model would otherwise count into every arc
$(BUILD)/undriven.sdc: constraints/func.sdc
	grep -v '^set_driving_cell' $< > $@

$(BUILD)/$(DESIGN_TOP)_%.lib: $(BUILD)/final.key $(BUILD)/7_eco.odb $(BUILD)/6_final_%.spef $(BUILD)/undriven.sdc
	PREVIOUS_DB=$(BUILD)/7_eco.odb VIEW_CORNER=$* VIEW_SDC=$(BUILD)/undriven.sdc VIEW_SPEF=$(BUILD)/6_final_$*.spef VIEW_FILE=$@ \
	    $(LAYOUT_CMD) flow/views.tcl > $(LOGS)/6_final_$*_lib.log 2>&1

$(BUILD)/6_final_%.sdc: $(BUILD)/final.key $(BUILD)/7_eco.odb $(BUILD)/6_final_ss.spef constraints/%.sdc
	PREVIOUS_DB=$(BUILD)/7_eco.odb VIEW_SDC=constraints/$*.sdc VIEW_SPEF=$(BUILD)/6_final_ss.spef VIEW_FILE=$@ \
	    $(LAYOUT_CMD) flow/views.tcl > $(LOGS)/6_final_$*_sdc.log 2>&1

$(BUILD)/6_final.png: $(BUILD)/final.key $(BUILD)/6_final.def
	STAGE_DEF=$(BUILD)/6_final.def PICTURE=$@ $(VIEWER_CMD) flow/picture.tcl > $(LOGS)/6_final_png.log 2>&1

# ----------------------------------------------------------------------------
# Views of the placement
# ----------------------------------------------------------------------------

# Sign-off's early check and the picture read DEF, since only the layout tool
# reads its database
$(BUILD)/4_place.def: $(BUILD)/views.key $(BUILD)/4_place.odb
	PREVIOUS_DB=$(BUILD)/4_place.odb STAGE_DEF=$@ $(LAYOUT_CMD) flow/write_def.tcl > $(LOGS)/4_place_def.log 2>&1

$(BUILD)/4_place.png: $(BUILD)/views.key $(BUILD)/4_place.def
	STAGE_DEF=$(BUILD)/4_place.def PICTURE=$@ $(VIEWER_CMD) flow/picture.tcl > $(LOGS)/4_place_png.log 2>&1

clean:
	rm -rf $(BUILD)

FORCE:

include checks.mk
include compare.mk
include function.mk
include project.mk
include handoff.mk
