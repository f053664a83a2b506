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
  # TopMetal1 tracks beside the partitions' straps
  # The global router counts a track as free unless a strap covers it, but a TopMetal1 wire on the
  # track next to a 4 um strap edge lies 1.62 um from it, under the layer's 1.64 um spacing. Two
  # nets given such a gcell column (two tracks, one usable) left the detailed router with jogs across
  # the strap. Each gcell holding such a track loses one track: the router rounds the capacity down.
  set layer [[ord::get_db_tech] findLayer TopMetal1]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [[$block findTrackGrid $layer] getGridPatternX 0] offset track_count pitch
  set half_width [expr {[$layer getWidth] / 2}]
  set spacing [$layer getSpacing]
  set strap_regions 0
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
          set bottom [expr {([$bbox yMin] + [$box yMin]) / double($dbu)}]
          set top [expr {([$bbox yMin] + [$box yMax]) / double($dbu)}]
          set first [expr {($left - 2 * $half_width - $spacing - $offset) / $pitch}]
          for {set track $first} {$track <= $first + 6} {incr track} {
            set center [expr {$offset + $track * $pitch}]
            set wire_left [expr {$center - $half_width}]
            set wire_right [expr {$center + $half_width}]
            if {($wire_right <= $left && $left - $wire_right < $spacing)
                || ($wire_left >= $right && $wire_left - $right < $spacing)} {
              set_global_routing_region_adjustment \
                [list [expr {$wire_left / double($dbu)}] $bottom [expr {$wire_right / double($dbu)}] $top] \
                -layer TopMetal1 -adjustment 0.1
              incr strap_regions
            }
          }
        }
      }
    }
  }
  utl::info FLW 166 "$strap_regions TopMetal1 tracks beside partition straps taken from global routing"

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

report_stage_area 6_2_route
save_stage 6_2_route
