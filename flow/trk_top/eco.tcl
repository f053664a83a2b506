# ECO stage of trk_top: the frozen top with the partition's views after its pulse-blanking ECO

# The ECO leaves the partition's outline, pins and port registers as they were, so the top's own
# netlist, placement and wiring stay frozen. This stage times the frozen top against the new views
# and carries the database over unchanged; a miss stops it, for a repair round to be written then.
# The functional constraints are read as sign-off reads them, with scan_en held at 0.
source $::env(FLOW_DIR)/common/init.tcl
set ::clock_tree_built 1
read_libraries {slow fast}
read_db $::env(FROZEN_DB)
read_sdc $::sdc_func
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner [file rootname $::env(FROZEN_DB)]_$corner.spef
}

# the partition's routing view, as the floorplan stage writes it
foreach name $black_boxes {
  lift_obstruction [box_lef $name] $build/${name}_routing.lef $lifted_obstruction_layer
}

report_stage_timing eco
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/eco_electrical.txt
foreach scene [sta::scenes] {
  foreach side {max min} {
    set slack [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
    if {$slack < 0} {
      utl::error FLW 110 [format "ECO: %s %s slack %.3f ns against the new partition views" $scene $side $slack]
    }
  }
}

save_stage 6_final
write_def $build/6_final.def
write_verilog -remove_cells $fill_cells $build/6_final.v
foreach corner {slow typ fast} {
  file copy -force [file rootname $::env(FROZEN_DB)]_$corner.spef $build/6_final_$corner.spef
}
