# Run 56's ECO route on the kept wires stopped in its third iteration, 1 h 5 min in, with
# "[ERROR DRT-1231] Pin u_registers.g_counter[12].count[15]$_SDFF_PN0_/SE does not have access
# point", on a net that the ECO had not touched. The ECO's detailed route (flow/lib/eco_route.tcl)
# is therefore wrapped: its output is kept, and when it stops on DRT-1231 each named pin's
# net loses its wires and the route runs again, three times at most. A pin named again in a
# later attempt has lost its own net's wires already, so the fault lies in what surrounds it:
# then every net with a pin on a cell within ECO_ACCESS_UM (2 um) of its cell loses its wires
# too. Any other error stops the stage as before. The database holds the name escaped, as the
# router prints it.
#
# Before the first attempt the wrapper counts the ECO's changes by kind against the state that
# eco_route.tcl recorded before its clock step (::before): run 56's ECO counted 1,196 cells new,
# resized, moved or removed, of which only 236 were new or resized, and the rest were not read.
set ::eco_access_um 2.0

proc eco_change_kinds { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set new 0
  set resized 0
  set moved 0
  set moved_masters [dict create]
  set distance 0.0
  set farthest 0.0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $::before $name] } {
      incr new
      continue
    }
    lassign [dict get $::before $name] location master
    if { $master != [[$inst getMaster] getName] } {
      incr resized
      continue
    }
    if { $location != [$inst getLocation] } {
      incr moved
      dict incr moved_masters $master
      lassign $location x y
      lassign [$inst getLocation] nx ny
      set d [expr { double(abs($nx - $x) + abs($ny - $y)) / $dbu }]
      set distance [expr { $distance + $d }]
      set farthest [expr { max($farthest, $d) }]
    }
  }
  set removed 0
  dict for {name state} $::before {
    if { [$block findInst $name] == "NULL" } {
      incr removed
    }
  }
  set masters {}
  foreach {master count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $moved_masters] 0 9] {
    lappend masters "$master $count"
  }
  utl::info FLW 909 [format "eco changes: %d new, %d resized, %d moved (%.1f um on average, %.1f um at most; %s), %d removed" \
    $new $resized $moved [expr { $moved ? $distance / $moved : 0.0 }] $farthest [join $masters ", "] $removed]
}

proc eco_destroy_wires { net } {
  if { [$net getWire] == "NULL" || [$net isSpecial] } {
    return 0
  }
  odb::dbWire_destroy [$net getWire]
  return 1
}

# every net with a pin on a cell whose outline lies within ::eco_access_um of the cell's
proc eco_destroy_around { inst } {
  set block [ord::get_db_block]
  set margin [expr { round($::eco_access_um * [$block getDbUnitsPerMicron]) }]
  set box [$inst getBBox]
  set x0 [expr { [$box xMin] - $margin }]
  set y0 [expr { [$box yMin] - $margin }]
  set x1 [expr { [$box xMax] + $margin }]
  set y1 [expr { [$box yMax] + $margin }]
  set destroyed 0
  set cells 0
  foreach other [$block getInsts] {
    set obox [$other getBBox]
    if { [$obox xMax] < $x0 || [$obox xMin] > $x1 || [$obox yMax] < $y0 || [$obox yMin] > $y1
         || [[$other getMaster] isBlock] } {
      continue
    }
    incr cells
    foreach iterm [$other getITerms] {
      if { [$iterm getNet] != "NULL" } {
        incr destroyed [eco_destroy_wires [$iterm getNet]]
      }
    }
  }
  return [list $cells $destroyed]
}

rename detailed_route eco_stock_detailed_route
proc detailed_route { args } {
  set block [ord::get_db_block]
  if { [info exists ::before] } {
    eco_change_kinds
  } else {
    utl::warn FLW 905 "eco: no state before the ECO (::before), its changes are not counted by kind"
  }
  set named [dict create]
  for { set attempt 1 } { 1 } { incr attempt } {
    utl::teeStringBegin
    set failed [catch { eco_stock_detailed_route {*}$args } message options]
    set output [utl::teeStringEnd]
    if { !$failed } {
      return
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
    if { [string first DRT-1231 $message] < 0 || [llength $pins] == 0 || $attempt > 3 } {
      return -options $options $message
    }
    foreach {match pin} $pins {
      # the router prints the name as the database holds it, brackets escaped
      set name $pin
      set slash [string last / $name]
      set inst [$block findInst [string range $name 0 [expr { $slash - 1 }]]]
      if { $inst == "NULL" } {
        utl::error FLW 907 "eco: no instance for the pin $name of DRT-1231"
      }
      set iterm [$inst findITerm [string range $name [expr { $slash + 1 }] end]]
      if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
        utl::error FLW 907 "eco: no net on the pin $name of DRT-1231"
      }
      set net [$iterm getNet]
      eco_destroy_wires $net
      utl::warn FLW 908 "eco: route attempt $attempt stopped on $name without access point,\
        wires of [$net getName] destroyed"
      if { [dict exists $named $name] } {
        lassign [eco_destroy_around $inst] cells destroyed
        utl::warn FLW 906 "eco: $name named again: wires of $destroyed nets on $cells cells\
          within $::eco_access_um um destroyed"
      }
      dict set named $name $attempt
    }
  }
}
