# margao_etm functional mode

# Core clock
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# AHB clock
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 75 [get_clocks hclk]

# Hold scan off
# Both test controls are held low in functional use, which selects the functional path of every scan flop and leaves the reset synchronizers and clock gates in service.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Read drivers, loads, derates and crossings
source [file join [file dirname [info script]] margao_etm_common.sdc]

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set bus_edge [at_mean_arrival hclk]

# Transmit I/Q, west edge
set_input_delay {*}$core_edge -max 365 $transmit_inputs
set_input_delay {*}$core_edge -min 0 $transmit_inputs

# Supply modulator and RF DAC path, east edge
set_output_delay {*}$core_edge -max 410 $east_outputs
set_output_delay {*}$core_edge -min 0 $east_outputs

# AHB-Lite, north edge
set_input_delay {*}$bus_edge -max 1250 $ahb_inputs
set_input_delay {*}$bus_edge -min 0 $ahb_inputs
set_output_delay {*}$bus_edge -max 1250 $ahb_outputs
set_output_delay {*}$bus_edge -min 0 $ahb_outputs

# Resets, south and north middle
# The resets get a nominal input delay so that every input is constrained. The set_max_delay bounds on them are what time them.
set_input_delay {*}$core_edge -max 365 $core_reset
set_input_delay {*}$core_edge -min 0 $core_reset
set_input_delay {*}$bus_edge -max 1250 $bus_reset
set_input_delay {*}$bus_edge -min 0 $bus_reset

# Scan ports, south edge
set_input_delay {*}$core_edge -max 365 $core_scan_inputs
set_input_delay {*}$core_edge -min 0 $core_scan_inputs
set_output_delay {*}$core_edge -max 410 $core_scan_outputs
set_output_delay {*}$core_edge -min 0 $core_scan_outputs
set_input_delay {*}$bus_edge -max 365 $bus_scan_inputs
set_input_delay {*}$bus_edge -min 0 $bus_scan_inputs
set_output_delay {*}$bus_edge -max 410 $bus_scan_outputs
set_output_delay {*}$bus_edge -min 0 $bus_scan_outputs
