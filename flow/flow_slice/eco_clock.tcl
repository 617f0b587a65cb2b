# CLOCK PIN BUFFERS
# Sourced by flow/lib/eco_route.tcl (ECO_CLOCK_TCL, set in flow/flow_slice/eco.mk) on the detailed
# route's database, before the repair.
#
# The tree step gives a register whose clock pin slew stays high on the largest leaf driver a
# BUFx4 of its own (flow/lib/post_cts.tcl). In run 58 that register was macro_enable[3], placed
# at (51.5, 32.4) um while its leaf's driver stood at (38.1, 117.5) um and no other leaf of its
# clock came nearer than 93 um. The buffer made it arrive at 371.9 ps at SS, against 297.0 to
# 332.7 ps for every other register, which is 74.9 ps of skew against the slice's 50 ps budget.
# The buffer stays beside its register, and its input moves to the pin of the same clock's tree,
# within 100 um, whose arrival is nearest the register mean less the buffer's own delay. The route
# after the ECO and the final report measure the new arrival.

set block [ord::get_db_block]

proc eco_pin_distance { iterm x y } {
  set box [$iterm getBBox]
  return [expr { abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y) }]
}

# the clock gate or port that a net's clock comes from, through buffers and inverters
proc eco_clock_root { net } {
  for { set depth 0 } { $depth < 32 } { incr depth } {
    if { [llength [$net getBTerms]] } {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    if { ![regexp {^(BUF|INV)} [[$inst getMaster] getName]] } {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# TREE NETS
# Clock nets keyed by their root, the pin buffers' own outputs left out.
set tree_nets [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] == "CLOCK" && ![string match clock_pin_buffer* [$net getName]] } {
    dict lappend tree_nets [eco_clock_root $net] $net
  }
}

set arrivals {}
foreach pin [all_registers -clock_pins] {
  if { ![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock] } {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
set mean [expr { [tcl::mathop::+ {*}$arrivals] / double([llength $arrivals]) }]

# FEED
set dbu [$block getDbUnitsPerMicron]
set radius [expr { 100 * $dbu }]
global_route -start_incremental
set moved 0
foreach buffer [$block getInsts] {
  if { ![string match clock_pin_buffer* [$buffer getName]] } {
    continue
  }
  set input [$buffer findITerm A]
  set feed [$input getNet]
  set loads {}
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if { [$iterm getInst] != $buffer } {
      lappend loads $iterm
    }
  }
  if { [llength $loads] != 1 } {
    utl::error FLW 960 "eco clock: [$buffer getName] drives [llength $loads] pins, not one"
  }
  set load_pin [get_pins [[[lindex $loads 0] getInst] getName]/[[[lindex $loads 0] getMTerm] getName]]
  set buffer_pin [get_pins [$buffer getName]/A]
  set delay [expr { [get_property $load_pin arrival_max_rise] - [get_property $buffer_pin arrival_max_rise] }]
  set target [expr { $mean - $delay }]
  set root [eco_clock_root $feed]
  if { ![dict exists $tree_nets $root] } {
    utl::error FLW 961 "eco clock: no tree net of clock root '$root' for [$buffer getName]"
  }
  set box [$buffer getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set best "NULL"
  set best_gap 0
  foreach net [dict get $tree_nets $root] {
    foreach iterm [$net getITerms] {
      if { [$iterm getInst] == $buffer || [$iterm isOutputSignal]
           || [eco_pin_distance $iterm $x $y] > $radius } {
        continue
      }
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set gap [expr { abs([get_property $pin arrival_max_rise] - $target) }]
      if { $best == "NULL" || $gap < $best_gap } {
        set best $net
        set best_gap $gap
        set best_pin [get_full_name $pin]
      }
    }
  }
  if { $best == "NULL" || $best == $feed } {
    utl::warn FLW 964 "eco clock: no better feed within 100 um for [$buffer getName]"
    continue
  }
  utl::info FLW 962 [format "eco clock: %s from %s onto %s (pin %s), %.1f ps from its aim of %.1f ps" \
    [$buffer getName] [$feed getName] [$best getName] $best_pin $best_gap $target]
  $input disconnect
  $input connect $best
  incr moved
}
global_route -end_incremental
set ::eco_clock_changes $moved
utl::info FLW 963 "eco clock: $moved clock pin buffers on a new feed, register mean $mean ps"

# PARASITICS AGAIN
# As in the top's clock step (flow/fdr_top/eco_clock.tcl): placement estimates for every net, the
# detailed route's SPEF over them, and the mode file read again.
if { $moved } {
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route_drt.spef
  }
  constrain
}
