# AXI CLOCK DELAY
# axi_clk clocks a few hundred registers, so its tree is far shallower than clk's. The two
# exchange data every cycle, so delay buffers go in at the root of axi_clk until its mean
# register arrival is within 10 ps of clk's.
proc register_mean { clock } {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    set total [expr { $total + [get_property $pin arrival_max_rise] }]
    incr count
  }
  return [expr { $total / $count }]
}

set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set port_net [$block findNet axi_clk]
for { set stage 0 } { $stage < 24 } { incr stage } {
  set gap [expr { [register_mean clk] - [register_mean axi_clk] }]
  utl::info FLW 975 [format "axi_clk mean arrival %.1f ps before clk's, %d delay buffers" $gap $stage]
  if { $gap < 10.0 } {
    break
  }
  set buffer [odb::dbInst_create $block $delay_master axi_clk_delay_$stage]
  set driven [odb::dbNet_create $block axi_clk_delay_$stage]
  $driven setSigType CLOCK
  set loads {}
  foreach iterm [$port_net getITerms] {
    lappend loads $iterm
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $driven
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $driven
  $buffer setLocation {*}[[[lindex $loads 0] getInst] getLocation]
  $buffer setPlacementStatus PLACED
  estimate_parasitics -placement
}
