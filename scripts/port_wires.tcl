# Port wire report: for every signal port of a level, the cells on the port's own net and the
# Manhattan distance from the pin to the farthest of them, longest first. A report, not a check.
# usage: DB=level.odb [COUNT=20] openroad -no_init -exit scripts/port_wires.tcl
if { ![info exists ::env(DB)] } {
  error "port_wires: set DB to a database"
}
read_db $::env(DB)
set count [expr { [info exists ::env(COUNT)] ? $::env(COUNT) : 20 }]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rows {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net == "NULL" || [$net getSigType] ne "SIGNAL" } {
    continue
  }
  set box [$bterm getBBox]
  set pin_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set pin_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set far 0
  set cells {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] found x y
    if { !$found } {
      set ibox [$inst getBBox]
      set x [expr { ([$ibox xMin] + [$ibox xMax]) / 2 }]
      set y [expr { ([$ibox yMin] + [$ibox yMax]) / 2 }]
    }
    set far [expr { max($far, abs($x - $pin_x) + abs($y - $pin_y)) }]
    lappend cells "[$inst getName]([[$inst getMaster] getName])"
  }
  lappend rows [list [expr { double($far) / $dbu }] [$bterm getName] [llength $cells] [join [lrange $cells 0 2] " "]]
}
set rows [lsort -real -decreasing -index 0 $rows]
set over20 0
foreach row $rows {
  if { [lindex $row 0] > 20.0 } {
    incr over20
  }
}
puts [format "port wires: %d signal ports, %d with a cell more than 20 um from the pin" [llength $rows] $over20]
foreach row [lrange $rows 0 [expr { $count - 1 }]] {
  lassign $row far name cells names
  puts [format "%8.1f um  %-24s %3d cells  %s" $far $name $cells $names]
}
