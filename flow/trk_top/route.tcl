# trk_top stage 6.2: detailed routing, antenna repair rounds and filler, then extraction

source $::env(FLOW_DIR)/common/init.tcl
set ::flow_sdc 1
set ::clock_tree_built 1
open_stage 6_grt
set_propagated_clock [all_clocks]
if {![grt::have_routes]} {
  utl::error FLW 71 "6_grt holds no global routes"
}

set route_options [list -output_drc $build/reports/6_2_route_drc.rpt -drc_report_iter_step 5 -verbose 1]
filler_placement $fill_cells
global_connect
detailed_route {*}$route_options

# A repair round takes the fill out so that the diodes find room, and puts it back before routing.
set round 0
while {[check_antennas] && $round < 2} {
  remove_fillers
  repair_antennas $diode_cell -iterations 5 -ratio_margin 10
  filler_placement $fill_cells
  global_connect
  detailed_route {*}$route_options
  incr round
}
check_antennas -report_file $build/reports/6_2_antennas.txt
check_placement -verbose

report_stage_area 6_2_detail
save_stage 6_2_detail

# Extraction drops the router's patches, so it follows the save. The *DATE line is fixed and the slow
# and fast corners take 12% more and less capacitance, as in the final stage.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/6_2_detail_typ.spef
set source [open $build/6_2_detail_typ.spef]
set text [regsub -line {^\*DATE .*$} [read $source] {*DATE "not recorded"}]
close $source
set target [open $build/6_2_detail_typ.spef w]
puts -nonewline $target $text
close $target
foreach {corner scale} {slow 1.12 fast 0.88} {
  set target [open $build/6_2_detail_$corner.spef w]
  puts -nonewline $target [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
  close $target
}
