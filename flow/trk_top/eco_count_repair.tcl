# trk_top blanked-count ECO, second stage: timing repair on the routed database, with the extracted wires

source $::env(FLOW_DIR)/common/init.tcl
source $::env(FLOW_DIR)/common/floorplan_utils.tcl
source $::env(FLOW_DIR)/trk_top/legalize.tcl
source $::env(FLOW_DIR)/trk_top/repair.tcl
set ::flow_sdc 1
set ::clock_tree_built 1
open_stage 6_2_detail
set_propagated_clock [all_clocks]
if {![grt::have_routes]} {
  utl::error FLW 161 "6_2_detail holds no global routes"
}
set_false_path -from [get_ports scan_en]
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_2_detail_$corner.spef
}
report_stage_timing eco_before_repair

# frozen cells
# Routing the whole top again moves the frozen paths by a few picoseconds, and the new logic's long
# wires show their delay only once laid. Repair may size any cell and put buffers onto any net, as
# the frozen top's route repair does, but it removes no frozen cell, and legalization moves only new
# cells and the frozen cells that repair resized.
set block [ord::get_db_block]
set frozen_status [dict create]
set frozen_master [dict create]
set handle [open $build/eco_frozen_cells.txt]
foreach line [split [read $handle] "\n"] {
  if {[llength $line] == 3} {
    lassign $line name status master
    set inst [$block findInst $name]
    if {$inst ne "NULL" && ![[$inst getMaster] isFiller] && $master ni $fill_cells} {
      dict set frozen_status $name $status
      dict set frozen_master $name $master
    }
  }
}
close $handle

# TopMetal1 tracks beside the partitions' straps
# The global router counts a track as free unless a strap covers it, but a TopMetal1 wire on the
# track next to a 4 um strap edge lies 1.62 um from it, under the layer's 1.64 um spacing. Two
# nets given such a gcell column (two tracks, one usable) left the detailed router with jogs across
# the strap. An obstruction on each such track, along the strap, takes it from both routers. The
# obstructions stay in the database: no wire can use those tracks there.
set layer [[ord::get_db_tech] findLayer TopMetal1]
lassign [[$block findTrackGrid $layer] getGridPatternX 0] offset track_count pitch
set half_width [expr {[$layer getWidth] / 2}]
set spacing [$layer getSpacing]
set blocked_tracks 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set bbox [$inst getBBox]
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $layer} {
          continue
        }
        switch [$inst getOrient] {
          R0 {
            set left [expr {[$bbox xMin] + [$box xMin]}]
            set right [expr {[$bbox xMin] + [$box xMax]}]
          }
          MY {
            set left [expr {[$bbox xMax] - [$box xMax]}]
            set right [expr {[$bbox xMax] - [$box xMin]}]
          }
          default {
            utl::error FLW 165 "[$inst getName]: orientation [$inst getOrient] not handled"
          }
        }
        set bottom [expr {[$bbox yMin] + [$box yMin]}]
        set top [expr {[$bbox yMin] + [$box yMax]}]
        set first [expr {($left - 2 * $half_width - $spacing - $offset) / $pitch}]
        for {set track $first} {$track <= $first + 6} {incr track} {
          set center [expr {$offset + $track * $pitch}]
          set wire_left [expr {$center - $half_width}]
          set wire_right [expr {$center + $half_width}]
          if {($wire_right <= $left && $left - $wire_right < $spacing)
              || ($wire_left >= $right && $wire_left - $right < $spacing)} {
            odb::dbObstruction_create $block $layer $wire_left $bottom $wire_right $top
            incr blocked_tracks
          }
        }
      }
    }
  }
}
utl::info FLW 166 "$blocked_tracks TopMetal1 tracks beside partition straps obstructed"

# As in the frozen top's route repair, slew in the strip is held to 1.5 ns, and the load to the
# library's limits. Holding it to sign-off's 300 fF with 15% in hand put 95 buffers of the smallest
# size on long wires, whose delay the estimate missed: the final extraction gave -4.2 ns on an aid
# link. Setup repair keeps a margin of 0.2 ns, since a net that it changes has only the wire load
# model until the final extraction: with 0.1 ns, one frozen counter path ended 0.012 ns short
# after it.
remove_fillers
global_route -start_incremental
repair_strip 1.5 "" -max_wire_length 2000 -slew_margin 10 -cap_margin 30
repair_timing -hold -hold_margin 0.05
repair_timing -setup -setup_margin 0.2 -repair_tns 100 -max_passes 10 -skip_buffer_removal -skip_pin_swap \
  -skip_gate_cloning
repair_timing -hold -hold_margin 0.05
set resized 0
dict for {name status} $frozen_status {
  set inst [$block findInst $name]
  if {[[$inst getMaster] getName] ne [dict get $frozen_master $name]} {
    incr resized
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
utl::info FLW 162 "ECO repair: $resized frozen cells resized"
legalize_top
dict for {name status} $frozen_status {
  [$block findInst $name] setPlacementStatus $status
}
global_route -end_incremental -congestion_report_file $build/reports/eco_repair_congestion.rpt -allow_congestion
report_stage_timing eco_repaired_estimate

set route_options [list -output_drc $build/reports/eco_repair_drc.rpt -verbose 1]
filler_placement $fill_cells
global_connect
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

report_stage_area 6_2_repair
save_stage 6_2_repair
