# VAMOS joint detector, the 156 MHz speed grade in the next chip's smaller slot: the specification's
# limits with the core clock at 6.410 ns, revision 2's power goal and the slot's die area

kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks by mode

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 6.410
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["clk", "hclk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# Port budgets by interface

[[timing.port]]
name = ["clk", "hclk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]

[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 2.8]
output_ns = [0.0, 2.8]

[[timing.port]]
name = ["h*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_*", "test_mode"]
input_pct = [0, 25]
output_pct = [0, 25]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

# Throughput

[[goal]]
figure = "bench_burst_pair_cycles"
max = 600

# Outline: the next chip's slot for each instance

[[goal]]
figure = "die_area_um2"
max = 2500000

# Power on the testbench's workload, typical corner, at 156 MHz

[[goal]]
figure = "power_mw"
max = 30.0
