source $::env(FLOW_LIB)/floorplan_util.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr { double([$die dx]) / $dbu }]
set die_height [expr { double([$die dy]) / $dbu }]
set edge $::env(EDGE_MARGIN_UM)
set channel $::env(CHANNEL_UM)

proc size_of { inst } {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { double([$master getWidth]) / $dbu }] [expr { double([$master getHeight]) / $dbu }]]
}

# The lower-left corner rounded up to the site grid, so that a margin to the
# west or south die edge is never cut short.
proc site_ceiling { x y } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set core_x [expr { double([$core xMin]) / $dbu }]
  set core_y [expr { double([$core yMin]) / $dbu }]
  set site_width [expr { double([$site getWidth]) / $dbu }]
  set row_height [expr { double([$site getHeight]) / $dbu }]
  return [list [expr { $core_x + ceil(($x - $core_x) / $site_width - 1e-6) * $site_width }] \
            [expr { $core_y + ceil(($y - $core_y) / $row_height - 1e-6) * $row_height }]]
}

# SLICES
# In a row along the south edge, u_slice0 at the west end.
set slices [macros_of flow_slice]
set reseq [macros_of reseq]
set queues [macros_of fakeregfile_64x64]
if { [llength $slices] != 4 || [llength $reseq] != 1 || [llength $queues] != 4 } {
  utl::error FLW 962 "top floorplan: [llength $slices] slices, [llength $reseq] reseq and [llength $queues] queue macros, expected 4, 1 and 4"
}
set reseq [lindex $reseq 0]
lassign [size_of [lindex $slices 0]] slice_width slice_height
lassign [size_of $reseq] reseq_width reseq_height

# Each partition after the first goes a channel east of the last one's placed
# edge, less 0.05 um and rounded down to the site grid. place_macro can then
# shift it east by half a track for its pins and the channel stays under 10 um.
lassign [site_ceiling $edge $edge] x y
foreach slice $slices {
  place_on_grid $slice $x $y R0
  set x [expr { double([[$slice getBBox] xMax]) / $dbu + $channel - 0.05 }]
}
set slices_east [expr { double([[[lindex $slices end] getBBox] xMax]) / $dbu }]

# RESEQ
# In the north-east corner, under the completion pins, with the ECO margin to
# the north die edge.
set reseq_y [expr { $die_height - $::env(RESEQ_MARGIN_UM) - $reseq_height }]
place_on_grid $reseq $x $reseq_y R0
set reseq_box [$reseq getBBox]
set reseq_x [expr { double([$reseq_box xMin]) / $dbu }]
set reseq_east [expr { $die_width - double([$reseq_box xMax]) / $dbu }]
if { $reseq_x - $slices_east > $channel || $reseq_east < $edge } {
  utl::error FLW 963 [format "top floorplan: %.2f um between u_slice3 and the reseq, %.2f um to the east edge" \
    [expr { $reseq_x - $slices_east }] $reseq_east]
}

# No cells in the margin above the reseq, which keeps its tracks for the
# ECO's completion routes, except in the top six rows of the core. There the
# completion pins' port buffers stand in pin order, right under their pins.
# The rows are cut rather than blocked, because tap cells ignore blockages.
set core [$block getCoreArea]
set margin_x [expr { round(($reseq_x - $channel / 2) * $dbu) }]
set margin_top [expr { [$core yMax] - 6 * [[[lindex [$block getRows] 0] getSite] getHeight] }]
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMin] < [$reseq_box yMax] || [$box yMax] > $margin_top || [$box xMax] <= $margin_x } {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  lassign [$row getOrigin] x y
  set sites [expr { ($margin_x - $x) / $spacing }]
  odb::dbRow_destroy $row
  if { $sites > 0 } {
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites $spacing
  }
}

# CORE QUEUES
# At the foot of the north band, each under the dispatch pins of its four
# cores. The two west macros face east and the two east macros face west,
# towards the result register in the middle of the band.
set band_y [expr { $edge + $slice_height + $::env(BAND_GAP_UM) }]
set dispatch_span [expr { $slices_east - $edge }]
set index 0
foreach queue $queues {
  lassign [size_of $queue] queue_width queue_height
  set centre [expr { $edge + ($index + 0.5) * $dispatch_span / 4 }]
  place_on_grid $queue [expr { $centre - $queue_width / 2 }] $band_y [expr { $index < 2 ? "MY" : "R0" }]
  keep_pin_room $queue 4.0
  incr index
}

