# dpc_unit: limits from the block specification (AEC-Q100 Grade 1 build on ASAP7)
kind = "block"
kit = "asap7"
cells = 170000                      # ceiling: twice the planned 85,000 cells

[limits]
ir_drop_pct = 2.0                   # static drop per rail
clock_slew_ps = 45                  # grade limit at register clock pins, TT; every tree pin at every corner is held to it by an own check

[timing]
max_slew_ns = 0.075                 # data nets, grade limit

# Clocks by mode. Test modes run both clock ports at the 100 MHz shift rate.
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.952
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["aux_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["core_clk", "aux_clk"]
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Port budgets by interface, functional mode
[[timing.port]]
name = ["port*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["fabric*"]
modes = ["func"]
input_ns = [0.0, 0.475]
output_ns = [0.0, 0.475]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 0.520]
output_ns = [0.0, 0.520]

[[timing.port]]
name = ["aux_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Port budgets in the test modes, on the 10 ns tester clock
[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Boundary drivers and loads, every mode
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[routing]
top_layer = "M7"                    # signals on M1 to M7
top_supply_layer = "M9"             # M8 and M9 carry power

[power]
macro_mw = { fakeregfile_128x64 = 4.0 }   # tracker figure; the queue macros share the master, so they count at 4 mW too

# Throughput, drain and latency, from the testbench's FIGURE lines
[[goal]]
figure = "bench_desc_per_kcycle"    # sustained run: fewest descriptors in 1000 cycles, any port and direction
min = 500

[[goal]]
figure = "bench_max_drain_cycles"   # full tracker, trigger to last synthesized completion, fabric ready held high
max = 800

[[goal]]
figure = "bench_max_cpl_latency_cycles"   # ingress completion, port input to fabric output, no contention
max = 10

# Outline fixed at RTL freeze: 224.208 x 140.940 um (1.59:1) at the 62% starting utilization
[[goal]]
figure = "die_area_um2"
max = 31600
