# Willet-CDE: the specification's limits for the flat block cde
kind = "block"
kit = "asap7"
cells = 52000                      # planned size

[limits]
ir_drop_pct = 2

[timing]
max_delay_ns = 0.888889            # a crossing or an asynchronous input: one core period at most

# core clock in functional mode: 1.125 GHz, setup uncertainty 3% of the period, hold 8 ps
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.888889
uncertainty_ns = [0.008, 0.026667]

# APB clock in functional mode: 200 MHz, asynchronous to clk
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

# scan shift: every clock at 200 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

# drivers and loads: every port, every mode
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# snapshot port, west edge: the front end abuts
[[timing.port]]
name = "snap_*"
modes = ["func"]
input_ns = [0.0, 0.4]

# result port, east edge: the loader is across the die
[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]

# APB and interrupt, north edge
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 2.0]

# scan shift: every port against the 5 ns clocks
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# static IR drop at the slow corner, with the specification's macro powers
[power]
corner = "SS"
macro_mw.fakeram_256x64 = 4.0
macro_mw.fakeram_32x46 = 2.0
macro_mw.fakeram7_128x64 = 2.0

# round overhead beyond N x T, from the workload's FIGURE line
[[goal]]
figure = "bench_round_overhead_cycles"
max = 319

# frozen outline: die 163.350 x 109.620 um (core 161.190 x 107.460 um), 3:2 at 54% starting utilization
[[goal]]
figure = "die_area_um2"
min = 17906
max = 17907
