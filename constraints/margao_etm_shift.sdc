# margao_etm scan shift mode

# Core clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# AHB clock
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 75 [get_clocks hclk]

# Hold scan on
# scan_en selects the scan input of every scan flop, and scan_mode bypasses the reset synchronizers and forces the clock gates' test enable.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# Read drivers, loads, derates and crossings
source [file join [file dirname [info script]] margao_etm_common.sdc]

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set bus_edge [at_mean_arrival hclk]

# Give every port a fifth of its clock period
set core_budget [expr {0.2 * [get_property [get_clocks clk] period]}]
set bus_budget [expr {0.2 * [get_property [get_clocks hclk] period]}]

# Ports on the core clock
set core_inputs [concat $transmit_inputs $core_reset $core_scan_inputs]
set core_outputs [concat $east_outputs $core_scan_outputs]
set_input_delay {*}$core_edge -max $core_budget $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max $core_budget $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# Ports on the AHB clock
set bus_inputs [concat $ahb_inputs $bus_reset $bus_scan_inputs]
set bus_outputs [concat $ahb_outputs $bus_scan_outputs]
set_input_delay {*}$bus_edge -max $bus_budget $bus_inputs
set_input_delay {*}$bus_edge -min 0 $bus_inputs
set_output_delay {*}$bus_edge -max $bus_budget $bus_outputs
set_output_delay {*}$bus_edge -min 0 $bus_outputs
