# Pointer-AGC, flat block: targets of the requirements (Targets and Edges)
kind = "block"
kit = "ihp-sg13g2"
cells = 66000                  # ceiling: twice the planned 33,000

[limits]
ir_drop_pct = 3.0              # static drop per rail

[routing]
top_layer = "Metal5"           # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1" # grid on Metal5 and TopMetal1, TopMetal2 left to the chip

# Clocks: sample clock at the converter rate, configuration clock asynchronous, both at 25 MHz in scan shift
[[timing.clock]]
name = ["clk_smp"]
modes = ["func"]
period_ns = 8.138
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk_cfg"]
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Port budgets, functional mode
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = ["gain_*"]
modes = ["func"]
output_ns = [0.0, 4.4]

[[timing.port]]
name = ["notch*"]
modes = ["func"]
output_ns = [0.0, 3.7]

[[timing.port]]
name = ["rpt_*"]
modes = ["func"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 3.7]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 12.5]
output_ns = [0.0, 12.5]

# Test ports in functional mode, and every port in scan shift: half the period each way
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Drivers and loads at the block edge, every mode
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Throughput and fast attack, from the workload run's FIGURE lines
[[goal]]
figure = "bench_fft_frame_cycles"
max = 2900

[[goal]]
figure = "bench_fast_attack_cycles"
max = 6

# Outline at RTL freeze: 54% starting utilization of the scan netlist (642,020 um2) and
# the six macros (631,983 um2) gives a 2,359,000 um2 core at 1.6:1; the die adds the
# core margins and row rounding
[[goal]]
figure = "die_area_um2"
max = 2440000
