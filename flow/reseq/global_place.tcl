# CHANNEL CELLS
# Cells that the global placer left in the channels between the window macros move straight
# up to the first rows above the macro row.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The partial blockage of flow/reseq/relief.tcl served the global placer only.
foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] && [$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100 } {
    odb::dbBlockage_destroy $blockage
  }
}
set row_top 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "fakeregfile_128x64" } {
    set row_top [expr { max($row_top, [[$inst getBBox] yMax]) }]
  }
}
set clear_y [expr { $row_top + round(1.5 * $dbu) }]
set moved 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {PLACED SUGGESTED} } {
    continue
  }
  lassign [$inst getLocation] x y
  if { $y < $row_top } {
    $inst setLocation $x $clear_y
    incr moved
  }
}
utl::info FLW 935 "$moved cells moved out of the window channels"

source $::env(FLOW_LIB)/port_buffers.tcl
pull_port_buffers 15.0

# TIE CELLS OF THE WINDOW MACROS
# Every window macro has its 64 write mask inputs tied high and two data inputs tied low, each
# pin by a tie cell of its own, in the top third of its pin edge. Placed above the macro row,
# those 528 tie cells sent 528 wires down the channels, where only M3 and M5 run vertically,
# beside the 144 other signal pins of each macro. Run 45's route kept 15 of its 22 markers at the
# north-east corners of three window macros, and five of the nets named there are write mask
# nets from tie cells above the corner. Each tie cell of a
# macro pin now stands in the channel level with its pin, in the first sites past the row halo,
# and the detailed placer legalizes it there.
# A row segment of height y that starts or ends at the channel side of a macro edge.
proc channel_site { block y edge east } {
  set best "NULL"
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box yMin] != $y } {
      continue
    }
    if { $east && [$box xMin] >= $edge && ($best == "NULL" || [$box xMin] < $best) } {
      set best [$box xMin]
    }
    if { !$east && [$box xMax] <= $edge && ($best == "NULL" || [$box xMax] > $best) } {
      set best [$box xMax]
    }
  }
  if { $best == "NULL" } {
    utl::error FLW 938 "no row beside the macro edge at x [expr { $edge / 1000.0 }] um, y [expr { $y / 1000.0 }] um"
  }
  return $best
}
set placed_ties 0
set row_fill [dict create]
foreach inst [$block getInsts] {
  if { ![string match TIE* [[$inst getMaster] getName]] } {
    continue
  }
  set output "NULL"
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      set output $iterm
    }
  }
  if { $output == "NULL" || [$output getNet] == "NULL" } {
    continue
  }
  set loads {}
  foreach iterm [[$output getNet] getITerms] {
    if { $iterm != $output } {
      lappend loads $iterm
    }
  }
  if { [llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isBlock] } {
    continue
  }
  set pin [lindex $loads 0]
  set macro_box [[$pin getInst] getBBox]
  set pin_box [$pin getBBox]
  set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
  set east [expr { [$pin_box xMax] >= [$macro_box xMax] }]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  # one row per cell height, counted from the macro row's foot; the ties of a row stand side by side
  set row_y [expr { [$macro_box yMin] + (($pin_y - [$macro_box yMin]) / $height) * $height }]
  set key "[[$pin getInst] getName] $row_y"
  set slot [expr { [dict exists $row_fill $key] ? [dict get $row_fill $key] : 0 }]
  dict set row_fill $key [expr { $slot + 1 }]
  if { $east } {
    set x [expr { [channel_site $block $row_y [$macro_box xMax] 1] + $slot * $width }]
  } else {
    set x [expr { [channel_site $block $row_y [$macro_box xMin] 0] - ($slot + 1) * $width }]
  }
  $inst setLocation $x $row_y
  $inst setPlacementStatus PLACED
  incr placed_ties
}
utl::info FLW 937 "$placed_ties tie cells of macro pins placed in the window channels"

source $::env(FLOW_LIB)/stitch_scan.tcl
