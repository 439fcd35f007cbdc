# Scan flop swap

# Swap each plain flop for its scan twin
# The scan twin has the same QN, so only SE and SI are new. SE goes to scan_en, and SI is tied back to the flop's own QN until the chains are stitched, which loads QN as the chain will and adds no fanout net.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet $scan_enable_port]
if {$scan_enable eq "NULL"} {
  error "scan: no net $scan_enable_port"
}
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^(DFFHQNx[0-9])_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> flop flavour]} continue
  set scan_master [$db findMaster "[dict get $scan_flop_map $flop]_ASAP7_75t_$flavour"]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect [dict get $nets QN]
  incr swapped
}

# Count the flops that stay plain
# Only the reset synchronizers' first two stages may stay, because their asynchronous reset has no scan twin.
set plain {}
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock] || [string match TAPCELL* $master_name]} continue
  incr cells
  if {[$master isSequential] && ![string match SDFH* $master_name] && ![string match ICG* $master_name]} {
    lappend plain [$inst getName]
  }
}
puts "scan: swapped $swapped flops, [llength $plain] stay plain, $cells standard cells without taps"
foreach name $plain {
  if {![regexp {^u_(core|bus|core_flag)_reset\.release_async_q\\?\[[01]\\?\]_reg$} $name]} {
    error "scan: $name is neither a scan flop nor a reset synchronizer stage"
  }
}
