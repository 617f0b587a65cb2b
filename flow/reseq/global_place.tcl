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

source $::env(FLOW_LIB)/stitch_scan.tcl
