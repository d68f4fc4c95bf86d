# Cell searcher, limits from the specification
kind = "block"
kit = "ihp-sg13g2"

# Ceiling on the synthesized size: twice the planned 31,000 cells
cells = 62000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_slew_ns = 0.6
max_delay_ns = 8.68

# Functional clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.68
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 17.36
uncertainty_ns = [0.05, 0.52]

# Scan shift at 20 MHz
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "clk_cfg"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.52]

# Sample input from the adjacent front end
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 3.1]
driver = "sg13g2_buf_4"
load_ff = 10

# AXI4-Lite configuration port and its interrupt
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 8.7]
output_ns = [0.0, 8.7]
driver = "sg13g2_buf_4"
load_ff = 10

# Job, report and modem timer ports
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 10

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Step-1 pass over 5,120 positions at 24 lanes, the accepted lane count
# nearest the planned size after trial synthesis: ceil(5,120 / 24) = 214
# batches of 256 cycles
[[goal]]
figure = "bench_step1_cycles"
max = 54784

# Gap-window job owns the array after the window opens
[[goal]]
figure = "bench_max_preempt_cycles"
max = 300

# Outline frozen with the RTL: 52% starting utilization of the 24-lane
# netlist, a 1.5:1 rectangle, every port on the long south edge. The ratio
# is held to within a grid step of 1.5.
[[goal]]
figure = "die_area_um2"
max = 4546197

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.4995
max = 1.5005

# Standard-cell power in the sustained workload at the typical corner,
# SRAMs left out. The registers' clock pins took 28.3 of the 41.5 mW of
# release 1.2, most of them on registers that held their value, and the
# clock tree 11.7 mW.
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 28
