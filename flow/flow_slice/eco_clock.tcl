# LATE SPLIT LEAVES
# The tree step feeds a split leaf (clock_leaf_split_*) from the net that feeds its leaf driver,
# on placement estimates. Routed, run 63's split leaves of the write word came out 36 ps after
# the register mean at SS and the slice's skew read 50.7 ps against its 50. On the extracted
# wires, a split leaf whose registers arrive more than 15 ps after the mean moves its
# input up its own tree, to the net that brings it nearest the mean, never past a clock gate.
# New wires are estimates here; the route after the ECO and the final report measure them.
set split_late 15.0
set block [ord::get_db_block]

proc mean_of { values } {
  return [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
}

set arrivals {}
foreach pin [all_registers -clock_pins] {
  if { [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock] } {
    continue
  }
  lappend arrivals [get_property $pin arrival_max_rise]
}
set mean [mean_of $arrivals]

set ::eco_clock_changes 0
foreach split [$block getInsts] {
  if { ![string match clock_leaf_split_* [$split getName]] } {
    continue
  }
  set input [$split findITerm A]
  set sinks {}
  foreach iterm [[[$split findITerm Y] getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      lappend sinks [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] \
                       arrival_max_rise]
    }
  }
  set late [expr { [mean_of $sinks] - $mean }]
  if { $late <= $split_late } {
    continue
  }

  # ancestors up to the clock gate or the root
  set input_arrival [get_property [get_pins [$split getName]/A] arrival_max_rise]
  set best [$input getNet]
  set best_late $late
  set net [$input getNet]
  for { set level 0 } { $level < 4 } { incr level } {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "NULL" || ![string match BUF* [[$driver getMaster] getName]] } {
      break
    }
    set net [[$driver findITerm A] getNet]
    set gain [expr { $input_arrival - [get_property [get_pins [$driver getName]/A] arrival_max_rise] }]
    if { abs($late - $gain) < abs($best_late) } {
      set best $net
      set best_late [expr { $late - $gain }]
    }
  }
  if { $best == [$input getNet] } {
    continue
  }
  utl::info FLW 985 [format "%s: %.1f ps after the register mean, moved to %s (%.1f ps estimated)" \
    [$split getName] $late [$best getName] $best_late]
  # Both nets are drawn again, as the reseq's clock step draws its root nets.
  set old [$input getNet]
  $input disconnect
  $input connect $best
  foreach net [list $old $best] {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  incr ::eco_clock_changes
}
utl::info FLW 986 "$::eco_clock_changes split leaves moved up their tree"
