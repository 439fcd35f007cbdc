# Routed layout picture

source flow/settings.tcl
read_db $build_dir/6_final.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

# Show the signal routing over the macros
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Layers/M8" visible false
gui::set_display_controls "Layers/M9" visible false
gui::set_display_controls "Layers/V7" visible false
gui::set_display_controls "Layers/V8" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# Save the die
set picture $build_dir/reports/6_final_full.png
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
save_image -area $area -width 900 $picture

# Reduce it to 64 colours
exec convert $picture -colors 64 PNG8:$build_dir/reports/6_final.png
file delete $picture
puts "image: wrote $build_dir/reports/6_final.png, [file size $build_dir/reports/6_final.png] bytes"
