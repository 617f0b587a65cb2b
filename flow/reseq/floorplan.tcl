source $::env(FLOW_LIB)/floorplan_util.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x1 [expr { double([$core xMin]) / $dbu }]
set core_y1 [expr { double([$core yMin]) / $dbu }]
set core_x2 [expr { double([$core xMax]) / $dbu }]
set core_y2 [expr { double([$core yMax]) / $dbu }]

# WINDOW MACROS
# One row flush with the south edge, in facing pairs: the west macro of a pair is mirrored so that
# both face the channel between them, and neighbouring pairs stand back to back. The channel takes
# whatever width the row leaves.
set windows [macros_of fakeregfile_128x64]
if { [llength $windows] % 2 } {
  utl::error FLW 932 "reseq floorplan: [llength $windows] window macros, expected an even count"
}
set master [[lindex $windows 0] getMaster]
set window_width [expr { double([$master getWidth]) / $dbu }]
set pairs [expr { [llength $windows] / 2 }]
set channel [expr { ($core_x2 - $core_x1 - 2 * $pairs * $window_width) / $pairs }]
if { $channel < 6.0 } {
  utl::error FLW 933 "reseq floorplan: channels of [format %.2f $channel] um between the window macros"
}
utl::info FLW 934 [format "reseq floorplan: %d window pairs with %.2f um channels" $pairs $channel]

# The channels carry the macros' wires up to the logic above the row and hold the buffers of
# the macro pins. A soft blockage over each whole channel keeps the global placer out, and the
# few cells that it still leaves there are moved out before legal placement. Read multiplexers
# pulled in beside the read pins had their wires cross the macro row, where no horizontal
# track is free, and global routing did not converge. A hard blockage would leave a hold
# buffer deep in a channel too far from a legal site.
set x $core_x1
foreach {west east} $windows {
  place_on_grid $west $x $core_y1 MY
  place_on_grid $east [expr { $x + $window_width + $channel }] $core_y1 R0
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  set channel_blockage [odb::dbBlockage_create $block [$west_box xMax] [$west_box yMin] \
    [$east_box xMin] [$west_box yMax]]
  $channel_blockage setSoft
  set x [expr { $x + 2 * $window_width + $channel }]
}

# PINS
# Completion ports on the north edge, egress on the east edge, and the links to the top on the
# west edge.
set die [$block getDieArea]
set die_x1 [expr { double([$die xMin]) / $dbu }]
set die_x2 [expr { double([$die xMax]) / $dbu }]
set die_y1 [expr { double([$die yMin]) / $dbu }]
set die_y2 [expr { double([$die yMax]) / $dbu }]

# Bit k of every core stands side by side, so that each window's write multiplexer for bit k
# draws its 16 inputs from a few microns of the edge. In core order the multiplexers spanned the
# whole width and global routing did not converge. The valid and ready pins stand in the middle.
set cores [llength [get_ports {cpl_valid[*]}]]
set bits [expr { [llength [get_ports {cpl_data[*]}]] / $cores }]
set completion {}
for { set bit 0 } { $bit < $bits } { incr bit } {
  if { $bit == $bits / 2 } {
    for { set core_index 0 } { $core_index < $cores } { incr core_index } {
      lappend completion "cpl_valid\[$core_index\]" "cpl_ready\[$core_index\]"
    }
  }
  for { set core_index 0 } { $core_index < $cores } { incr core_index } {
    lappend completion "cpl_data\[[expr { $bits * $core_index + $bit }]\]"
  }
}
pin_row top [expr { $die_x1 + 1.0 }] [expr { $die_x2 - 1.0 }] $completion

# The west and east pins start 2 um above the window macro row. Beside the row the global placer
# found no room for a port's buffer, and run 46 had 80 port buffers more than 20 um from their
# pins (drop_seq[0]'s 106 um), the pin's wire left to the top.
set row_top [expr { double([[[lindex $windows 0] getBBox] yMax]) / $dbu }]
set pins_y1 [expr { $row_top + 2.0 }]
pin_row right $pins_y1 [expr { $die_y2 - 2.0 }] {eg_valid eg_ready eg_data[*]}

set west_split [expr { $pins_y1 + 0.6 * ($die_y2 - $pins_y1) }]
pin_row left $pins_y1 $west_split {issue_valid issue_port[*] drop_*}
pin_row left $west_split [expr { $west_split + 1.0 }] {clk}
pin_row left [expr { $west_split + 1.0 }] [expr { $die_y2 - 2.0 }] {rst_n rel_valid rel_port[*] ev_* scan_en scan_in[*] scan_out[*]}

check_pins_placed
