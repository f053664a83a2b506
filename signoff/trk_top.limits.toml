# Top trk_top with the joint estimator
kind = "block"
kit = "ihp-sg13g2"

# twice the planned 13,000 cells of the top's own
cells = 26000

# half of the 3% static drop, each partition takes the other half
[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# main clock, 116.622 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.5747
uncertainty_ns = [0.05, 0.25]

# register port clock, 25 MHz, asynchronous
[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# scan shift, 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# band samples from the interface block at the far die edge
[[timing.port]]
name = ["smp1_valid", "smp1_data", "smp2_valid", "smp2_data", "smp3_valid", "smp3_data", "smp4_valid", "smp4_data"]
modes = ["func"]
input_ns = [0.0, 4.7]

# acquisition handover
[[timing.port]]
name = ["ho_valid", "ho_data"]
modes = ["func"]
input_ns = [0.0, 3.4]

[[timing.port]]
name = ["ho_ready"]
modes = ["func"]
output_ns = [0.0, 3.4]

# measurements to the navigation processor's bridge
[[timing.port]]
name = ["meas_valid", "meas_data"]
modes = ["func"]
output_ns = [0.0, 3.9]

[[timing.port]]
name = ["meas_ready"]
modes = ["func"]
input_ns = [0.0, 3.9]

# register port, on reg_clk
[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr", "reg_wdata"]
modes = ["func"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = ["reg_ack", "reg_rdata"]
modes = ["func"]
output_ns = [0.0, 16.0]

# drivers and loads in every mode
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10.0

# aiding loop, last dump to new rates in all four partitions
[[goal]]
figure = "bench_aiding_cycles"
max = 56

# 16 channels replayed within one block of 4,096 samples
[[goal]]
figure = "bench_replay_cycles"
max = 12288

# outline at RTL freeze, 4,001.28 x 2,007.18 um, near 2:1
[[goal]]
figure = "die_area_um2"
max = 8035000
