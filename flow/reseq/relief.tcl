# ROUTING RELIEF
# A partial placement blockage lowers the cell density where the detailed route stalled (runs 27
# and 31). There the crossbar's horizontal wires, about 200 global-route guides in 5 um of height
# across x 70 um (run 31), fill the M2 and M4 tracks that the global router counts, and the
# cells' own pin access takes the rest of M2. LOGIC_RELIEF_REGION gives x1 y1 x2 y2 in microns
# and the highest density in percent that the global placer may reach there.
# The blockage lives in the global placement session only (flow/reseq/global_place.tcl removes
# it): the detailed placer takes any placement blockage as a hard one, and with it in the
# database it failed its row check on the taps inside the region (DPL-0033).
if { [info exists ::env(LOGIC_RELIEF_REGION)] && $::env(LOGIC_RELIEF_REGION) != "" } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign $::env(LOGIC_RELIEF_REGION) relief_x1 relief_y1 relief_x2 relief_y2 relief_density
  set relief [odb::dbBlockage_create $block [expr { round($relief_x1 * $dbu) }] \
    [expr { round($relief_y1 * $dbu) }] [expr { round($relief_x2 * $dbu) }] \
    [expr { round($relief_y2 * $dbu) }]]
  $relief setMaxDensity $relief_density
  utl::info FLW 936 "reseq placement: cells at most $relief_density% dense in\
    $relief_x1 $relief_y1 $relief_x2 $relief_y2 um"
}
