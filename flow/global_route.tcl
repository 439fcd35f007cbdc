# margao_etm global routing

source flow/settings.tcl
source flow/summary.tcl
set_thread_count $threads
read_views
read_db $build_dir/4_2_cts.odb
set_wire_parasitics
set ::clock_tree_built 1
read_constraints func
set reports $build_dir/reports
file mkdir $reports
set_dont_use $dont_use_cells

# Restrict the layers
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer
foreach {layer adjustment} $grt_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route globally
# Without -allow_congestion the router stops with an error on any overflow left after its iterations, so getting past it means none.
puts "grt: global route"
global_route -congestion_report_file $reports/grt_congestion.rpt -congestion_iterations $grt_congestion_iterations -verbose
puts "grt: no overflow"
estimate_parasitics -global_routing
puts [format "grt: before repair, worst setup slack %.1f ps, worst hold slack %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Repair setup on routed wires
puts "grt: repair_design and repair_timing setup"
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $grt_setup_margin -repair_tns $grt_repair_tns -skip_crit_vt_swap
global_route -end_incremental -congestion_report_file $reports/grt_congestion_repair.rpt -verbose

# Repair hold on placement estimates
# Incremental routing reroutes after every hold buffer, which kept thousands of them running for over ten minutes here. Hold repair runs on placement estimates instead, and the block is routed again in seconds.
puts "grt: repair_timing hold, margin $grt_hold_margin ps"
estimate_parasitics -placement
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $grt_hold_margin -setup_margin 0 -max_buffer_percent $hold_buffer_percent
set_dont_use $dont_use_cells
detailed_placement
global_route -congestion_report_file $reports/grt_congestion_hold.rpt -congestion_iterations $grt_congestion_iterations -verbose
puts "grt: no overflow after repair"
check_placement -verbose
estimate_parasitics -global_routing

# Check antennas
# The kit's technology LEF has no antenna rules, so this finds nothing and no diode is inserted.
check_antennas -report_file $reports/grt_antennas.rpt
puts "grt: check_antennas done, see $reports/grt_antennas.rpt"

# Fill the rows
# Decap and filler cells go in before detailed routing, so the router sees their M1 and no wire needs moving after.
filler_placement $fill_cells
global_connect
check_placement -verbose
puts "grt: rows filled"

# Stop short of detailed routing when setup is far from met
set worst_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts [format "grt: after repair, worst setup slack %.1f ps, worst hold slack %.1f ps" $worst_setup [sta::time_sta_ui [sta::worst_slack_cmd min]]]
if {$worst_setup < $grt_worst_setup_to_route} {
  error [format "grt: setup slack %.1f ps is below %.1f ps, not worth a detailed route" $worst_setup $grt_worst_setup_to_route]
}

# Report timing on global routes
report_checks -path_delay max -scenes ss -group_path_count $worst_path_count -fields {slew cap fanout} \
  > $reports/grt_setup.rpt
report_checks -path_delay min -scenes ff -group_path_count $worst_path_count -fields {slew cap fanout} \
  > $reports/grt_hold.rpt
stage_summary grt [dict create overflow 0]

# Write the routed guides
write_guides $build_dir/5_1_grt.guide
write_db $build_dir/5_1_grt.odb
puts "grt: wrote $build_dir/5_1_grt.odb"
