# PIN ACCESS PADDING
# Cells with PIN_PADDING_MIN_PINS signal pins or more whose origin lies in PIN_PADDING_REGION
# (x1 y1 x2 y2 in microns) get one site of padding on each side, so that the detailed router
# finds room to reach their pins. Padding lives only in the session that sets it, so every
# session that legalizes cells sources this file: detailed placement, the clock tree and the
# repair after global routing. Without PIN_PADDING_REGION it does nothing.
if { [info exists ::env(PIN_PADDING_REGION)] && $::env(PIN_PADDING_REGION) != "" } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign $::env(PIN_PADDING_REGION) pad_x1 pad_y1 pad_x2 pad_y2
  set min_pins [expr { [info exists ::env(PIN_PADDING_MIN_PINS)] ? $::env(PIN_PADDING_MIN_PINS) : 5 }]
  set padded {}
  foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    if { [$master isBlock] || [$master getType] != "CORE" } {
      continue
    }
    lassign [$inst getLocation] x y
    if { $x < $pad_x1 * $dbu || $x > $pad_x2 * $dbu || $y < $pad_y1 * $dbu || $y > $pad_y2 * $dbu } {
      continue
    }
    set pins 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] ni {POWER GROUND} } {
        incr pins
      }
    }
    if { $pins >= $min_pins } {
      lappend padded $cell
    }
  }
  if { [llength $padded] > 0 } {
    set_placement_padding -instances $padded -left 1 -right 1
  }
  utl::info FLW 989 "pin access padding on [llength $padded] cells in $::env(PIN_PADDING_REGION)"
}
