foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# VIEW
# Cells and macros only, no wires or grid, so that a picture of the whole die stays small.
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::fit
set die [[ord::get_db_block] getDieArea]
set width_um [expr {([$die xMax] - [$die xMin]) / 1000.0}]
save_image -resolution [expr {$width_um / $::env(WIDTH_PX)}] $::env(PNG)
