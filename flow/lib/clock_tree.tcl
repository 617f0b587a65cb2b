source $::env(FLOW_LIB)/pin_padding.tcl

# CLOCK WIRE ESTIMATE
# The platform estimates clock wires at 51 ohm/um, close to M2. The tree routes on M4 and M5, so it
# is sized and timed with M5's values, which are nearly three times lower.
set_wire_rc -clock -layer M5

# CLOCK SLEW
# Sign-off allows 60 ps of clock-pin slew at the typical corner. The flow builds and repairs the
# tree at the slow corner, where slews run about 15% above typical (69.1 against 60.2 ps at the
# worst flow_slice pin after the first tree), so the flow holds clock nets to 60 ps there.
set_max_transition 60 -clock_path [all_clocks]

# MACRO CLOCK PINS
# The tree builder puts macros on a tree of their own, which can arrive far from the registers.
# The memories' clock pins leave the clock net here and are hung on the register tree once it
# is built. At the top the hardened partitions are held back too, and the level's balance step
# hangs them early by their views' insertion delay.
set ::macro_clock_pins {}
set ::partition_clock_pins {}
set partition_masters [expr { [info exists ::env(HELD_PARTITIONS)] ? $::env(HELD_PARTITIONS) : {} }]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  set partition [expr { [$master getName] in $partition_masters }]
  if { !$partition && ![string match $::env(HELD_CLOCK_MASTERS) [$master getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$iterm isInputSignal] == 0 } {
      continue
    }
    set pin [sta::get_pin_error pin [$inst getName]/[[$iterm getMTerm] getName]]
    if { ![sta::is_clock $pin] } {
      continue
    }
    if { $partition } {
      lappend ::partition_clock_pins [list $iterm [$net getName]]
    } else {
      lappend ::macro_clock_pins [list $iterm [$net getName]]
    }
    $iterm disconnect
  }
}
utl::info FLW 970 "[llength $::macro_clock_pins] macro and [llength $::partition_clock_pins] partition clock pins held back from the tree"
