# Top trk_top

set srams {
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_256x48_c2_bm_bist
}
set black_boxes {trk_band}
set clock_period 8.574

# outline: the width follows the partitions, and the strip's height gives the top's own cells
# (measured after the clock tree and hold repair) the target density beside the two SRAMs. The
# strip grows where the die would otherwise come out wider than the aspect bound.
set core_margin 10
set partition_channel 40
set cell_area 546000
set strip_density 40
set die_aspect_min 1.9
set die_aspect_max 2.1

# macros
set macro_halo 30
set partition_halo 5

# The column channel beside the partitions carries the far partitions' buses and takes no cells
# (column_cells 0). Open to a fifth of its area (column_cells 1), it drew repeaters, clock buffers
# and dump-receiver cells, whose pins left the channel's tracks short where the buses enter the strip.
set column_cells 0

# Link registers sit in the rows right outside each partition's halo, under their own pins.
set link_rows 5

# layers
set south_pin_layer Metal4
set west_pin_layer Metal3
set signal_layers Metal1-TopMetal1
set global_route_layers Metal2-TopMetal1

# the partitions' Metal5 obstruction, held by the top's own obstructions over them
set lifted_obstruction_layer Metal5

# Global routing keeps more of Metal2 and Metal3 free, where the detailed router slows down most.
# TopMetal1 keeps all of its tracks: a gcell holds only two or three of them, and the router rounds
# the derated capacity down, so 0.15 took 45% of the layer (172,297 of 308,603 resources), most of
# it over the south partitions, where the far partitions' buses have no other vertical layer.
set global_route_adjustments {Metal2 0.65 Metal3 0.5 Metal4-Metal5 0.15 TopMetal1 0}

# electrical repair in the strip (repair.tcl), under the library's 2.507 ns and sign-off's 300 fF
set repair_slew 1.0
set repair_load 0.25

# timing
set sdc_func $::env(FLOW_DIR)/trk_top/func.sdc
set sdc_shift $::env(FLOW_DIR)/trk_top/shift.sdc
set place_density 0.60

# scan: chains 0 to 3 run through the partitions, chain 4 holds the register port
set scan_chain_clocks {clk clk clk clk reg_clk}
set sync_first_stage {*meta*}
