# Amalthea-ULBF sign-off limits, from the block specification
kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 3                # static drop per rail

[timing]
max_delay_ns = 0.941           # bound on each clock-domain crossing and asynchronous input

# Clocks: functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941              # 1.0625 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0               # register ring, asynchronous to clk
uncertainty_ns = [0.008, 0.028]

# Clocks: scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # 100 MHz shift on every clock pin
uncertainty_ns = [0.008, 0.028]

# Ports: functional mode, by interface
[[timing.port]]
name = "antenna_*"
modes = ["func"]
input_ns = [0.0, 0.423]
output_ns = [0.0, 0.423]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "descriptor_*"
modes = ["func"]
input_ns = [0.0, 0.470]        # far neighbour
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "layer_*"
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]       # fronthaul packer
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Ports: functional mode, clocks, resets and test pins
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Ports: scan shift, every port
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[routing]
top_layer = "M7"               # M8 and M9 carry power only

[power.macro_mw]
fakeram_256x128 = 6.0
fakeregfile_64x64 = 2.0

# Throughput: each pass takes 192/LANES cycles, so a two-offset PRB takes 384/LANES
[[goal]]
figure = "prb_lane_cycles"
value = "bench_prb_cycles * bench_lanes"
max = 384

# Outline, fixed at RTL freeze: 1.25:1 at 54% starting utilization of the
# frozen netlist, die 209.574 x 167.670 um on the ASAP7 site grid (35,139.3 um2)
[[goal]]
figure = "die_area_um2"
min = 35139
max = 35140
