# Picture of the partition after the ECO: the added cells highlighted, without the wiring

read_db $::env(PICTURE_ODB)
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}]

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Layers/*" visible false

# cells that the ECO stage added
foreach pattern {eco_* *blank* *blanker*} {
  select -type Inst -name $pattern -highlight 0
}
save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE_OUT)
exit
