# trk_top blanked-count ECO, fourth stage: drivers over their load limit on the extracted wires

source $::env(FLOW_DIR)/common/init.tcl
set ::flow_sdc 1
set ::clock_tree_built 1
open_stage 6_2_reroute
set_propagated_clock [all_clocks]

# Routing the whole top again can take a frozen net past its driver's load limit at the slow corner,
# which the repair's estimate does not see: a hold gate's net from the middle channel down to the
# strip ended at 306 fF, over the cell's 300 fF. The wires are extracted as in the final stage, which
# scales the kit's nominal capacitance by 1.12 for the slow corner. Extraction leaves the database
# unfit for routing, so the buffers go in at the next stage, in a session of its own.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/eco_loads_typ.spef
set source [open $build/eco_loads_typ.spef]
set text [read $source]
close $source
set target [open $build/eco_loads_slow.spef w]
puts -nonewline $target [string map [list "*C_UNIT 1 PF" "*C_UNIT 1.12 PF"] $text]
close $target
read_spef -corner slow $build/eco_loads_slow.spef
report_check_types -max_capacitance -violators > $build/reports/eco_loads.txt

set drivers {}
set handle [open $build/reports/eco_loads.txt]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
    lappend drivers $pin
  }
}
close $handle
set handle [open $build/eco_load_drivers.txt w]
puts $handle [join $drivers "\n"]
close $handle
utl::info FLW 167 "[llength $drivers] drivers over their load limit: $drivers"
