# trk_top blanked-count ECO, fifth stage: a buffer beside each driver over its load limit

source $::env(FLOW_DIR)/common/init.tcl
source $::env(FLOW_DIR)/common/floorplan_utils.tcl
source $::env(FLOW_DIR)/trk_top/legalize.tcl
set ::flow_sdc 1
set ::clock_tree_built 1
open_stage 6_2_reroute

# Each driver that the fourth stage found over its limit keeps only a buffer beside it, which takes
# all of its loads.
set handle [open $build/eco_load_drivers.txt]
set drivers [string trim [read $handle]]
close $handle
if {[llength $drivers]} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  remove_fillers
  global_route -start_incremental
  set index 0
  foreach pin $drivers {
    set net [get_nets -of_objects [get_pins $pin]]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]]
    lassign [$inst getLocation] x y
    incr index
    insert_buffer -buffer_cell sg13g2_buf_8 -net $net -load_pins $loads \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name load_buffer_$index -net_name load_net_$index
  }
  legalize_top
  global_route -end_incremental -congestion_report_file $build/reports/eco_buffer_congestion.rpt
  filler_placement $fill_cells
  global_connect
  set route_options [list -output_drc $build/reports/eco_buffer_drc.rpt -verbose 1]
  detailed_route {*}$route_options
  set round 0
  while {[check_antennas] && $round < 2} {
    incr round
    remove_fillers
    repair_antennas $diode_cell -iterations 5 -ratio_margin 10 -allow_congestion
    filler_placement $fill_cells
    global_connect
    detailed_route {*}$route_options
  }
}
utl::info FLW 168 "[llength $drivers] load buffers inserted"
check_antennas -report_file $build/reports/eco_repair_antennas.txt
check_placement -verbose

report_stage_area 6_2_route
save_stage 6_2_route
