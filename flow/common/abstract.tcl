# Abstract of a placed or routed block: LEF once, Liberty for the one corner loaded in this session

source $::env(FLOW_DIR)/common/init.tcl
set corner $::env(VIEW_CORNER)
set views [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : $::env(ABSTRACT_DIR)}]
file mkdir $views

# Scan is left free so that the model keeps its shift arcs, and the port driver is left out.
set ::flow_sdc 1
set ::abstract_view 1
set stage $::env(SOURCE_STAGE)
if {[string match 6_* $stage]} {
  set ::clock_tree_built 1
}
open_stage $stage [list $corner]

# A routed block brings its own extracted parasitics.
if {[file exists $build/${stage}_$corner.spef]} {
  set_propagated_clock [all_clocks]
  read_spef $build/${stage}_$corner.spef
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name ${block}_$corner -cell_name $block $views/${block}_$corner.lib
# The bloated abstract turns every occupied layer into one obstruction. On the supply layer the
# block holds nothing but its straps, which are pins and keep the next level's router off by
# themselves, so that layer's obstruction is dropped: the level above routes over the block between
# the straps and joins its grid to them.
if {$corner eq "slow"} {
  set supply_layers {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend supply_layers [[$box getTechLayer] getName]
        }
      }
    }
  }
  set supply_layers [lsort -unique $supply_layers]
  if {[llength $supply_layers] != 1} {
    utl::error FLW 83 "expected the supply pins on one layer, found '$supply_layers'"
  }
  set supply_layer [lindex $supply_layers 0]
  if {[info exists supply_strap_layer] && $supply_strap_layer ne $supply_layer} {
    utl::error FLW 84 "supply pins on $supply_layer, but the straps are set on $supply_strap_layer"
  }
  write_abstract_lef -bloat_occupied_layers $views/$block.lef.full
  set handle [open $views/$block.lef.full]
  set lines [split [read $handle] "\n"]
  close $handle
  set kept {}
  set in_obs 0
  set skip 0
  set dropped 0
  foreach line $lines {
    set word [lindex [string trim $line] 0]
    if {$word eq "OBS"} {
      set in_obs 1
    } elseif {$in_obs && $word eq "END"} {
      set in_obs 0
      set skip 0
    } elseif {$in_obs && $word eq "LAYER"} {
      set skip [expr {$supply_layer ne "" && [lindex [string trim $line] 1] eq $supply_layer}]
      if {$skip} {
        incr dropped
      }
    }
    if {!$skip} {
      lappend kept $line
    }
  }
  if {$supply_layer ne "" && $dropped != 1} {
    utl::error FLW 80 "expected one $supply_layer obstruction in the abstract, found $dropped"
  }
  set handle [open $views/$block.lef w]
  puts -nonewline $handle [join $kept "\n"]
  close $handle
  file delete $views/$block.lef.full
  utl::info FLW 81 "abstract written without the $supply_layer obstruction"
}
