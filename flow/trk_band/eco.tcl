# ECO stage of trk_band: the pulse-blanking edits on the frozen routed database

source $::env(FLOW_DIR)/common/init.tcl
set ::flow_sdc 1
set ::clock_tree_built 1
read_libraries {slow fast}
read_db $::env(FROZEN_DB)
read_sdc $::sdc_func
set_parasitic_estimates
set_route_layers
set_dont_use $::dont_use_cells
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# frozen cells and their placement
set frozen_status [dict create]
set frozen_master [dict create]
foreach inst [$block getInsts] {
  dict set frozen_status [$inst getName] [$inst getPlacementStatus]
  dict set frozen_master [$inst getName] [[$inst getMaster] getName]
}

# Frozen cells are locked while new and resized cells are legalized, then get their status back.
proc lock_frozen {} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::frozen_status $name] && [$inst getPlacementStatus] eq "PLACED"
        && [dict get $::frozen_master $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
    }
  }
}

proc unlock_frozen {} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::frozen_status $name] && [$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus [dict get $::frozen_status $name]
    }
  }
}

remove_fillers
global_route -start_incremental

# netlist edits
set new_insts {}
set touched_nets {}
set clock_pins {}
set scan_insts {}
set tie_count 0

# Instance and net names in the database carry escaped brackets, port names don't.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc edit_net {kind arguments inst} {
  set block [ord::get_db_block]
  switch -- $kind {
    new - fnet {
      set net [$block findNet [db_name [lindex $arguments 0]]]
    }
    pin {
      set source [$block findInst [db_name [lindex $arguments 0]]]
      if {$source eq "NULL"} {
        utl::error FLW 90 "ECO: no instance [lindex $arguments 0]"
      }
      set net [[$source findITerm [lindex $arguments 1]] getNet]
    }
    port {
      set net [[$block findBTerm [lindex $arguments 0]] getNet]
    }
    tie {
      lassign [expr {[lindex $arguments 0] ? $::tie_high : $::tie_low}] master pin
      set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] eco_tie_[incr ::tie_count]]
      set net [odb::dbNet_create $block eco_tie_net_$::tie_count]
      [$tie findITerm $pin] connect $net
      lappend ::new_insts $tie
      lappend ::tie_of($inst) $tie
    }
  }
  if {$net eq "NULL"} {
    utl::error FLW 91 "ECO: no net for $kind $arguments"
  }
  return $net
}

set handle [open $::env(ECO_EDITS)]
foreach line [split [read $handle] "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  set command [lindex $line 0]
  switch -- $command {
    inst {
      set master [$db findMaster [lindex $line 2]]
      if {$master eq "NULL"} {
        utl::error FLW 92 "ECO: no master [lindex $line 2]"
      }
      lappend new_insts [odb::dbInst_create $block $master [db_name [lindex $line 1]]]
    }
    net {
      set name [db_name [lindex $line 1]]
      if {[$block findNet $name] ne "NULL"} {
        utl::error FLW 93 "ECO: net $name exists already"
      }
      odb::dbNet_create $block $name
    }
    conn - reconnect {
      set inst [$block findInst [db_name [lindex $line 1]]]
      if {$inst eq "NULL"} {
        utl::error FLW 102 "ECO: no instance [lindex $line 1]"
      }
      set iterm [$inst findITerm [lindex $line 2]]
      set net [edit_net [lindex $line 3] [lrange $line 4 end] $inst]
      if {[$iterm getNet] ne "NULL"} {
        lappend touched_nets [$iterm getNet]
        $iterm disconnect
      }
      $iterm connect $net
      lappend touched_nets $net
    }
    reconnect_driver {
      set inst NULL
      set named [$block findNet [db_name [lindex $line 1]]]
      if {$named ne "NULL"} {
        foreach iterm [$named getITerms] {
          if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm D] ne "NULL"} {
            set inst [$iterm getInst]
          }
        }
      }
      if {$inst eq "NULL"} {
        utl::error FLW 104 "ECO: no register drives [lindex $line 1]"
      }
      set iterm [$inst findITerm [lindex $line 2]]
      set net [edit_net [lindex $line 3] [lrange $line 4 end] $inst]
      lappend touched_nets [$iterm getNet]
      $iterm disconnect
      $iterm connect $net
      lappend touched_nets $net
    }
    clock {
      lappend clock_pins [list [$block findInst [db_name [lindex $line 1]]] [db_name [lindex $line 2]] [lindex $line 3]]
    }
    scan {
      lappend scan_insts [$block findInst [db_name [lindex $line 1]]]
    }
    default {
      utl::error FLW 94 "ECO: unknown edit $line"
    }
  }
}
close $handle
utl::info FLW 95 "ECO: [llength $new_insts] cells added"

