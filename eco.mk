# ============================================================================
# eco.mk  Functional ECOs on a routed release layout
# ============================================================================

# ----------------------------------------------------------------------------
# Patch folder and start
# ----------------------------------------------------------------------------

# ECO_PATCHES holds rtl.patch and, where the ECO needs them, tb.patch,
# runs.txt, sinks.txt and changed_registers.txt. The default stage adds cells
# (make eco-final); ECO_KIND = metal maps the change onto spare cells alone
# (make metal-eco). The folder keeps the kind of its last layout, so that
# later targets on it do not lay it out again the other way. ECO_RTL is the
# RTL that the start was built from.
ECO_PATCHES    ?=
ECO_NAME       ?= $(notdir $(patsubst %/,%,$(ECO_PATCHES)))
ECO_START      ?= $(BUILD)
ECO_RTL        ?= rtl
ECO_BUILD      ?= build/eco_$(ECO_NAME)
ECO_KIND       ?= $(or $(file < $(ECO_BUILD)/kind.txt),cells)
ECO_PREFIX     ?= eco_$(ECO_NAME)

# The ECO's own sign-off configuration, for its extra bench and DRC seeds
ECO_CONFIG     ?= signoff/dpc_unit_$(ECO_NAME).toml

# Spares farther than this from a mapped cell's place are reported as short
SPARE_REACH_UM   ?= 20
SPARE_MAP_SCRIPT := tools/spare_map.tcl
SPARE_MAP_CMD     = $(SYNTH) $(SPARE_MAP_SCRIPT)

ECO_SOURCES    := $(ECO_BUILD)/design.json
ECO_RTL_PATCH   = $(ECO_PATCHES)/rtl.patch
ECO_TB_PATCH    = $(ECO_PATCHES)/tb.patch
ECO_RUNS        = $(ECO_PATCHES)/runs.txt
ECO_SINKS       = $(wildcard $(ECO_PATCHES)/sinks.txt)
ECO_SYNTH      := $(ECO_BUILD)/synth/$(DESIGN_TOP).v

# Every ECO target needs a patch folder
eco_folder = $(if $(ECO_NAME),,$(error ECO_PATCHES names no patch folder))

.PHONY: eco-sources eco-synth eco-cones eco-layout eco-netlist eco-final metal-eco

eco-sources: $(ECO_SOURCES)
eco-synth:   $(ECO_SYNTH)
eco-cones:   $(ECO_BUILD)/edit/cones.json

# The metal-only report joins the layout session's report, the mapping's
# and the slack through the spares from one-corner sessions on the final
# parasitics, as sign-off times them
metal-eco:
	@$(MAKE) --no-print-directory eco-sources eco-final eco-paths ECO_KIND=metal
	@{ cat $(ECO_BUILD)/reports/metal_eco.rpt; \
	    echo "Mapping onto spares (scripts/eco_spares.py)"; sed 's/^/  /' $(SPARES)/assign.rpt; echo; \
	    for corner in ss ff; do \
	    echo "Paths through the spares at $$corner, func mode, extracted (scripts/eco_paths.tcl)"; \
	    grep "^cell \|^worst " $(ECO_BUILD)/paths/func_$$corner.log | sed 's/^/  /'; echo; \
	done; } > $(ECO_BUILD)/reports/metal_eco_final.rpt
	@sed -n '3,9p' $(ECO_BUILD)/reports/metal_eco_final.rpt
	@grep -A1 "^  shortages" $(ECO_BUILD)/reports/metal_eco_final.rpt

# The routed start, its netlists, DEF and GDS are copied, so that the ECO
# keeps the start it was made on; the key is taken from the copy itself. A
# start whose final views are older than its database is still being built
# and is refused. The copy is never built here: rebuilding the release
# layout is the flow's own target.
ECO_START_FILES := 7_eco.odb 1_synth.v 6_final.v 6_final.def 6_final.gds
ECO_START_COPY  := $(addprefix $(ECO_BUILD)/start/,$(ECO_START_FILES))

