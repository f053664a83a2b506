# trk_top outline, partitions, SRAMs, keep-outs, pins, power grid and link registers

set row_height 3.78
set site_width 0.48
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# outline
lassign [master_size trk_band] band_width band_height
set sram_area 0.0
foreach master $srams {
  lassign [master_size $master] width height
  set sram_area [expr {$sram_area + $width * $height}]
}
set margin_x [snap_up $core_margin $site_width]
set margin_y [snap_up $core_margin $row_height]
set core_width [snap_up [expr {2 * $band_width + $partition_channel}] $site_width]
set die_width [expr {$core_width + 2 * $margin_x}]
set partition_height [expr {2 * $band_height + $partition_channel}]

set strip_height [snap_up [expr {($cell_area / ($strip_density / 100.0) + $sram_area) / $core_width}] $row_height]
set lowest_die [expr {$die_width / $die_aspect_max}]
if {$strip_height + $partition_height + 2 * $margin_y < $lowest_die} {
  set strip_height [snap_up [expr {$lowest_die - $partition_height - 2 * $margin_y}] $row_height]
}
set core_height [snap_up [expr {$strip_height + $partition_height}] $row_height]
set die_height [expr {$core_height + 2 * $margin_y}]
set aspect [expr {$die_width / $die_height}]
if {$aspect < $die_aspect_min} {
  utl::error FLW 43 [format "die %.1f x %.1f um has an aspect of %.2f, under %.2f" $die_width $die_height $aspect $die_aspect_min]
}
utl::info FLW 44 [format "die %.2f x %.2f um, aspect %.3f, strip %.2f um" $die_width $die_height $aspect $strip_height]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
make_kit_tracks
lassign [core_box] core_left core_bottom core_right core_top

# The kit's TopMetal1 pitch of 2.28 um is below its width and spacing of 1.64 um each, so two
# neighbouring tracks can never both carry a wire. The top routes its feed-overs on TopMetal1,
# and the first detailed route with the kit's pitch ended its fifth round with 3,900 TopMetal1
# shorts and spacing markers. Tracks at 3.28 um give both routers the real room.
set top_metal [[ord::get_db_tech] findLayer TopMetal1]
odb::dbTrackGrid_destroy [[ord::get_db_block] findTrackGrid $top_metal]
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28

# Partitions face the column channel: the western pair in R0, the eastern pair mirrored.
set partitions [instances_of trk_band]
if {[lsort $partitions] ne {u_band1 u_band2 u_band3 u_band4}} {
  utl::error FLW 40 "expected partitions u_band1 to u_band4, found $partitions"
}
set west_x $core_left
set east_x [expr {$core_right - $band_width}]
set north_y [expr {$core_top - $band_height}]
set south_y [expr {$north_y - $partition_channel - $band_height}]
place_macro -macro_name u_band1 -orientation R0 -exact -location [list $west_x $south_y]
place_macro -macro_name u_band3 -orientation R0 -exact -location [list $west_x $north_y]
place_macro -macro_name u_band2 -orientation MY -exact -location [list $east_x $north_y]
place_macro -macro_name u_band4 -orientation MY -exact -location [list $east_x $south_y]

# Metal5 over the partitions, lifted from their LEF, is closed at the top.
foreach name $partitions {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer $lifted_obstruction_layer] \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# south pins, west to east: handover, band 1, band 3, band 2, band 4, measurements
set south_order [ports_in_order {
  ho_valid ho_ready ho_data
  smp1_valid smp1_data
  smp3_valid smp3_data
  smp2_valid smp2_data
  smp4_valid smp4_data
  meas_valid meas_ready meas_data
}]

# x range of a placed partition's signal pins
proc port_span {name} {
  set xs {}
  foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs [expr {$x / double($::dbu)}]
    }
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}

# SRAMs at the top of the strip under the partitions' outer halves, which carry no ports, with
# their pins facing south to the logic: the satellite state towards the estimator in the middle,
# the measurement queue over the measurement pins
set state_master RM_IHPSG13_1P_256x64_c2_bm_bist
set queue_master RM_IHPSG13_1P_256x48_c2_bm_bist
foreach master [list $state_master $queue_master] {
  if {[llength [instances_of $master]] != 1} {
    utl::error FLW 41 "expected one $master, found [llength [instances_of $master]]"
  }
}
lassign [master_size $state_master] state_width sram_height
lassign [master_size $queue_master] queue_width
set sram_y [expr {$south_y - [snap_down [expr {$sram_height + $row_height}] $row_height]}]
set sram_gap 60

