# The whole buffer list of global placement (flow/fdr_top/pre_global_place.tcl) ends here.
whole_buffer_list 0

# Port buffers move beside their pins before the scan chains are stitched by location.
source $::env(FLOW_LIB)/port_buffers.tcl
pull_port_buffers 15.0

# AXI RESET REGISTER
# The axi_clk register on rst_n moves to the other axi_clk registers' centroid before the chains
# are stitched. Beside its pin, some 250 um west of the AXI slave, the tree hung it on a far feed
# through three repeaters, 120.2 ps after the axi_clk register mean at SS in run 60's sign-off
# against 117.6 ps. The long wire from the pin is left to repair, inside rst_n's input budget.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reset_registers {}
foreach pin [get_fanout -from [get_ports rst_n] -endpoints_only -flat] {
  lappend reset_registers [get_full_name [get_cells -of_objects $pin]]
}
set moving {}
set x_sum 0.0
set y_sum 0.0
set count 0
foreach cell [get_cells [all_registers -clock axi_clk]] {
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  if { [$master isBlock] || [string match ICG* [$master getName]] } {
    continue
  }
  if { [get_full_name $cell] in $reset_registers } {
    lappend moving $inst
    continue
  }
  set box [$inst getBBox]
  set x_sum [expr { $x_sum + ([$box xMin] + [$box xMax]) / 2.0 }]
  set y_sum [expr { $y_sum + ([$box yMin] + [$box yMax]) / 2.0 }]
  incr count
}
if { [llength $moving] == 0 || $count == 0 } {
  error "axi reset: [llength $moving] axi_clk registers on rst_n, $count others"
}
set x_centre [expr { $x_sum / $count }]
set y_centre [expr { $y_sum / $count }]
foreach inst $moving {
  set master [$inst getMaster]
  $inst setLocation [expr { round($x_centre - [$master getWidth] / 2) }] \
    [expr { round($y_centre - [$master getHeight] / 2) }]
  $inst setPlacementStatus PLACED
  puts [format "axi reset: %s to (%.1f, %.1f) um, the centroid of %d axi_clk registers" \
    [$inst getName] [expr { $x_centre / $dbu }] [expr { $y_centre / $dbu }] $count]
}

source $::env(FLOW_LIB)/stitch_scan.tcl

# SPARE BUFFERS
# The ECO wires each moved completion port through one of these, so that it
# adds no cell. They stand in a strip along the east edge below the reseq,
# inputs tied low in groups, and are dont_touch so that repair leaves them.
set die [$block getDieArea]
set reseq ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "reseq"} {
    set reseq $inst
  }
}
if {$reseq eq ""} {
  error "spares: no reseq instance"
}
set spare_master [[ord::get_db] findMaster $::env(SPARE_CELL)]
set tie_master [[ord::get_db] findMaster $::env(SPARE_TIE_CELL)]
proc signal_pin {master direction} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq $direction} {
      return [$mterm getName]
    }
  }
  error "spares: [$master getName] has no $direction pin"
}
set spare_input [signal_pin $spare_master INPUT]
set tie_output [signal_pin $tie_master OUTPUT]

set strip_width 30.0
set edge_margin 5.0
set x_max [expr {[$die xMax] / double($dbu) - $edge_margin}]
set x_min [expr {$x_max - $strip_width}]
set y_min [expr {[$die yMin] / double($dbu) + $edge_margin}]
set y_max [expr {[[$reseq getBBox] yMin] / double($dbu) - $edge_margin}]

set count $::env(SPARE_BUFFERS)
set group 16
set columns 10
set rows [expr {int(ceil(double($count) / $columns))}]
set x_step [expr {$strip_width / $columns}]
set y_step [expr {($y_max - $y_min) / $rows}]

set ties {}
set tie_nets {}
set spares {}
for {set index 0} {$index < $count} {incr index} {
  if {$index % $group == 0} {
    set tie [odb::dbInst_create $block $tie_master [format spare_tie_%03d [expr {$index / $group}]]]
    set tie_net [odb::dbNet_create $block [format spare_tie_net_%03d [expr {$index / $group}]]]
    [$tie findITerm $tie_output] connect $tie_net
    lappend ties $tie
    lappend tie_nets $tie_net
    set tie_x [expr {$x_min + ($index % $columns) * $x_step}]
    set tie_y [expr {$y_min + ($index / $columns) * $y_step + $y_step / 2}]
    $tie setLocation [expr {round($tie_x * $dbu)}] [expr {round($tie_y * $dbu)}]
    $tie setPlacementStatus PLACED
  }
  set spare [odb::dbInst_create $block $spare_master [format spare_buffer_%04d $index]]
  [$spare findITerm $spare_input] connect $tie_net
  set x [expr {$x_min + ($index % $columns + 0.5) * $x_step}]
  set y [expr {$y_min + ($index / $columns) * $y_step}]
  $spare setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $spare setPlacementStatus PLACED
  lappend spares $spare
}

# Supplies are joined before dont_touch is set, because global_connect
# leaves dont_touch cells alone.
global_connect
foreach object [concat $spares $ties $tie_nets] {
  $object setDoNotTouch 1
}
puts "spares: $count $::env(SPARE_CELL) in x [format %.1f-%.1f $x_min $x_max] y [format %.1f-%.1f $y_min $y_max] um"