$(ECO_BUILD)/start.key: FORCE
	$(eco_folder)
	@for file in 6_final.v 6_final.def 6_final.gds; do \
	    if [ $(ECO_START)/7_eco.odb -nt $(ECO_START)/$$file ]; then \
	        echo "FAIL $(ECO_START)/$$file is older than its database"; exit 1; fi; \
	done
	@rm -rf $(ECO_BUILD)/start.new
	@mkdir -p $(ECO_BUILD)/start.new
	@cp $(addprefix $(ECO_START)/,$(ECO_START_FILES)) $(ECO_BUILD)/start.new/
	@{ printf '%s\n' start=$(ECO_START); cd $(ECO_BUILD)/start.new && cat $(ECO_START_FILES); } | sha256sum > $@.new
	@if cmp -s $@.new $@ && [ -d $(ECO_BUILD)/start ]; then rm -rf $@.new $(ECO_BUILD)/start.new; \
	else rm -rf $(ECO_BUILD)/start; mv $(ECO_BUILD)/start.new $(ECO_BUILD)/start; mv $@.new $@; echo "key changed: $@"; fi

$(ECO_START_COPY) &: $(ECO_BUILD)/start.key
	touch $(ECO_START_COPY)

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

# The release RTL, bench and constraints are copied and patched under the ECO's
# build folder; the frozen files themselves never change. RTL and bench have
# keys of their own, so that a bench change leaves the layout alone.
$(ECO_BUILD)/rtl.key: FORCE
	$(eco_folder)
	@mkdir -p $(@D)
	$(call stage_key,$(wildcard $(ECO_RTL)/*.sv) constraints/func.sdc $(ECO_RTL_PATCH),$(ECO_NAME) rtl=$(ECO_RTL))

$(ECO_BUILD)/bench.key: FORCE
	@mkdir -p $(@D)
	$(call stage_key,$(wildcard tb/*.sv) design.json $(wildcard $(ECO_TB_PATCH) $(ECO_RUNS) $(ECO_CONFIG)) scripts/eco_design.py,$(ECO_NAME))

$(ECO_BUILD)/rtl/.patched: $(ECO_BUILD)/rtl.key
	rm -rf $(ECO_BUILD)/rtl $(ECO_BUILD)/constraints
	cp -r $(ECO_RTL) $(ECO_BUILD)/rtl
	cp -r constraints $(ECO_BUILD)/
	patch -d $(ECO_BUILD) -p1 --no-backup-if-mismatch -s < $(ECO_RTL_PATCH)
	touch $@

# Sign-off allows twelve bench runs, so the patched bench keeps the release's
# twelve and the ECO's new runs form an extra bench in its sign-off
# configuration, which must list the same runs as runs.txt. The project's
# bench targets run all of them from design_all.json.
$(ECO_SOURCES): $(ECO_BUILD)/bench.key $(ECO_BUILD)/rtl/.patched
	rm -rf $(ECO_BUILD)/tb
	cp -r tb $(ECO_BUILD)/
	if [ -f $(ECO_TB_PATCH) ]; then patch -d $(ECO_BUILD) -p1 --no-backup-if-mismatch -s < $(ECO_TB_PATCH); fi
	python3 scripts/eco_design.py design.json $(ECO_BUILD) /dev/null > $@
	python3 scripts/eco_design.py design.json $(ECO_BUILD) $(ECO_RUNS) > $(ECO_BUILD)/design_all.json
	if [ -f $(ECO_RUNS) ]; then python3 scripts/eco_design.py --extra-bench $(ECO_CONFIG) $(ECO_BUILD) $(ECO_RUNS); fi

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------

# The release synthesis script, run in the ECO's folder on the patched copy
$(ECO_BUILD)/synth.key: $(ECO_BUILD)/rtl.key FORCE
	$(call stage_key,$< $(SYNTH_SCRIPT),$(SYNTH_SETTINGS))

$(ECO_SYNTH): $(ECO_BUILD)/synth.key $(ECO_BUILD)/rtl/.patched
	@mkdir -p $(ECO_BUILD)/synth $(ECO_BUILD)/logs
	cd $(ECO_BUILD) && SYNTH_DIR=synth $(SYNTH) $(CURDIR)/$(SYNTH_SCRIPT) > logs/1_synth.log 2>&1

# ----------------------------------------------------------------------------
# Changed cones
# ----------------------------------------------------------------------------

# The start's synthesized and final netlists against the patched RTL's
# synthesis; the cones come out as database edits and as a description
ECO_LEFS := $(foreach flavour,R L SL,$(KIT_LEF_DIR)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) $(KIT_LEF_DIR)/$(RAM_MASTER).lef
ECO_LIBS  = $(wildcard $(foreach group,INVBUF SIMPLE AO OA,$(foreach vt,RVT LVT SLVT,$(KIT_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz)))

$(ECO_BUILD)/cones.key: $(ECO_BUILD)/start.key $(ECO_BUILD)/synth.key FORCE
	$(call stage_key,$(ECO_BUILD)/start.key $(ECO_BUILD)/synth.key $(ECO_SINKS) scripts/eco_cones.py,$(ECO_PREFIX))

$(ECO_BUILD)/edit/edits.tcl $(ECO_BUILD)/edit/cones.json &: $(ECO_BUILD)/cones.key $(ECO_SYNTH) $(ECO_START_COPY)
	@mkdir -p $(@D) $(ECO_BUILD)/logs
	python3 scripts/eco_cones.py $(ECO_BUILD)/start/1_synth.v $(ECO_SYNTH) $(ECO_BUILD)/start/6_final.v \
	    --lef $(ECO_LEFS) --lib $(ECO_LIBS) $(if $(ECO_SINKS),--sinks $(ECO_SINKS)) --prefix $(ECO_PREFIX) \
	    --tcl $(@D)/edits.tcl.new --json $(@D)/cones.json.new --report $(@D)/cones.rpt > $(ECO_BUILD)/logs/cones.log 2>&1
	mv $(@D)/edits.tcl.new $(@D)/edits.tcl
	mv $(@D)/cones.json.new $(@D)/cones.json

# ----------------------------------------------------------------------------
# Spare mapping (metal-only stage)
# ----------------------------------------------------------------------------

# The cones are written as one module and synthesized onto the masters that
# have free spares; each mapped cell then takes the nearest free spare
SPARES := $(ECO_BUILD)/spares

$(ECO_BUILD)/spares.key: $(ECO_BUILD)/cones.key FORCE
	$(call stage_key,$< scripts/eco_spares.py $(SPARE_MAP_SCRIPT),reach=$(SPARE_REACH_UM) tool="$(SYNTH_VERSION)")

$(SPARES)/cone.v $(SPARES)/ports.json $(SPARES)/kinds.txt &: $(ECO_BUILD)/spares.key $(ECO_BUILD)/edit/cones.json
	@mkdir -p $(SPARES)
	python3 scripts/eco_spares.py cone $(ECO_BUILD)/edit/cones.json $(ECO_BUILD)/start/6_final.v \
	    --lef $(ECO_LEFS) --lib $(ECO_LIBS) --out $(SPARES) > $(ECO_BUILD)/logs/spares_cone.log 2>&1

$(SPARES)/mapped.v: $(SPARES)/cone.v $(SPARES)/kinds.txt
	SPARE_CONE=$(SPARES)/cone.v SPARE_KINDS=$(SPARES)/kinds.txt SPARE_MAPPED=$@ \
	    $(SPARE_MAP_CMD) > $(ECO_BUILD)/logs/spares_map.log 2>&1

$(SPARES)/edits.tcl: $(SPARES)/mapped.v $(SPARES)/ports.json
	python3 scripts/eco_spares.py assign $(ECO_BUILD)/edit/cones.json $(SPARES) \
	    $(ECO_BUILD)/start/6_final.def $(ECO_BUILD)/start/6_final.v --lef $(ECO_LEFS) \
	    --prefix $(ECO_PREFIX) --reach $(SPARE_REACH_UM) --tcl $@.new --report $(SPARES)/assign.rpt \
	    > $(ECO_BUILD)/logs/spares_assign.log 2>&1
	mv $@.new $@

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# All-layer stage: new cells go into free sites of the routed start, the dead
# gates go, and the touched nets are routed again. Metal-only stage: spares
# take the cones, hold and slew are mended with spare buffers, and only the
# touched nets are routed again; no cell is added, removed or moved.
ifeq ($(ECO_KIND),metal)
ECO_EDITS        := $(SPARES)/edits.tcl
ECO_LAYOUT_TCL   := flow/eco_metal.tcl
ECO_LAYOUT_FILES := tools/metal_hooks.tcl
else
ECO_EDITS        := $(ECO_BUILD)/edit/edits.tcl
ECO_LAYOUT_TCL   := flow/eco_cells.tcl
ECO_LAYOUT_FILES :=
endif

ECO_FINAL_SESSION := $(ECO_BUILD)/6_final.def $(ECO_BUILD)/6_final.v $(ECO_BUILD)/$(DESIGN_TOP).lef \
                     $(foreach corner,$(CORNERS),$(ECO_BUILD)/6_final_$(corner).spef)
ECO_FINAL_VIEWS   := $(ECO_FINAL_SESSION) $(ECO_BUILD)/6_final.gds $(ECO_BUILD)/6_final.png \
                     $(foreach corner,$(CORNERS),$(ECO_BUILD)/$(DESIGN_TOP)_$(corner).lib) \
                     $(foreach mode,$(MODES),$(ECO_BUILD)/6_final_$(mode).sdc)

eco-layout:  $(ECO_BUILD)/7_eco.odb
eco-netlist: $(ECO_FINAL_SESSION)
eco-final:   $(ECO_FINAL_VIEWS)

$(ECO_BUILD)/layout.key: $(ECO_EDITS) $(ECO_BUILD)/start.key FORCE
	$(call stage_key,$(ECO_EDITS) $(ECO_BUILD)/start.key $(ECO_LAYOUT_TCL) $(ECO_LAYOUT_FILES) flow/setup.tcl \
	    flow/trunk.tcl $(LAYOUT_HOOKS) constraints/func.sdc,kind=$(ECO_KIND) reach=$(SPARE_REACH_UM) $(LAYOUT_SETTINGS))

$(ECO_BUILD)/7_eco.odb: $(ECO_BUILD)/layout.key $(ECO_BUILD)/start/7_eco.odb
	@mkdir -p $(ECO_BUILD)/reports $(ECO_BUILD)/logs
	echo $(ECO_KIND) > $(ECO_BUILD)/kind.txt
	START_DB=$(ECO_BUILD)/start/7_eco.odb ECO_EDITS=$(ECO_EDITS) ECO_PREFIX=$(ECO_PREFIX) \
	    SPARE_REACH=$(SPARE_REACH_UM) REPORT_DIR=$(ECO_BUILD)/reports STAGE_DB=$@ \
	    $(LAYOUT_CMD) $(ECO_LAYOUT_TCL) > $(ECO_BUILD)/logs/7_eco.log 2>&1

# Final views from the ECO database, by the release's own scripts. The
# boundary driving cells come out of the Liberty views' constraints, as in the
# release build.
$(ECO_BUILD)/final.key: $(ECO_BUILD)/layout.key FORCE
	$(call stage_key,$< flow/final.tcl flow/views.tcl flow/gds.py flow/picture.tcl constraints/func.sdc,$(LAYOUT_SETTINGS))

$(ECO_BUILD)/undriven.sdc: constraints/func.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(ECO_FINAL_SESSION) &: $(ECO_BUILD)/final.key $(ECO_BUILD)/7_eco.odb
	PREVIOUS_DB=$(ECO_BUILD)/7_eco.odb VIEW_DIR=$(ECO_BUILD) \
	    $(LAYOUT_CMD) flow/final.tcl > $(ECO_BUILD)/logs/6_final.log 2>&1

$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/final.key $(ECO_BUILD)/6_final.def
	PLATFORM_DIR=$(PLATFORM_DIR) FINAL_DEF=$(ECO_BUILD)/6_final.def FINAL_GDS=$@ \
	    $(GDS_MERGE_CMD) flow/gds.py > $(ECO_BUILD)/logs/6_final_gds.log 2>&1

$(ECO_BUILD)/$(DESIGN_TOP)_%.lib: $(ECO_BUILD)/final.key $(ECO_BUILD)/7_eco.odb $(ECO_BUILD)/6_final_%.spef $(ECO_BUILD)/undriven.sdc
	PREVIOUS_DB=$(ECO_BUILD)/7_eco.odb VIEW_CORNER=$* VIEW_SDC=$(ECO_BUILD)/undriven.sdc VIEW_SPEF=$(ECO_BUILD)/6_final_$*.spef VIEW_FILE=$@ \
	    $(LAYOUT_CMD) flow/views.tcl > $(ECO_BUILD)/logs/6_final_$*_lib.log 2>&1

$(ECO_BUILD)/6_final_%.sdc: $(ECO_BUILD)/final.key $(ECO_BUILD)/7_eco.odb $(ECO_BUILD)/6_final_ss.spef constraints/%.sdc
	PREVIOUS_DB=$(ECO_BUILD)/7_eco.odb VIEW_SDC=constraints/$*.sdc VIEW_SPEF=$(ECO_BUILD)/6_final_ss.spef VIEW_FILE=$@ \
	    $(LAYOUT_CMD) flow/views.tcl > $(ECO_BUILD)/logs/6_final_$*_sdc.log 2>&1

$(ECO_BUILD)/6_final.png: $(ECO_BUILD)/final.key $(ECO_BUILD)/6_final.def
	STAGE_DEF=$(ECO_BUILD)/6_final.def PICTURE=$@ $(VIEWER_CMD) flow/picture.tcl > $(ECO_BUILD)/logs/6_final_png.log 2>&1

# ----------------------------------------------------------------------------
# Checks of the ECO
# ----------------------------------------------------------------------------

.PHONY: eco-bench eco-bench-verilator eco-equivalence eco-paths metal-eco-case eco-cells eco-checks eco-drc-seeds \
        eco-windows

# The patched bench, every run, in the four-state simulator and in Verilator
eco-bench: $(ECO_SOURCES)
	DESIGN_FILE=$(ECO_BUILD)/design_all.json BENCH_WORK=$(ECO_BUILD)/bench_four_state $(BENCH)

eco-bench-verilator: $(ECO_SOURCES)
	DESIGN_FILE=$(ECO_BUILD)/design_all.json BENCH_WORK=$(ECO_BUILD)/bench_verilator $(BENCH_VERILATOR)

# The ECO's final netlist against the patched RTL
eco-equivalence: $(ECO_SOURCES) $(ECO_BUILD)/6_final.v $(ECO_SYNTH)
	@DESIGN_FILE=$(ECO_SOURCES) $(MAKE) --no-print-directory equivalence \
	    EQ_NETLIST=$(ECO_BUILD)/6_final.v EQ_SYNTH_DIR=$(ECO_BUILD)/synth CHECKS=$(ECO_BUILD)/checks

# Worst paths, and those through each cell that the ECO added or used, on
# the final views at SS and FF; a report, not a check
eco-paths: $(ECO_FINAL_SESSION)
	@mkdir -p $(ECO_BUILD)/paths
	@status=0; for corner in ss ff; do \
	    CHECK_DB=$(ECO_BUILD)/7_eco.odb CHECK_MODE=func CHECK_CORNER=$$corner \
	    CHECK_SPEF=$(ECO_BUILD)/6_final_$$corner.spef CHECK_CELLS=$(ECO_BUILD)/reports/eco_cells.txt \
	        $(CHECK_LAYOUT_CMD) scripts/eco_paths.tcl > $(ECO_BUILD)/paths/func_$$corner.log 2>&1 || status=1; \
	    grep "^FAIL\|^eco_paths" $(ECO_BUILD)/paths/func_$$corner.log || { echo "FAIL no verdict at $$corner"; status=1; }; \
	done; exit $$status

# The metal-only stage must refuse a database in which a cell moved
metal-eco-case: $(ECO_BUILD)/start/7_eco.odb
	@mkdir -p $(ECO_BUILD)/case
	@if START_DB=$(ECO_BUILD)/start/7_eco.odb ECO_EDITS=tests/cases/metal_eco_moved_cell.tcl ECO_PREFIX=$(ECO_PREFIX) \
	    SPARE_REACH=$(SPARE_REACH_UM) REPORT_DIR=$(ECO_BUILD)/case \
	    STAGE_DB=$(ECO_BUILD)/case/7_eco.odb \
	    $(LAYOUT_CMD) flow/eco_metal.tcl > $(ECO_BUILD)/case/7_eco.log 2>&1; then \
	    echo "FAIL metal_eco_moved_cell passed a moved cell"; exit 1; fi
	@grep "^case:\|base layers changed" $(ECO_BUILD)/case/7_eco.log && test ! -e $(ECO_BUILD)/case/7_eco.odb \
	    && echo "metal_eco_moved_cell refused PASS" || { echo "FAIL metal_eco_moved_cell stopped for another reason"; exit 1; }

# Cells added and removed against the start, by kind and by changed input
eco-cells: $(ECO_BUILD)/6_final.v $(ECO_BUILD)/edit/cones.json
	@sed -n 's/^  sink \(\S*\) \(\S*\) -> .*/\1 \2/p' $(ECO_BUILD)/edit/cones.rpt > $(ECO_BUILD)/reports/changed_inputs.txt
	python3 scripts/eco_report.py $(ECO_BUILD)/start/6_final.v $(ECO_BUILD)/6_final.v \
	    $(ECO_BUILD)/reports/changed_inputs.txt $(ECO_LEFS) > $(ECO_BUILD)/reports/cells.rpt
	@head -3 $(ECO_BUILD)/reports/cells.rpt

# The project's scripts on the ECO layout, the RTL checks on the patched RTL
eco-checks: $(ECO_SOURCES) $(ECO_FINAL_VIEWS)
	@status=0; \
	DESIGN_FILE=$(ECO_SOURCES) $(MAKE) --no-print-directory checks FINAL_DB=$(ECO_BUILD)/7_eco.odb \
	    FINAL_NETLIST=$(ECO_BUILD)/6_final.v FINAL_SPEF_DIR=$(ECO_BUILD) CHECKS=$(ECO_BUILD)/checks || status=1; \
	$(MAKE) --no-print-directory eco-equivalence || status=1; \
	if [ -f $(ECO_PATCHES)/changed_registers.txt ]; then $(MAKE) --no-print-directory eco-scope || status=1; fi; \
	exit $$status

# Sign-off's DRC reads a fifth of the 10 um windows, and each seed draws
# others. These seeds are run on the ECO layout, each in a folder of its own,
# and the windows that hold changed shapes are listed with the runs that read
# them.
ECO_DRC_SEEDS ?= 1 2 3 4 5 6 7 8 9 10 11 12 13 14

eco-drc-seeds: $(ECO_BUILD)/6_final.gds
	@status=0; for seed in $(ECO_DRC_SEEDS); do \
	    out=build/signoff/$(ECO_NAME)_drc_seed$$seed; \
	    signoff run $(ECO_CONFIG) --only drc --seed $$seed -j $(THREADS) --out $$out > $$out.log 2>&1 || status=1; \
	    grep "drc  \|SIGNOFF" $$out.log; \
	done; exit $$status

eco-windows: $(ECO_BUILD)/6_final.def $(ECO_BUILD)/6_final.gds
	python3 scripts/eco_windows.py $(ECO_BUILD)/start/6_final.def $(ECO_BUILD)/6_final.def $(ECO_BUILD)/start/6_final.gds \
	    $(ECO_BUILD)/6_final.gds $(ECO_BUILD)/windows $(wildcard build/signoff/$(ECO_NAME)_drc_seed*/drc)

# ----------------------------------------------------------------------------
# Scope of the ECO
# ----------------------------------------------------------------------------

OLD        ?= $(ECO_BUILD)/start/6_final.v
NEW        ?= $(ECO_BUILD)/6_final.v
EXPECT     ?= $(wildcard $(ECO_PATCHES)/changed_registers.txt)
SCOPE_WORK ?= $(ECO_BUILD)/scope

.PHONY: eco-scope

# The registers whose next state differs must be exactly EXPECT; with EXPECT
# empty, no point may differ. OLD and NEW may name any two netlists.
eco-scope: $(if $(filter $(ECO_BUILD)/%,$(OLD) $(NEW)),$(ECO_FINAL_SESSION))
	python3 scripts/eco_scope.py --old $(OLD) --new $(NEW) $(if $(EXPECT),--expect $(EXPECT)) \
	    --work $(SCOPE_WORK) --lib-dir $(KIT_LIB_DIR) --compare $(POINT_COMPARE) --threads 4
