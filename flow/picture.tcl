# layout picture from the DEF, at RESOLUTION um a pixel
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# save_image writes nothing offscreen unless it is given the area.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
set resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 0.2}]
save_image -area $area -resolution $resolution $::env(IMAGE)
exit
