# margao_etm flow settings

# Design and kit
set design_name margao_etm
set kit_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $kit_dir/lib/NLDM
set lef_dir $kit_dir/lef
set build_dir build/flow
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# Liberty views by corner
# LVT is the default flavour and SLVT serves only where timing needs it, so LVT is named first.
set vt_flavours {LVT SLVT}
proc kit_libs {corner} {
  global lib_dir vt_flavours
  set files {}
  foreach vt $vt_flavours {
    foreach group {AO OA SIMPLE} {
      lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
    }
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}

# The port driver BUFx4_ASAP7_75t_R is an RVT cell, so its library is loaded for timing only.
proc driver_libs {corner} {
  global lib_dir
  return [list $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz]
}

# Both SRAMs have a typical view only, so it stands in at every corner.
set macro_masters {fakeram7_256x32 fakeregfile_128x64}
set macro_libs [list $lib_dir/fakeram7_256x32.lib $lib_dir/fakeregfile_128x64.lib]

# Physical views
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list $lef_dir/fakeram7_256x32.lef $lef_dir/fakeregfile_128x64.lef]

# Synthesis
set synth_corner SS
set synth_delay_target 909
# Bar the fractional-drive cells, whose pins are hard to reach, and the scan and clock-gate cells.
# DFFHQx4 is barred because it has no scan twin.
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
set synth_driver BUFx2_ASAP7_75t_L
set synth_load_ff 3.9
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set pass_buffer {BUFx2_ASAP7_75t_L A Y}

# Floorplan
set core_utilization 0.54
set core_aspect 2.0
# The pin margin is 2.16 um west and east and 1.08 um north and south, so that the die is 2:1 as the core is:
# (164.16 + 2 x 2.16) / (82.08 + 2 x 1.08) = 2.0. Both are whole numbers of rows, and the west and east one also of M4 tracks.
set core_margin_x 2.16
set core_margin_y 1.08
set die_aspect_range {1.98 2.02}
set die_area_max 14560
set site_name asap7sc7p5t
set table_bank_x 0.333
set delay_ram_x 0.667
set macro_halo 2.16
set min_channel 14.0
set pin_access_depth 3.0
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set utilization_range {0.50 0.70}

# Pin layers and pitches
set pin_layer_vertical_edge M4
set pin_layer_horizontal_edge M5
set pin_pitch_west 0.96
set pin_pitch_east 0.48
set pin_pitch_north 0.288
set pin_pitch_south 0.48

# Scan
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_chain_clocks {clk hclk}
set scan_core_chains 7
set scan_sync_first {^u_channel\.u_\w+_sync\.meta_q}
set scan_sync_second {^u_channel\.u_\w+_sync\.sync_q}

# Power grid
# Each strap layer is given as width, spacing, pitch and offset in um.
set rail_width 0.018
set rail_pitch 0.54
set m5_strap {0.12 0.072 5.4 2.7}
set m6_strap {0.288 0.096 5.4 2.7}
# M7 to M9 run at 10.8 um, so that every SRAM has an M9 pair over it (each is 8.36 um wide).
set m7_strap {0.544 0.2 10.8 2.7}
set m8_strap {1.6 0.8 10.8 5.4}
set m9_strap {1.6 0.8 10.8 5.4}
set sram_m5_strap {0.12 0.072 2.16 0.6}
# A delay RAM draws 8.7 mA. M7 straps over each SRAM take it from the M6 straps that cross its M5 grid straight up to M8, which
# the M6 straps alone carried sideways to the nearest core M7 strap, 9 um away for one delay RAM.
set sram_m7_strap {0.544 0.2 2.7 0.6}

# Placement
set place_density 0.65
set port_buffer BUFx4_ASAP7_75t_L
set slew_margin 20
set cap_margin 20
set min_signal_layer M2
set max_signal_layer M7
set min_clock_layer M4
set max_clock_layer M7
set layer_adjustment 0.25
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* *_R}
set worst_path_count 20

