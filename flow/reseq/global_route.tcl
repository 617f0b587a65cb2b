# CHANNEL CAPACITY
# The window channels hold no logic, only the macros' wires and a few buffers at the pins, so
# the global router may fill their vertical tracks. At the stock adjustment of 25% the top of
# each channel overflowed with the 300 nets of its two macros.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set windows {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "fakeregfile_128x64" } {
    lappend windows $inst
  }
}
set windows [lsort -command { apply { { a b } { expr { [[$a getBBox] xMin] - [[$b getBBox] xMin] } } } } $windows]
foreach { west east } $windows {
  set box [list [expr { double([[$west getBBox] xMax]) / $dbu }] [expr { double([[$west getBBox] yMin]) / $dbu }] \
    [expr { double([[$east getBBox] xMin]) / $dbu }] [expr { double([[$west getBBox] yMax]) / $dbu }]]
  foreach layer { M3 M5 } {
    set_global_routing_region_adjustment $box -layer $layer -adjustment 0.05
  }
}
