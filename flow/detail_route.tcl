# margao_etm detailed routing

source flow/settings.tcl
source flow/summary.tcl
set_thread_count $threads
read_views
read_db $build_dir/5_1_grt.odb
set_wire_parasitics
set ::clock_tree_built 1
read_constraints func
set reports $build_dir/reports
file mkdir $reports

# Check for global routes
if {![grt::have_routes]} {
  error "route: $build_dir/5_1_grt.odb holds no global routes"
}

# Route in detail
puts "route: detailed route on $min_signal_layer to $max_signal_layer, $threads threads"
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer
detailed_route \
  -droute_end_iter $droute_end_iteration \
  -output_drc $reports/route_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1

# Count the remaining violations
set violations [regexp -all -line {^\s*violation type:} [read [open $reports/route_drc.rpt]]]
puts "route: $violations violations after detailed routing"

# Record the stage on global-route parasitics
# Extracted timing follows in the final stage.
estimate_parasitics -global_routing
stage_summary route [dict create drc $violations]

# Write the routed database
# A database with violations is kept under another name, so make neither takes it for done nor deletes it.
if {$violations} {
  write_db $build_dir/5_2_route_violations.odb
  error "route: $violations violations left, see $reports/route_drc.rpt and $build_dir/5_2_route_violations.odb"
}
write_db $build_dir/5_2_route.odb
puts "route: wrote $build_dir/5_2_route.odb"
