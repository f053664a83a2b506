# Band partition trk_band, placed four times in trk_top
kind = "block"
kit = "ihp-sg13g2"

# twice the planned 16,000 cells
cells = 32000

# half of the 3% static drop, the top takes the other half
[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# main clock, 116.622 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.5747
uncertainty_ns = [0.05, 0.25]

# scan shift, 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# 16 channels replayed within one block of 4,096 samples
[[goal]]
figure = "bench_replay_cycles"
max = 12288

# outline at RTL freeze, 1,970.40 x 778.68 um, from 54% utilization
[[goal]]
figure = "die_area_um2"
max = 1535000
