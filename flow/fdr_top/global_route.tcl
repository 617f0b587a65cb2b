source $::env(BLOCK_DIR)/buffer_sizes.tcl

# M7 OVER THE RESEQ
# The ECO revision's completion routes climb over the reseq on M7, so the base
# may use at most 20% of M7 there. The global router loses 80% of its M7
# capacity over the reseq outline, and the detailed router follows its guides.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "reseq" } {
    set box [$inst getBBox]
    set_global_routing_region_adjustment \
      [list [expr { double([$box xMin]) / $dbu }] [expr { double([$box yMin]) / $dbu }] \
        [expr { double([$box xMax]) / $dbu }] [expr { double([$box yMax]) / $dbu }]] \
      -layer M7 -adjustment 0.8
  }
}
