# Picture of the placed top: cells, macros and pins, no power grid

read_db $::env(INPUT_ODB)
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M5" visible true
gui::set_display_controls "Layers/M6" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false

# Cells are smaller than a pixel at this scale, so the column shows their density
gui::set_display_controls "Heat Maps/Placement Density" visible true

# A whole-die save with -width fails on this outline, so the area is given
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
save_image -area [list 0 0 $width $height] -resolution [expr {$width / 700.0}] $::env(IMAGE)
