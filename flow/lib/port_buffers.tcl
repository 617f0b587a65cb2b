# PORT BUFFERS
# The global placer sets a port's buffer where its loads pull it, and a port buffer far from its
# pin leaves the whole port wire to the block's user: the reseq's run 46 had the input buffer of
# drop_seq[0] 106 um from its pin, a 25.2 fF load on the top's wire, and the top's run 49 had its
# in_valid input buffer 137 um from the pin, a 31 fF wire with 134.6 ps of slew in front of it.
# A port buffer is a buffer whose pin side net joins the port to that buffer alone. One that stands
# more than max_um from its pin moves beside the pin, inside the core; detailed placement then
# legalizes it, and the buffer's own loads keep the long wire behind a strong driver.
proc pull_port_buffers { max_um } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set limit [expr { $max_um * $dbu }]
  set moved 0
  set farthest 0.0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { $net == "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    set iterms [$net getITerms]
    if { [llength $iterms] != 1 || [llength [$net getBTerms]] != 1 } {
      continue
    }
    set inst [[lindex $iterms 0] getInst]
    set master [$inst getMaster]
    if { ![string match BUF* [$master getName]] || [$inst isFixed] } {
      continue
    }
    set pin_box [$bterm getBBox]
    set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
    set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
    set inst_box [$inst getBBox]
    set cell_x [expr { ([$inst_box xMin] + [$inst_box xMax]) / 2 }]
    set cell_y [expr { ([$inst_box yMin] + [$inst_box yMax]) / 2 }]
    set distance [expr { abs($pin_x - $cell_x) + abs($pin_y - $cell_y) }]
    if { $distance <= $limit } {
      continue
    }
    set farthest [expr { max($farthest, double($distance) / $dbu) }]
    set width [$master getWidth]
    set height [$master getHeight]
    set x [expr { min(max($pin_x - $width / 2, [$core xMin]), [$core xMax] - $width) }]
    set y [expr { min(max($pin_y - $height / 2, [$core yMin]), [$core yMax] - $height) }]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
  }
  utl::info FLW 949 [format "%d port buffers more than %.1f um from their pins moved beside them (farthest %.1f um)" \
    $moved $max_um $farthest]
}