lassign [port_span u_band1] band1_west band1_east
set state_x [expr {$core_left + [snap_down [expr {$band1_west - $sram_gap - $state_width - $core_left}] $site_width]}]
set state_x [expr {max($state_x, $core_left)}]
place_macro -macro_name [instances_of $state_master] -orientation R0 -exact -location [list $state_x $sram_y]

# The measurement pins close the south row.
lassign [port_span u_band4] band4_west band4_east
set measurement_pins [llength [ports_in_order {meas_valid meas_ready meas_data}]]
set pin_step [expr {($die_width - 80) / double([llength $south_order])}]
set queue_center [expr {$die_width - 40 - $measurement_pins * $pin_step / 2}]
set queue_x [expr {$queue_center - $queue_width / 2}]
set queue_x [expr {max($queue_x, $band4_east + $sram_gap)}]
set queue_x [expr {min($queue_x, $core_right - $queue_width)}]
set queue_x [expr {$core_left + [snap_down [expr {$queue_x - $core_left}] $site_width]}]
place_macro -macro_name [instances_of $queue_master] -orientation R0 -exact -location [list $queue_x $sram_y]

# keep-outs: rows stay in the channels for repeaters, and the SRAMs get a wider ring
cut_rows -halo_width_x $partition_halo -halo_width_y $partition_halo

# Where the state SRAM's halo meets u_band1's, cut_rows left two row segments over the partition's
# edge, and their Metal1 rails shorted to its obstruction. Any row that reaches into a partition's
# halo goes.
set cut 0
foreach row [[ord::get_db_block] getRows] {
  lassign [box_in_microns [$row getBBox]] row_left row_bottom row_right row_top
  foreach name $partitions {
    lassign [box_in_microns [[[ord::get_db_block] findInst $name] getBBox]] left bottom right top
    if {$row_right > $left - $partition_halo && $row_left < $right + $partition_halo &&
        $row_top > $bottom - $partition_halo && $row_bottom < $top + $partition_halo} {
      odb::dbRow_destroy $row
      incr cut
      break
    }
  }
}
utl::info FLW 45 "$cut rows over a partition's halo removed"
foreach inst [concat $partitions [instances_of $state_master] [instances_of $queue_master]] {
  set halo [expr {$inst in $partitions ? $partition_halo : $macro_halo}]
  lassign [box_in_microns [[[ord::get_db_block] findInst $inst] getBBox]] left bottom right top
  create_blockage -region [list [expr {max($core_left, $left - $halo)}] [expr {max($core_bottom, $bottom - $halo)}] \
    [expr {min($core_right, $right + $halo)}] [expr {min($core_top, $top + $halo)}]]
}

# The column channel beside the partitions: wires only (column_cells 0), where its crossing with
# the row channel keeps its rows, or repeaters up to a density of 20%.
set column_left [expr {$west_x + $band_width}]
if {!$column_cells} {
  create_blockage -region [list $column_left $south_y $east_x [expr {$south_y + $band_height}]]
  create_blockage -region [list $column_left $north_y $east_x $core_top]
} else {
  create_blockage -region [list $column_left $south_y $east_x $core_top] -max_density 20
}

# pins
lassign [die_box] die_left die_bottom die_right die_top
place_pin_row $south_order south $south_pin_layer 40 [expr {$die_right - 40}]

# West pins run south to north (register port, clocks, resets, scan), all beside the strip.
set west_order [ports_in_order {
  reg_req reg_we reg_ack reg_addr reg_wdata reg_rdata
  reg_clk clk
  reg_rst_n rst_n
  scan_en test_mode scan_in scan_out
}]
if {[llength $south_order] + [llength $west_order] != [llength [get_ports *]]} {
  utl::error FLW 42 "pin order lists [expr {[llength $south_order] + [llength $west_order]}] of [llength [get_ports *]] ports"
}
place_pin_row $west_order west $west_pin_layer [expr {$core_bottom + 10}] [expr {$south_y - 10}]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TopMetal2 straps span the die. TopMetal1 straps feed the top's own rows and stop at the
# partitions, whose TopMetal1 straps join TopMetal2 directly. A pair lands in the column channel.
set strap_pitch 100.0
set strap_width 4.0
set strap_spacing 6.0
set channel_center [expr {$core_left + $band_width + $partition_channel / 2.0}]
set strap_offset [expr {fmod($channel_center - $core_left - $strap_width - $strap_spacing / 2.0, $strap_pitch)}]
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset $strap_offset
add_pdn_stripe -grid core -layer TopMetal2 -width 5.0 -pitch $strap_pitch -offset 50.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