# dead logic
# A frozen gate whose outputs now reach nothing but antenna diodes goes, and so do those diodes.
proc reaches_load {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getMaster] ne [[ord::get_db] findMaster $::diode_cell]} {
      return 1
    }
  }
  return 0
}

set removed 0
set sweeping 1
while {$sweeping} {
  set dead_cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    if {[string match *df* [$master getName]] || [string match *lgcp* [$master getName]]} {
      continue
    }
    set outputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend outputs $iterm
      }
    }
    if {![llength $outputs]} {
      continue
    }
    set dead 1
    foreach iterm $outputs {
      set net [$iterm getNet]
      if {$net ne "NULL" && [reaches_load $net]} {
        set dead 0
      }
    }
    if {$dead} {
      lappend dead_cells $inst
    }
  }
  set doomed {}
  foreach inst $dead_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      lappend touched_nets $net
      if {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {[$load getInst] ne $inst} {
            lappend doomed [$load getInst]
          }
        }
      }
    }
    lappend doomed $inst
  }
  # Handles carry memory addresses, so lists of them are ordered by name, or every session would
  # take them in another order and lay the ECO out differently.
  foreach name [lsort -unique [lmap inst $doomed {$inst getName}]] {
    odb::dbInst_destroy [$block findInst $name]
  }
  incr removed [llength $dead_cells]
  set sweeping [llength $dead_cells]
}
utl::info FLW 96 "ECO: $removed dead cells removed"

# first places
# Each new cell starts at the mean of the placed cells it connects to, over small signal nets only,
# and new cells placed in one pass count in the next.
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set unplaced $new_insts
set placed_new {}
for {set pass 0} {$pass < 20 && [llength $unplaced]} {incr pass} {
  set still {}
  set found {}
  foreach inst $unplaced {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || ([lsearch -exact $unplaced $neighbour] >= 0)} {
          continue
        }
        lassign [inst_center $neighbour] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs]} {
      lappend found [list $inst [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
    } else {
      lappend still $inst
    }
  }
  foreach entry $found {
    lassign $entry inst x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  set unplaced $still
}
if {[llength $unplaced]} {
  utl::error FLW 97 "ECO: [llength $unplaced] new cells have no placed neighbour"
}

# The first places follow whichever neighbour was placed first, which scatters a deep cone. Each new
# cell then moves to the weighted mean of all its neighbours, new ones included, until the places
# settle, as in a quadratic placement between the frozen cells.
set neighbours [dict create]
foreach inst $new_insts {
  set list {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pins [$net getITerms]
    if {[llength $pins] > 40 || [llength $pins] < 2} {
      continue
    }
    set weight [expr {1.0 / ([llength $pins] - 1)}]
    foreach other $pins {
      if {[$other getInst] ne $inst} {
        lappend list [$other getInst] $weight
      }
    }
  }
  dict set neighbours $inst $list
}
set place [dict create]
foreach inst $new_insts {
  dict set place $inst [inst_center $inst]
}
for {set iteration 0} {$iteration < 200} {incr iteration} {
  foreach inst $new_insts {
    set total 0.0
    set sum_x 0.0
    set sum_y 0.0
    foreach {other weight} [dict get $neighbours $inst] {
      if {[dict exists $place $other]} {
        lassign [dict get $place $other] x y
      } else {
        lassign [inst_center $other] x y
      }
      set total [expr {$total + $weight}]
      set sum_x [expr {$sum_x + $weight * $x}]
      set sum_y [expr {$sum_y + $weight * $y}]
    }
    if {$total > 0} {
      dict set place $inst [list [expr {$sum_x / $total}] [expr {$sum_y / $total}]]
    }
  }
}
foreach inst $new_insts {
  lassign [dict get $place $inst] x y
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
}

# clock pins
# A new flop joins the nearest leaf of its clock's tree that has fewer than eight sinks.
proc tree_leaves {root} {
  set queue [list $root]
  set leaves {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set name [[[$iterm getInst] getMaster] getName]
      if {[string match sg13g2_buf* $name] || [string match sg13g2_inv* $name]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } elseif {[$iterm isClocked] || [[$iterm getMTerm] getName] eq "CLK"} {
        incr sinks
      }
    }
    if {$sinks} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc leaf_sinks {net} {
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr sinks
    }
  }
  return $sinks
}

proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc leaf_parent {net} {
  set driver [leaf_driver $net]
  if {$driver eq "NULL"} {
    return NULL
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc leaf_driver_center {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [inst_center [$iterm getInst]]
    }
  }
}

# A flop farther than clock_reach from any such leaf gets a leaf of its own: a copy of the nearest leaf
# driver, fed from that driver's own input net while that net has fewer than eight sinks.
set clock_reach [expr {100 * $dbu}]
set worst_clock_reach 0
set clock_buffers 0
foreach entry $clock_pins {
  lassign $entry inst root_name root_pin
  set root [[[$block findInst $root_name] findITerm $root_pin] getNet]
  lassign [inst_center $inst] x y
  set best ""
  set best_distance 0
  set nearest ""
  set nearest_distance 0
  foreach leaf [tree_leaves $root] {
    lassign [leaf_driver_center $leaf] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    set parent [leaf_parent $leaf]
    if {$parent ne "NULL" && [leaf_sinks $parent] < 8 && ($nearest eq "" || $distance < $nearest_distance)} {
      set nearest $leaf
      set nearest_distance $distance
    }
    if {[leaf_sinks $leaf] >= 8} {
      continue
    }
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {($best eq "" || $best_distance > $clock_reach) && $nearest ne ""} {
    set driver [leaf_driver $nearest]
    set buffer [odb::dbInst_create $block [$driver getMaster] eco_clock_buffer_[incr clock_buffers]]
    set best [odb::dbNet_create $block eco_clock_net_$clock_buffers]
    $best setSigType CLOCK
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        [$buffer findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        lappend touched_nets [$iterm getNet]
      } elseif {[$iterm isOutputSignal]} {
        [$buffer findITerm [[$iterm getMTerm] getName]] connect $best
      }
    }
    $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth]}] $y
    $buffer setPlacementStatus PLACED
    lappend new_insts $buffer
    set best_distance 0
  }
  if {$best eq ""} {
    utl::error FLW 98 "ECO: no clock leaf with room for [$inst getName]"
  }
  [$inst findITerm CLK] connect $best
  lappend touched_nets $best
  set worst_clock_reach [expr {max($worst_clock_reach, $best_distance)}]
}
utl::info FLW 99 [format "ECO: %d clock buffers added, new flops on clock leaves up to %.0f um from the leaf driver" \
  $clock_buffers [expr {$worst_clock_reach / double($dbu)}]]

# scan
# New flops of one clock form a segment, ordered by place, that goes in ahead of the nearest frozen
# scan flop of the same clock; each takes scan_en from that flop's net.
proc scan_flop {inst} {
  return [expr {[$inst findITerm SCD] ne "NULL"}]
}

set segments [dict create]
foreach inst $scan_insts {
  dict lappend segments [[[$inst findITerm CLK] getNet] getName] $inst
}
set segment_roots [dict create]
foreach entry $clock_pins {
  lassign $entry inst root_name root_pin
  dict set segment_roots [$inst getName] "$root_name/$root_pin"
}
set by_root [dict create]
foreach inst $scan_insts {
  dict lappend by_root [dict get $segment_roots [$inst getName]] $inst
}
dict for {root members} $by_root {
  set ordered [lsort -command {apply {{a b} {
    lassign [inst_center $a] ax ay
    lassign [inst_center $b] bx by
    expr {$ay != $by ? ($ay < $by ? -1 : 1) : ($ax < $bx ? -1 : ($ax > $bx ? 1 : 0))}
  }}} $members]
  lassign [inst_center [lindex $ordered 0]] x y
  set target ""
  set target_distance 0
  foreach inst [$block getInsts] {
    if {![scan_flop $inst] || [lsearch -exact $scan_insts $inst] >= 0} {
      continue
    }
    if {[[$inst findITerm CLK] getNet] eq "NULL"} {
      continue
    }
    lassign [inst_center $inst] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$target eq "" || $distance < $target_distance} {
      set target $inst
      set target_distance $distance
    }
  }
  set scan_data [$target findITerm SCD]
  set upstream [$scan_data getNet]
  set enable [[$target findITerm SCE] getNet]
  $scan_data disconnect
  lappend touched_nets $upstream $enable
  foreach inst $ordered {
    [$inst findITerm SCD] connect $upstream
    [$inst findITerm SCE] connect $enable
    set upstream [[$inst findITerm Q] getNet]
  }
  $scan_data connect $upstream
  lappend touched_nets $upstream
  utl::info FLW 100 "ECO: [llength $ordered] new flops of $root go into the chain ahead of [$target getName]"
}

