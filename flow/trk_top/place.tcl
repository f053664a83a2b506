# trk_top stage 4: port buffers, electrical repair and legal placement, with buffer chains undone

source $::env(FLOW_DIR)/common/init.tcl
source $::env(FLOW_DIR)/trk_top/legalize.tcl
source $::env(FLOW_DIR)/trk_top/repair.tcl
set ::flow_sdc 1
open_stage 3_gplace

# A wire from a far partition's link register to the strip runs about 800 um over a near partition,
# where a repeater has no row. Repair buffers such a wire for slew and load only, not for its length.
estimate_parasitics -placement
buffer_ports
upsize_crossing_drivers
repair_strip $repair_slew $repair_load -max_wire_length 2000

# The detailed placer takes a partial blockage for a hard one, so the channel's limit goes once
# global placement has spread the cells.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}
legalize_top

# Buffers stacked in series within a few microns, each driving nothing but the next. Repeaters
# along a long wire stand further apart and are kept.
proc buffer_chains {{reach 25.0}} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      continue
    }
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } elseif {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$loads != 1 || $driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    lassign [$driver getLocation] driver_x driver_y
    if {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu) <= $reach} {
      lappend names [$inst getName] [$driver getName]
    }
  }
  return [lsort -unique $names]
}

# repair_timing strings rebuffer cells in series on side paths, which later turn critical. The
# stacked chains are taken out and a shorter second pass buffers afresh.
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -max_passes 20
set chained [buffer_chains]
utl::info FLW 50 "[llength $chained] buffers in series chains removed"
if {[llength $chained]} {
  remove_buffers {*}$chained
}
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -max_passes 10
legalize_top

# Legalizing the dense estimator moves its new buffers by tens of microns, so a sizing pass
# mends what that cost.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -max_passes 10 -skip_buffering
legalize_top
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage_timing 4_place
report_stage_area 4_place
save_stage 4_place