# COMPLETION AND EGRESS PINS
# The reseq's pins carry the port names. Each port stands straight above or
# beside its reseq pin, so the base routes run 15 um down and 5 um east.
foreach iterm [$reseq getITerms] {
  set name [[$iterm getMTerm] getName]
  set box [$iterm getBBox]
  if { [string match cpl_* $name] } {
    place_pin -pin_name $name -layer M5 -force_to_die_boundary \
      -location [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] $die_height]
  } elseif { [string match eg_* $name] } {
    place_pin -pin_name $name -layer M4 -force_to_die_boundary \
      -location [list $die_width [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
  }
}

# DISPATCH PINS
# North, above the band, one group per core from core 0 at the west end.
set group_width [expr { $dispatch_span / 16 }]
for { set core 0 } { $core < 16 } { incr core } {
  set ports [list "disp_valid\[$core\]" "disp_ready\[$core\]"]
  for { set bit [expr { 64 * $core }] } { $bit < 64 * ($core + 1) } { incr bit } {
    lappend ports "disp_data\[$bit\]"
  }
  set start [expr { $edge + $core * $group_width }]
  pin_row top $start [expr { $start + $group_width }] $ports
}

# INGRESS PINS
# West, across the band, beside the ingress and hash logic.
pin_row left [expr { $band_y + 1.0 }] [expr { $die_height - 1.0 }] {in_valid in_ready in_data[*]}

# CLOCK, RESET AND SCAN PINS
# The clocks enter in the middle channel of the slice row, beside the top's
# own clk chains, whose flops lie mostly in the north band. Each slice's
# chains sit below it, and the reseq's chains and the axi_clk chain below the
# control region. The AXI reset enters with the AXI pins: from the middle
# channel its one register (axi_rst_q) was placed beside the pin, 220 um from
# the rest of axi_clk's tree, and its clock arrived 137 ps after that clock's
# median at the slow corner (a tree trial on run 39's placement). The top's
# own chains are those of SCAN_CHAIN_MAP, which the scan stitching reads too.
set middle [expr { $edge + 2 * $slice_width + 1.5 * $channel }]
set ports {rst_n clk axi_clk scan_en}
foreach chain [dict get $::env(SCAN_CHAIN_MAP) clk] {
  lappend ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
pin_row bottom [expr { $middle - 3.0 }] [expr { $middle + 3.0 }] $ports

# scan_in and scan_out of chains first to first + count - 1
proc chain_ports { first count } {
  set ports {}
  for { set chain $first } { $chain < $first + $count } { incr chain } {
    lappend ports "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  return $ports
}

# Chains pass through to the partitions in instance order, from chain 0, each
# partition taking as many as it has scan inputs.
proc scan_inputs { inst } {
  set count 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if { [string match {scan_in\[*\]} [$mterm getName]] } {
      incr count
    }
  }
  return $count
}
set first 0
set index 0
foreach slice $slices {
  set count [scan_inputs $slice]
  set start [expr { $edge + $index * ($slice_width + $channel) + $slice_width / 4 }]
  pin_row bottom $start [expr { $start + $slice_width / 2 }] [chain_ports $first $count]
  incr first $count
  incr index
}
set chains [chain_ports $first [scan_inputs $reseq]]
lappend chains {*}[chain_ports [dict get $::env(SCAN_CHAIN_MAP) axi_clk] 1]
pin_row bottom $reseq_x [expr { $reseq_x + $reseq_width / 4 }] $chains

# AXI4-LITE PINS
# South, below the control region.
pin_row bottom [expr { $reseq_x + $reseq_width / 3 }] [expr { $die_width - $edge }] \
  {axi_rst_n s_axi_aw* s_axi_w* s_axi_b* s_axi_ar* s_axi_r*}

check_pins_placed
