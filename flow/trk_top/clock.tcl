# trk_top clock tree

# The kit's fanout limit of 8 holds on the clock too, so leaf clusters stay at 8 sinks and the
# trunk is rebuffered at least every 100 um.
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 100
set cts_fanout_limit 8

# SRAM clock pins, hung on the register tree after it is built
set sram_clock_pin A_CLK

# A clock pin left far out on a trunk net gets a buffer beside it when its estimated slew at the
# slow corner exceeds this (sign-off allows 150 ps at the typical corner; run 22's worst pin read
# 512 ps here and 265 ps once routed).
set clock_sink_slew 0.12
set clock_sink_buffer sg13g2_buf_4
