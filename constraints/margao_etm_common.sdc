# margao_etm constraints common to both modes

# Port groups
set transmit_inputs [get_ports tx_*]
set east_outputs [get_ports {sm_enable* dac_*}]
set ahb_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready}]
set ahb_outputs [get_ports {hrdata* hreadyout hresp}]
set core_scan_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set bus_scan_inputs [get_ports {scan_in[7]}]
set bus_scan_outputs [get_ports {scan_out[7]}]
set core_reset [get_ports rst_n]
set bus_reset [get_ports hresetn]

# Outside drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]
set_load 10 $east_outputs

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the SRAMs further
# Both SRAM kinds have a typical view only, which stands in for the slow and fast corners.
foreach sram {fakeram7_256x32 fakeregfile_128x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$sram]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$sram]
}

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set clk_period [get_property [get_clocks clk] period]
set hclk_period [get_property [get_clocks hclk] period]

# Core reset
# rst_n is asserted asynchronously and released through u_core_reset, so its wire is bounded to one clk period.
set_max_delay $clk_period -ignore_clock_latency -from $core_reset -to [get_clocks clk]
# An asynchronous assertion has no hold relation to clk.
set_false_path -hold -from $core_reset -to [get_clocks clk]

# Core reset into the AHB side
# rst_n also sets the slave's core-in-reset flag, released through u_core_flag_reset on hclk, so that branch is bounded to one hclk period.
set_max_delay $hclk_period -ignore_clock_latency -from $core_reset -to [get_clocks hclk]
# An asynchronous assertion has no hold relation to hclk.
set_false_path -hold -from $core_reset -to [get_clocks hclk]

# AHB reset
# hresetn is asserted asynchronously and released through u_bus_reset, so its wire is bounded to one hclk period.
set_max_delay $hclk_period -ignore_clock_latency -from $bus_reset -to [get_clocks hclk]
# An asynchronous assertion has no hold relation to hclk.
set_false_path -hold -from $bus_reset -to [get_clocks hclk]

# Channel synchronizers
set sync_inputs [get_pins u_channel.u_*_sync.meta_q*/D]

# The request and the core-in-reset flag enter clk through two-flop synchronizers. Bound them to one clk period, like the command word, so the word has settled before the synchronized request lets the core read it.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hclk] -to $sync_inputs
# A synchronizer input has no hold relation to the other clock.
set_false_path -hold -from [get_clocks hclk] -to $sync_inputs

# The acknowledge enters hclk through a two-flop synchronizer. Bound it to one hclk period, like the response word, so the word has settled before the synchronized acknowledge lets the slave capture it.
set_max_delay $hclk_period -ignore_clock_latency -from [get_clocks clk] -to $sync_inputs
# A synchronizer input has no hold relation to the other clock.
set_false_path -hold -from [get_clocks clk] -to $sync_inputs

# Channel command word
set command_word [get_cells {u_channel.write_q_reg u_channel.addr_q* u_channel.wdata_q*}]

# The write flag, address and data are held from the request until the acknowledge. The core reads them only after the request has passed two clk flops, so one clk period bounds them with margin.
set_max_delay $clk_period -ignore_clock_latency -from $command_word -to [get_clocks clk]
# A held word has no hold relation to the other clock.
set_false_path -hold -from $command_word -to [get_clocks clk]

# Channel response word
set response_word [get_cells u_channel.rdata_q*]

# The read data is loaded with the acknowledge and held until the request drops. The slave captures it only after the acknowledge has passed two hclk flops, so one hclk period bounds it with margin.
set_max_delay $hclk_period -ignore_clock_latency -from $response_word -to [get_clocks hclk]
# A held word has no hold relation to the other clock.
set_false_path -hold -from $response_word -to [get_clocks hclk]
