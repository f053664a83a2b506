# Stage 6: final database, DEF and netlist, extraction and the routed timing at each corner

source $::env(FLOW_DIR)/common/init.tcl
set ::flow_sdc 1
set ::clock_tree_built 1
open_stage 6_2_route
set_propagated_clock [all_clocks]

# Extraction drops the router's patches, so the database and the DEF are written first.
save_stage 6_final
write_def $build/6_final.def
write_verilog -remove_cells $fill_cells $build/6_final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/6_final_typ.spef

# write_spef puts the time of writing in the *DATE line. The line is set to a fixed text, so that the
# same database always gives the same file.
set source [open $build/6_final_typ.spef]
set text [regsub -line {^\*DATE .*$} [read $source] {*DATE "not recorded"}]
close $source
set target [open $build/6_final_typ.spef w]
puts -nonewline $target $text
close $target

# The kit's rules are nominal. The slow and fast corners take 12% more and less capacitance, as the
# kit's other rule sets spread.
foreach {corner scale} {slow 1.12 fast 0.88} {
  set target [open $build/6_final_$corner.spef w]
  puts -nonewline $target [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
  close $target
  read_spef -corner $corner $build/6_final_$corner.spef
}

report_stage_timing 6_final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/6_final_electrical.txt
report_stage_area 6_final
