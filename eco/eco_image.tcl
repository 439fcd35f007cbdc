# ECO layout picture

source flow/settings.tcl
set eco_dir $::env(ECO_DIR)
read_db $eco_dir/6_final.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

# Show the placement with the new cells marked
# The cells that the patch added carry eco_ names or the new register names, and are highlighted over the dimmed
# block so that their spread beside the configuration logic and the channel is visible.
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
set marked 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match eco_* $name] || [regexp {^u_config\.(events_q|warm_q)} $name]} {
    gui::highlight_inst $name 0
    incr marked
  }
}
puts "image: $marked new cells marked"

# Save the die
set picture $eco_dir/reports/6_final_eco_full.png
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
save_image -area $area -width 900 $picture
exec convert $picture -colors 64 PNG8:$eco_dir/reports/6_final_eco.png
file delete $picture
puts "image: wrote $eco_dir/reports/6_final_eco.png"
