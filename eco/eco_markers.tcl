# Router markers of a routed block

source flow/settings.tcl
set_thread_count $threads
read_views
read_db $::env(MARKERS_DB)
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer
drt::check_drc -output_file $::env(MARKERS_REPORT)
puts "eco: checked $::env(MARKERS_DB) into $::env(MARKERS_REPORT)"