define_pdn_grid -name partition -macro -cells trk_band -grid_over_boundary -voltage_domains CORE
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# SRAM supplies on Metal4, crossed by Metal5 straps
define_pdn_grid -name sram -macro -cells $srams -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# The partitions' abstract leaves TopMetal1 open for the top's wires, so pdngen is kept off it by
# obstructions that are removed again once the grid stands.
set strap_layer [[ord::get_db_tech] findLayer TopMetal1]
set strap_fences {}
foreach name $partitions {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  lappend strap_fences [odb::dbObstruction_create [ord::get_db_block] $strap_layer \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
pdngen
foreach fence $strap_fences {
  odb::dbObstruction_destroy $fence
}

# Link registers: the flop on each dump, aiding and sample wire of a partition goes into the rows
# just south of its halo, as near under its pin as the rows allow. They stay FIRM through global
# placement, so that the run across the die is a path between two registers of the top.
proc link_flops {partition} {
  set flops {}
  foreach iterm [[[ord::get_db_block] findInst $partition] getITerms] {
    set port [[$iterm getMTerm] getName]
    if {![string match {dump_*} $port] && ![string match {aid_*} $port] && ![string match {smp_*} $port]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {[$inst getName] eq $partition || [$inst findITerm SCD] eq "NULL"} {
        continue
      }
      set pin [[$other getMTerm] getName]
      if {([$iterm isOutputSignal] && $pin eq "D") || ([$iterm isInputSignal] && $pin eq "Q")} {
        lappend flops [list [expr {$pin_x / double($::dbu)}] $inst]
      }
    }
  }
  return [lsort -real -index 0 $flops]
}

# A flop that serves several partitions (synthesis merges the constant dump_ready ones) is left to
# the placer.
set owners [dict create]
foreach partition $partitions {
  foreach entry [link_flops $partition] {
    dict lappend owners [[lindex $entry 1] getName] $partition
  }
}

set link_count 0
foreach partition $partitions {
  lassign [box_in_microns [[[ord::get_db_block] findInst $partition] getBBox]] left bottom right top
  set ceiling [expr {$bottom - $partition_halo}]
  set floor [expr {$ceiling - $link_rows * $row_height - 0.01}]

  # row segments in reach, nearest the partition first
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    lassign [box_in_microns [$row getBBox]] row_left row_bottom row_right row_top
    if {$row_bottom >= $floor && $row_top <= $ceiling + 0.01 && $row_right > $left && $row_left < $right} {
      lappend rows [list $row_top $row_left $row_right $row_bottom [$row getOrient]]
    }
  }
  set rows [lsort -real -decreasing -index 0 $rows]
  if {![llength $rows]} {
    utl::error FLW 46 "no rows for the link registers of $partition"
  }
  set free {}
  foreach row $rows {
    lappend free [lindex $row 1]
  }

  foreach entry [link_flops $partition] {
    lassign $entry pin_x inst
    if {[llength [dict get $owners [$inst getName]]] > 1} {
      continue
    }
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set best ""
    set best_cost 1e9
    set index 0
    foreach row $rows {
      lassign $row row_top row_left row_right row_bottom orient
      set x [expr {$row_left + [snap_up [expr {max($pin_x - $width / 2, [lindex $free $index]) - $row_left}] $site_width]}]
      if {$x + $width <= $row_right} {
        set cost [expr {abs($x + $width / 2 - $pin_x) + 2.0 * $index}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best [list $index $x $row_bottom $orient]
        }
      }
      incr index
    }
    if {$best eq ""} {
      utl::error FLW 47 "no room for link register [$inst getName] of $partition"
    }
    lassign $best index x y orient
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    lset free $index [expr {$x + $width}]
    incr link_count
  }
}
utl::info FLW 48 "$link_count link registers placed beside the partitions' pins"
