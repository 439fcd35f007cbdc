# margao_etm final database and timing

source flow/settings.tcl
source flow/summary.tcl
set_thread_count $threads
read_views
read_db $build_dir/5_3_eco.odb
set_wire_parasitics
set reports $build_dir/reports
file mkdir $reports

# Connect every supply pin
global_connect
set open_pins 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_pins
    }
  }
}
if {$open_pins} {
  error "final: $open_pins supply pins are open"
}

# Check antennas on the routed wires
# The kit's technology LEF has no antenna rules, so this is expected to find nothing.
tee -quiet -variable antenna_log {check_antennas -report_file $reports/final_antennas.rpt}
regexp {Found (\d+) net violations} $antenna_log -> antenna_nets
puts "final: check_antennas found $antenna_nets net violations"

# Write the final views
# The database and DEF are written before extraction, which drops the router's patches.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $build_dir/6_final.v
puts "final: wrote $build_dir/6_final.odb, .def and .v"

# Extract parasitics
# The kit has one set of extraction rules, so the same SPEF serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/6_final.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/6_final.spef
}
puts "final: extracted $build_dir/6_final.spef"

# Time the routed block
set ::clock_tree_built 1
read_constraints func
report_checks -path_delay max -scenes ss -group_path_count $worst_path_count -fields {slew cap fanout} \
  > $reports/final_setup.rpt
report_checks -path_delay min -scenes ff -group_path_count $worst_path_count -fields {slew cap fanout} \
  > $reports/final_hold.rpt
report_clock_skew -scenes ss > $reports/final_skew.rpt
report_clock_skew -scenes ff -hold >> $reports/final_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt

# Report the modulator loop
set loop_path [find_timing_paths -path_delay max -scenes ss -to [get_pins u_requantizer.error_state*_q*/D]]
set loop_slack [get_property $loop_path slack]
puts [format "final: modulator loop slack %.1f ps" $loop_slack]

# Carry the router's count
set violations [regexp -all -line {^\s*violation type:} [read [open $reports/eco_drc.rpt]]]

stage_summary final [dict create drc $violations antenna_nets $antenna_nets loop_slack_ps [format %.1f $loop_slack]]
