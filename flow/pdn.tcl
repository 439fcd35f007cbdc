# margao_etm power grid

source flow/settings.tcl
set_thread_count $threads
read_views
read_db $build_dir/2_floorplan.odb
set block [ord::get_db_block]
file mkdir $build_dir/reports

# Connect the supply pins
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Define the core grid
# The M8 and M9 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}

# Run rails along the rows
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins

# Lay M5 and M6 straps over logic and macros
foreach {layer strap} [list M5 $m5_strap M6 $m6_strap] {
  lassign $strap width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

# Join M6 to the mesh through M7
# M6 and M8 both run east to west and never cross, so sparse M7 straps carry the supply between them.
lassign $m7_strap width spacing pitch offset
add_pdn_stripe -grid core -layer M7 -width $width -spacing $spacing -pitch $pitch -offset $offset

# Lay the M8 and M9 mesh
foreach {layer strap} [list M8 $m8_strap M9 $m9_strap] {
  lassign $strap width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

# Connect the layers
# pdngen's own V6 and V8 cut pitches break the kit's via spacing rules, so both connections get a wider one.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the SRAM supply pins
# The SRAMs bring VDD and VSS as M4 bars across their width. Dense M5 straps over each macro land on every bar and join the core M6 straps.
lassign $sram_m5_strap width spacing pitch offset
define_pdn_grid -name sram -macro -cells $macro_masters -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset

# Lift the SRAM current to M8
# Dense M7 straps over each SRAM carry its current from the M6 straps to the M8 straps above it.
lassign $sram_m7_strap width spacing pitch offset
add_pdn_stripe -grid sram -layer M7 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid sram -layers {M7 M8}

# Build the grid
pdngen

# Check both supply nets
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build_dir/reports/grid_$net.rpt
  puts "pdn: $net passes check_power_grid"
}

# Check every supply pin
set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open_pins]} {
  error "pdn: [llength $open_pins] supply pins are open, first [lrange $open_pins 0 4]"
}
puts "pdn: every supply pin of [llength [$block getInsts]] instances is connected"

# Write the grid
write_db $build_dir/3_pdn.odb
write_verilog $build_dir/3_pdn.v
puts "pdn: wrote $build_dir/3_pdn.odb"
