source $::env(FLOW_LIB)/prepare_floorplan.tcl

# DIE
# Four slices and the reseq in a row with channels between them and a margin
# to each die edge. The north band and its gap sit above the slices.
proc master_size { name } {
  set master [[ord::get_db] findMaster $name]
  if { $master == "NULL" } {
    utl::error FLW 960 "top floorplan: no abstract for $name"
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { double([$master getWidth]) / $dbu }] [expr { double([$master getHeight]) / $dbu }]]
}

lassign [master_size flow_slice] slice_width slice_height
lassign [master_size reseq] reseq_width reseq_height
set edge $::env(EDGE_MARGIN_UM)
set width [expr { 2 * $edge + 4 * $slice_width + 4 * $::env(CHANNEL_UM) + $reseq_width }]
set height [expr { $edge + $slice_height + $::env(BAND_GAP_UM) + $::env(BAND_DEPTH_UM) }]
set width [expr { ceil($width * 100) / 100 }]
set height [expr { ceil($height * 100) / 100 }]
set margin $::env(CORE_MARGIN_UM)
set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $width $height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin $margin \
  [expr { $width - $margin }] [expr { $height - $margin }]]
utl::info FLW 961 [format "top die: %.2f x %.2f um from slices of %.2f x %.2f um and a reseq of %.2f x %.2f um" \
  $width $height $slice_width $slice_height $reseq_width $reseq_height]
