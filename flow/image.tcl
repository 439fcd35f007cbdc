# Placed layout picture

source flow/settings.tcl
read_db $build_dir/4_place.odb
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

# Hide the grid and the cell outlines
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# Colour the units along the data flow
set group 0
foreach units {u_cordic u_shaper u_halfband u_fracdelay {u_requantizer u_dwa} u_iq_delay {u_config u_channel u_ahb_slave}} {
  foreach unit $units {
    select -type Inst -name "$unit.*" -highlight $group
  }
  incr group
}

# Save the die
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
save_image -area $area -width 800 $build_dir/reports/4_place_full.png

# Reduce it to 64 colours
# The full-colour picture is about 600 kB, and a palette keeps it well under 300 kB.
exec convert $build_dir/reports/4_place_full.png -colors 64 PNG8:$build_dir/reports/4_place.png
file delete $build_dir/reports/4_place_full.png
puts "image: wrote $build_dir/reports/4_place.png, [file size $build_dir/reports/4_place.png] bytes"
