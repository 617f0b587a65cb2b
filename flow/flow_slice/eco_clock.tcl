# CLOCK PIN BUFFERS
# Sourced by flow/lib/eco_route.tcl (ECO_CLOCK_TCL, set in flow/flow_slice/eco.mk) on the detailed
# route's database, before the repair.
#
# The tree step gives a register whose clock pin slew stays high on the largest leaf driver a
# BUFx4 of its own (flow/lib/post_cts.tcl). In run 58 that register was macro_enable[3], placed
# at (51.5, 32.4) um while its leaf's driver stood at (38.1, 117.5) um. The buffer made it arrive
# at 371.9 ps at SS, against 297.0 to 332.7 ps for every other register, which is 74.9 ps of skew
# against the slice's 50 ps budget. Each such register is hung instead on the leaf net of the
# same clock that has a pin nearest to it, and its buffer is removed. The route after the ECO and
# the final report measure the new arrival.

set block [ord::get_db_block]

proc eco_pin_distance { iterm x y } {
  set box [[$iterm getInst] getBBox]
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

# LEAF NETS
# Clock nets driven by a buffer that clock at least one register, keyed by their root.
set leaves [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" || [string match clock_pin_buffer* [$net getName]] } {
    continue
  }
  set buffered 0
  set registers 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { [$iterm isOutputSignal] && [regexp {^BUF} [$master getName]] } {
      set buffered 1
    }
    if { [[$iterm getMTerm] getName] == "CLK" && [regexp {^SDF} [$master getName]] } {
      set registers 1
    }
  }
  if { $buffered && $registers } {
    dict lappend leaves [eco_clock_root $net] $net
  }
}

# REHANG
global_route -start_incremental
set moved 0
foreach buffer [$block getInsts] {
  if { ![string match clock_pin_buffer* [$buffer getName]] } {
    continue
  }
  set feed [[$buffer findITerm A] getNet]
  set driven [[$buffer findITerm Y] getNet]
  set loads {}
  foreach iterm [$driven getITerms] {
    if { [$iterm getInst] != $buffer } {
      lappend loads $iterm
    }
  }
  if { [llength $loads] != 1 } {
    utl::error FLW 960 "eco clock: [$buffer getName] drives [llength $loads] pins, not one"
  }
  set load [lindex $loads 0]
  set root [eco_clock_root $feed]
  if { ![dict exists $leaves $root] } {
    utl::error FLW 961 "eco clock: no leaf net of clock root '$root' for [$buffer getName]"
  }
  set box [[$load getInst] getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set best "NULL"
  set best_distance 0
  foreach net [dict get $leaves $root] {
    foreach iterm [$net getITerms] {
      if { [$iterm getInst] == $buffer } {
        continue
      }
      set distance [eco_pin_distance $iterm $x $y]
      if { $best == "NULL" || $distance < $best_distance } {
        set best $net
        set best_distance $distance
      }
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  utl::info FLW 962 [format "eco clock: %s/%s from %s onto %s, its nearest pin %.1f um away" \
    [[$load getInst] getName] [[$load getMTerm] getName] [$buffer getName] [$best getName] \
    [expr { double($best_distance) / $dbu }]]
  $load disconnect
  $load connect $best
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $driven
  incr moved
}
global_route -end_incremental
utl::info FLW 963 "eco clock: $moved registers hung on a leaf net, their pin buffers removed"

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