# Clock tree
# BUFx12 at the root and BUFx8 or BUFx12 below keep the 0.9 ns clock's insertion low on the M5 estimate. Clusters of 30 flops within 20 um took the tree built at placement from 473 buffers to 419, with a worst clock slew of 49 ps at SS (42 ps for 20 within 20). Within 30 um the slew reached 72 ps at SS, too near the 60 ps limit at TT.
set sram_clock_pins {clk rclk wclk}
# A delay RAM hangs 50 fF of clock pins on one buffer, which a BUFx8 drove with 73 ps of slew at TT.
set sram_clock_buffer BUFx16f_ASAP7_75t_L
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_buffers {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_cluster_size 30
set cts_cluster_diameter 20
set cts_leaf_tolerance 10
# On extracted wires the registers' mean came out 20 ps earlier than the placement estimate (292.6 against 272.5 ps at SS)
# while the free leaves, fed through the tree builder's chain of delay buffers, did not, and ended 31 ps after the mean.
# The free leaves therefore aim 20 ps ahead of the estimated mean.
set cts_leaf_lead 20
# The 1,704 registers behind the I/Q delay unit's gate need five buffer levels under one gate, and every other branch is padded to them. At the tree stage, copies of at most 250 sinks took the mean register insertion at SS from 331.7 to 309.0 ps and the skew from 66.9 to 35.2 ps; copies of 400 gave 292.6 and 56.4 ps, and 63.7 ps of skew in sign-off.
set cts_clone_gates {u_dp_gate_iq_delay.u_cell}
set cts_clone_size 250
# The SRAM gates' feeds may make no register's clock arrival later than this, in ps at SS
set cts_feed_shift 5
# Clock gates whose branches are pulled in towards the free leaves, for the coefficient paths' setup
set cts_early_gates {u_config.u_apply_gate.u_cell u_config.u_pending_gate.u_cell}
set cts_setup_margin 10
set cts_repair_tns 100
# The fast corner reads hold a few ps worse once the wires are extracted, so repair keeps a margin.
set hold_margin 10
set hold_buffer_percent 20
# The HB delay cells fall under the fractional-drive bar above, but one of them holds a scan link where two or three buffers did. They are freed for hold repair only.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set clock_port_window 30

# Global routing
# M2 carries most pin access under the M1 rails, so it keeps the most spare room.
set grt_layer_adjustments {M2 0.45 M3 0.3 M4-M7 0.2}
set grt_congestion_iterations 100
set grt_setup_margin 5
set grt_repair_tns 100
# Extraction read a scan link's hold 15 ps worse than the global routes did, so repair there keeps a wider margin.
set grt_hold_margin 20
# Detailed routing takes about half an hour, and extracted setup came out only 7 ps better than the global routes showed, so a worse design is repaired first.
set grt_worst_setup_to_route -30
# Every Vt implant needs its own fill, so the list is built for both flavours in use.
set fill_cells {}
foreach flavour {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}

# Detailed routing
set droute_end_iteration 64

# Hold ECO
# Sign-off reads hold on its own extraction, so the routed block is repaired on extracted wires with a small margin over the SDC's uncertainty.
set eco_hold_margin 5
# Setup is brought to this margin over the SDC's uncertainty by Vt swaps alone.
set eco_setup_margin 10
# Swapping every SLVT cell with 120 ps of slack or more back to LVT left the 1.0 block's worst setup slack unchanged, and 80 ps cost 79 ps.
set eco_recover_slack 120
set rcx_rules $kit_dir/rcx_patterns.rules

# Read the kit for OpenROAD
# The standard cells are read first so that the session works in ps and fF, as the constraints do.
proc read_views {} {
  global tech_lef cell_lefs macro_lefs macro_libs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  suppress_message STA 1212
  suppress_message STA 1140
  define_corners ss ff
  foreach {corner kit_corner} {ss SS ff FF} {
    foreach lib [concat [kit_libs $kit_corner] [driver_libs $kit_corner] $macro_libs] {
      read_liberty -corner $corner $lib
    }
  }
}

# Set wire parasitics
# The kit estimates clock wires at 51 ohm/um, well above the M5 that carries the tree, and gives M8 and M9 no resistance.
proc set_wire_parasitics {} {
  global kit_dir
  source $kit_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1
}

# Read one mode's constraints
# The timer only warns about a name that matches nothing and drops the constraint, so such a warning stops the flow here.
proc read_constraints {mode} {
  tee -variable log [list read_sdc constraints/margao_etm_$mode.sdc]
  set misses [regexp -all -inline -line {^.*(?:not found|no valid objects).*$} $log]
  if {[llength $misses]} {
    error "constraints: $mode names objects that match nothing: [join $misses {; }]"
  }
  puts "constraints: read $mode"
}

