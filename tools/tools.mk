# ============================================================================
# tools.mk  Tool commands and options of the flow
# ============================================================================

THREADS          ?= 8

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH            := gatesyn
SYNTH_SCRIPT     := tools/synth.tcl
SYNTH_LEAK_PRICE ?= 0.04
SYNTH_CMD         = $(SYNTH) $(SYNTH_SCRIPT)
SYNTH_VERSION     = $(shell $(SYNTH) --version 2>&1 | head -1)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# OpenROAD's command language; the run exits at the end of each stage's script
LAYOUT           := laypnr
LAYOUT_CMD        = $(LAYOUT) -no_init -no_splash -exit -threads $(THREADS)
LAYOUT_VERSION    = $(shell $(LAYOUT) -version 2>&1 | head -1)

# The checks' sessions, at their own thread count
CHECK_LAYOUT_CMD  = $(LAYOUT) -no_init -no_splash -exit -threads $(CHECK_THREADS)

# Steps beyond OpenROAD's commands, which every layout script loads
LAYOUT_HOOKS     := tools/layout_hooks.tcl

# Pictures and DEF reading
VIEWER           := openroad
VIEWER_CMD        = QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -no_splash -exit -threads $(THREADS)

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# Top-level bench runs of design.json, in the four-state simulator and in
# Verilator, which the sign-off command runs them in
BENCH_THREADS    := 4
BENCH            := THREADS=$(BENCH_THREADS) tools/bench.sh
BENCH_VERILATOR  := SIMULATOR=verilator $(BENCH)

# Tracker unit bench in the four-state simulator
TRACKER_UNIT     := tools/tracker_unit.sh

# Aux reset ordering bench of dpc_aux in the four-state simulator
AUX_RESET_UNIT   := tools/aux_reset_unit.sh

# Bench runs on a netlist with a value dump, for power
BENCH_ACTIVITY   := tools/bench_activity.sh

# Four-state reset check and scan shift, on the RTL or a netlist
X_CHECK          := tools/x_check.sh
SCAN_SHIFT       := tools/scan_shift.sh

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# Proof of the flow's last netlist against the RTL, within EQUIVALENCE_BUDGET_S
EQUIVALENCE_CMD  := tools/eqcheck.sh

# Next state of every register, output and RAM pin of two netlists, point by
# point, for the scope of an ECO
POINT_COMPARE    := tools/compare_points.sh