# legalization of the new cells only
lock_frozen
legalize
unlock_frozen
global_connect

# Wires of every net whose pins changed are taken out, so that the router lays them anew.
set destroyed 0
# in the order the edits touched them, each once
set touched_once [dict create]
foreach net $touched_nets {
  dict set touched_once $net 1
}
foreach net [dict keys $touched_once] {
  if {[catch {$net getName}]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
}
utl::info FLW 101 "ECO: wires of $destroyed nets taken out"
global_route -end_incremental -congestion_report_file $build/reports/eco_congestion.rpt

# Placement estimates, since the frozen nets come without global routes.
estimate_parasitics -placement
report_stage_timing eco_place
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/eco_place_electrical.txt

# repair of the new paths
# The frozen paths met timing, so what repair finds here lies mostly on the added logic.
set before_repair [dict create]
foreach inst [$block getInsts] {
  dict set before_repair [$inst getName] 1
}
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 40
repair_timing -setup -setup_margin 0.3 -repair_tns 100 -max_passes 20
repair_timing -hold -hold_margin 0.1
lock_frozen
legalize
unlock_frozen
set repaired 0
foreach inst [$block getInsts] {
  if {[dict exists $before_repair [$inst getName]]} {
    continue
  }
  incr repaired
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ne "POWER" && [$net getSigType] ne "GROUND" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
utl::info FLW 103 "ECO: repair added $repaired cells"
global_route -end_incremental -congestion_report_file $build/reports/eco_congestion_repair.rpt
global_connect
estimate_parasitics -placement
report_stage_timing eco_repair
save_stage eco_grt

# detailed route, antenna rounds and fill, as in the route stage
set route_options [list -output_drc $build/reports/eco_route_drc.rpt -verbose 1]
detailed_route {*}$route_options
# Each round widens the ratio margin, since the diodes that global routing judges enough can fall
# short once the wires are laid.
set round 0
set violations [check_antennas]
while {$violations > 0 && $round < 2} {
  incr round
  repair_antennas $diode_cell -iterations 1 -ratio_margin [expr {10 + 10 * $round}]
  detailed_route {*}$route_options
  set violations [check_antennas]
  utl::info FLW 105 "ECO: antenna round $round leaves $violations nets"
}

# A diode does not lift the Metal2 limit at an SRAM input, where the router may lay 200 um of Metal2
# up to the pin. A buffer 35 um below the pin, in the first rows past the halo, leaves the SRAM a
# short wire and puts the long one on a cell input that the diode rounds protect.
if {$violations > 0} {
  check_antennas -report_file $build/reports/eco_antennas_left.txt
  set handle [open $build/reports/eco_antennas_left.txt]
  set text [read $handle]
  close $handle
  global_route -start_incremental
  set buffers 0
  foreach {line inst_name pin_name} [regexp -all -inline -line {^\s*Pin:\s+(\S+)/(\S+) \(RM_} $text] {
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] eco_antenna_buffer_[incr buffers]]
    set near_pin [odb::dbNet_create $block eco_antenna_net_$buffers]
    $iterm disconnect
    $iterm connect $near_pin
    [$buffer findITerm X] connect $near_pin
    [$buffer findITerm A] connect $net
    $buffer setLocation $x [expr {$y - 35 * $dbu}]
    $buffer setPlacementStatus PLACED
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_connect
  lock_frozen
  legalize
  unlock_frozen
  global_route -end_incremental
  detailed_route {*}$route_options
  set violations [check_antennas]
  utl::info FLW 106 "ECO: $buffers buffers at SRAM inputs leave $violations antenna nets"
  if {$violations > 0} {
    repair_antennas $diode_cell -iterations 1 -ratio_margin 30
    detailed_route {*}$route_options
    set violations [check_antennas]
  }
}
filler_placement $fill_cells
global_connect
check_antennas -report_file $build/reports/eco_antennas.txt
check_placement -verbose

report_stage_area 6_2_route
save_stage 6_2_route
