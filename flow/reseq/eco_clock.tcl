# CLOCK ROOT WIRES AGAINST THE SUPPLY
# Sourced by flow/lib/eco_route.tcl (ECO_CLOCK_TCL, set in flow/reseq/eco.mk) on the detailed
# route's database, before the repair.
#
# Run 52's detailed route ended after 14 iterations with 2 markers, both M4 spacing between VDD
# and a clock root wire (clknet_0_gen_input[11] and [12].u_input.gated_clk) at x 47.0 um,
# y 85.0 to 86.7 um, where the VDD strap on M5 steps down to the M2 rails through via stacks.
# The root wires carry the clock tree's non-default rule (double spacing) and the partition's
# clock wires stay on M4 (MIN_CLK_ROUTING_LAYER and MAX_ROUTING_LAYER), so a root wire that
# crosses the strap passes the stacks' M4 landings closer than its rule allows, and the last
# iterations moved neither marker. Runs 34 and 43 had the same marker on
# clknet_0_gen_input[10].u_input.gated_clk.
#
# Each net that a marker of the detailed route sets against a supply net, and that carries a
# non-default rule, loses the rule and its wires here. The incremental route of the ECO draws it
# again at the default spacing, at which the other M4 wires cross the same stacks.
# A report line that is not read, or a marker without its nets, stops the stage.

set report $::env(REPORTS_DIR)/5_route_drc.rpt
if { ![file readable $report] } {
  utl::error FLW 950 "eco clock: no detailed route report $report"
}
set stream [open $report]
set lines [split [read $stream] "\n"]
close $stream

# Each marker is a "violation type" line, a "srcs" line and a "bbox" line.
set markers {}
set marker {}
foreach line $lines {
  set line [string trim $line]
  if { $line == "" } {
    continue
  }
  if { [regexp {^violation type: (.*)$} $line -> type] } {
    if { $marker != {} } {
      lappend markers $marker
    }
    set marker [dict create type $type srcs {} bbox {}]
  } elseif { [regexp {^srcs:(.*)$} $line -> srcs] && $marker != {} } {
    dict set marker srcs [string trim $srcs]
  } elseif { [regexp {^bbox = (.*)$} $line -> bbox] && $marker != {} } {
    dict set marker bbox $bbox
  } elseif { [regexp {^(comment|cost):} $line] && $marker != {} } {
    continue
  } else {
    utl::error FLW 951 "eco clock: line not read in $report: $line"
  }
}
if { $marker != {} } {
  lappend markers $marker
}

set released 0
foreach marker $markers {
  if { [dict get $marker srcs] == "" || [dict get $marker bbox] == "" } {
    utl::error FLW 952 "eco clock: a marker of $report without its sources or place"
  }
  set supply 0
  set ruled {}
  # The report escapes the brackets of a name as the database keeps them, so the sources are
  # split on white space, not read as a Tcl list.
  foreach src [regexp -all -inline {\S+} [dict get $marker srcs]] {
    if { ![regexp {^net:(.+)$} $src -> name] } {
      continue
    }
    set net [$block findNet $name]
    if { $net == "NULL" } {
      utl::error FLW 953 "eco clock: net $name of a marker in $report not found"
    }
    if { [$net getSigType] == "POWER" || [$net getSigType] == "GROUND" } {
      set supply 1
    } elseif { [$net getNonDefaultRule] != "NULL" } {
      lappend ruled $net
    }
  }
  if { !$supply } {
    continue
  }
  foreach net $ruled {
    if { [$net getNonDefaultRule] == "NULL" } {
      continue
    }
    utl::info FLW 954 "eco clock: [$net getName] drawn again at default spacing\
      ([dict get $marker type] against a supply at [dict get $marker bbox])"
    $net setNonDefaultRule NULL
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    incr released
  }
}
utl::info FLW 955 "eco clock: [llength $markers] markers read, $released clock nets released"
