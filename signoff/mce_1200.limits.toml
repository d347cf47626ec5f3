# Ormskirk-MCE 1.2 GHz speed grade: the specification's targets with the core clock at 833 ps

kind = "block"
kit = "asap7"
cells = 100000                      # ceiling: twice the planned 50,000 cells

[limits]
ir_drop_pct = 2.5                   # static drop on each rail

[power]
macro_mw = { fakeram_256x64 = 3.0 } # each active SRAM macro: 2.5 mW at 1.0 GHz, scaled to 1.2 GHz

[routing]
top_layer = "M7"                    # signals on M1 to M7
top_supply_layer = "M9"             # power on M8 and M9

# Clocks: core 1.2 GHz (833 ps), register port 100 MHz, both at 100 MHz in scan shift

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Port budgets in functional mode: the same external delays as at 1.0 GHz

[[timing.port]]
name = "tile_*"                     # tile DMA beside the block
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "vis_*"                      # distribution network across the die
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "reg_*"                      # register port on reg_clk
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Drivers and loads at every port

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Throughput: core cycles between residual visibilities, ceil(64/LANES) at LANES = 4

[[goal]]
figure = "bench_vis_cycles"
max = 16.0

# Outline, the same as at 1.0 GHz, fixed at RTL freeze: die 300.888 x 153.360 um (core 296.568 x 149.040 um at 51.74%)

[[goal]]
figure = "die_area_um2"
min = 46143.0
max = 46145.0
