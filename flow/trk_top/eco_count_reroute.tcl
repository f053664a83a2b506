# trk_top blanked-count ECO, third stage: nets left shorted to a supply are routed again

source $::env(FLOW_DIR)/common/init.tcl
source $::env(FLOW_DIR)/common/floorplan_utils.tcl
set ::flow_sdc 1
set ::clock_tree_built 1
open_stage 6_2_repair
set block [ord::get_db_block]

# shorts of one signal net to VDD or VSS in a detailed-route report
proc supply_shorts {report} {
  set shorts {}
  set handle [open $report]
  set nets {}
  foreach line [split [read $handle] "\n"] {
    if {[regexp {srcs: (.*)} $line -> sources]} {
      set nets [regexp -all -inline {net:(\S+)} $sources]
      set nets [lmap {match name} $nets {set name}]
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
      set signal [lsearch -all -inline -not -regexp $nets {^(VDD|VSS)$}]
      if {[llength $signal] == 1 && [llength $nets] == 2} {
        lappend shorts [list [lindex $signal 0] $layer $x0 $y0 $x1 $y1]
      }
    }
  }
  close $handle
  return $shorts
}

set shorts [supply_shorts $build/reports/eco_repair_drc.rpt]
utl::info FLW 163 "[llength $shorts] signal shorts to a supply after the repair's detailed route"
if {[llength $shorts]} {
  # nets replaced
  # Incremental global routing takes a net again only when its pins have moved, so each shorted
  # net is replaced by a new one of the same name on the same pins. Its old wire goes first, so
  # that the router's usage leaves it out. This runs in a session of its own: in the repair's
  # session, the detailed route after the replacement ended in a segmentation fault.
  remove_fillers
  set names [lsort -unique [lmap short $shorts {lindex $short 0}]]
  foreach name $names {
    odb::dbWire_destroy [[$block findNet $name] getWire]
  }
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    set iterms [$net getITerms]
    foreach iterm $iterms {
      $iterm disconnect
    }
    odb::dbNet_destroy $net
    set net [odb::dbNet_create $block $name]
    foreach iterm $iterms {
      $iterm connect $net
    }
  }
  global_route -end_incremental -congestion_report_file $build/reports/eco_reroute_congestion.rpt -verbose
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $build/reports/eco_reroute_drc.rpt -verbose 1
  set remaining [supply_shorts $build/reports/eco_reroute_drc.rpt]
  if {[llength $remaining]} {
    utl::error FLW 164 "signal shorts to a supply remain: $remaining"
  }
}

check_antennas -report_file $build/reports/eco_repair_antennas.txt
check_placement -verbose

report_stage_area 6_2_reroute
save_stage 6_2_reroute
