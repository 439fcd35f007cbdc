# margao_etm placement

source flow/settings.tcl
set_thread_count $threads
read_views
read_db $build_dir/3_pdn.odb
set_wire_parasitics
read_constraints func
set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

# Restrict cells and layers
set_dont_use $dont_use_cells
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $layer_adjustment

# Buffer the ports
# buffer_ports skips inputs under case analysis, so the two test controls get their buffers by name.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
foreach port {scan_en scan_mode} {
  insert_buffer -net $port -buffer_cell $port_buffer -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# Place globally
puts "place: global placement at density $place_density"
global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement

# Repair slew, capacitance and long wires
puts "place: repair_design"
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
estimate_parasitics -placement

# Legalize
puts "place: detailed placement"
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Report setup at the slow corner
report_checks -path_delay max -scenes ss -group_path_count $worst_path_count -fields {slew cap fanout} \
  > $reports/place_setup.rpt
report_checks -path_delay max -scenes ss -group_path_count $worst_path_count -format end \
  > $reports/place_setup_end.rpt
set worst [open $reports/place_worst.rpt w]
foreach path [find_timing_paths -path_delay max -scenes ss -group_path_count $worst_path_count -endpoint_path_count 1 -sort_by_slack] {
  puts $worst [format "%-48s %-48s %8.2f" [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
close $worst

# Report the modulator loop
set loop_path [find_timing_paths -path_delay max -scenes ss -to [get_pins u_requantizer.error_state*_q*/D]]
puts [format "place: modulator loop slack %.2f ps" [get_property $loop_path slack]]
tee -quiet -file $reports/place_summary.rpt {report_wns -max}
tee -quiet -file $reports/place_summary.rpt -append {report_tns -max}
tee -quiet -file $reports/place_summary.rpt -append {report_design_area}

# Fail on unconstrained endpoints
tee -variable setup_log {check_setup -unconstrained_endpoints -verbose}
if {[regexp {There are (\d+) unconstrained endpoints} $setup_log -> count]} {
  error "place: $count unconstrained endpoints"
}
puts "place: no unconstrained endpoints"

# Fail on a crossing without a bound
# A path between clk and hclk that no exception covers would be timed as if the two clocks were related.
foreach {from to} {hclk clk clk hclk} {
  tee -variable crossing_log -quiet [list report_checks -from [get_clocks $from] -to [get_clocks $to] -format end]
  if {[regexp -line {^\S+ group (clk|hclk)$} $crossing_log -> group]} {
    error "place: a path from $from to $to is timed in group $group without a bound"
  }
}
puts "place: every crossing is bounded"

# Count cells
set counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr counts macros
  } elseif {[string match TAPCELL* $name]} {
    dict incr counts taps
  } elseif {[string match SDFH* $name]} {
    dict incr counts scan_flops
    dict incr counts cells
  } else {
    dict incr counts cells
  }
  if {[string match *_SL $name]} {
    dict incr counts slvt
  }
}
set summary [open $reports/place_summary.rpt a]
dict for {key value} $counts {
  puts $summary "$key $value"
}
close $summary
foreach line [split [string trim [read [open $reports/place_summary.rpt]]] \n] {
  puts "place: $line"
}

# Write the placement
write_db $build_dir/4_place.odb
write_verilog $build_dir/4_place.v
write_def $build_dir/4_place.def
puts "place: wrote $build_dir/4_place.odb"
