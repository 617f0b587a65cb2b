# ECO AFTER DETAILED ROUTING
# Slew, load and hold read on extracted wires differ from their estimates at global route (run 20:
# five pins over the slew limit once routed). This step reads the detailed route's own database
# (5_2_route_drt.odb) with the SPEF that the stage's first session extracted from it
# (flow/lib/eco_extract.tcl), repairs what is over a limit there, legalizing only the new and
# resized cells, and writes 5_2_route.odb for the fillers. One that needs nothing is copied
# unchanged.
#
# A database that changed is routed again in one of two ways. By default every wire is destroyed
# and the whole block is routed again from fresh guides: run 26, whose session had extracted the
# wires itself and lost the router's patches, reported 849,726 violations at 80% of its first
# pass when only the touched nets' wires were destroyed. With ECO_ROUTE_INCREMENTAL = 1 the
# routed wires stay, since this session no longer extracts them: only the nets whose pins changed
# or moved lose theirs, and the detailed router routes them and repairs the markers that the
# route left. The incremental global route already destroys the wires of the nets that the repair
# touched (a moved cell of the reseq lost its five nets' wires at -end_incremental), so the loop
# below found none left in the runs so far (FLW 998). It stays for a net that the global router
# did not mark. If that route ends with more markers than the detailed route it started from, the
# detailed route's database is kept and the repair is dropped (FLW 995).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_drt.odb 5_1_grt.sdc
set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(FLOW_LIB)/final_names.tcl

# The mode file measures its port budgets against the registers' mean clock arrival when it is
# read, so it is read again once the extracted wires are in: read before them, the top's ECO of
# run 35 repaired hold to +7.6 ps at FF while sign-off, with budgets from the extracted tree,
# read -3.1 ps on three AXI inputs.
proc constrain { } {
  read_sdc $::env(BACKEND_SDC)
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
  set_propagated_clock [all_clocks]
}
constrain
# A session of its own starts with every cell usable, so the flow's excluded cells are set again.
set_dont_use $::env(DONT_USE_CELLS)

proc extract_routed { } {
  set spef $::env(RESULTS_DIR)/5_2_route_eco.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  constrain
}

proc report_slack { when } {
  foreach corner $::env(CORNERS) {
    foreach side {max min} {
      set path [lindex [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack] 0]
      utl::info FLW 992 [format "%s: %s %s worst slack %.1f ps" $when $corner \
        [expr { $side == "max" ? "setup" : "hold" }] [get_property $path slack]]
    }
  }
}

define_process_corner -ext_model_index 0 X
# The extracted SPEF covers the nets of the route only. Read alone, it left every net that the
# repair below creates with no wire at all: on the reseq of run 45, the 47 nets of the repair's
# buffers were sized on their pins' load (0.00 fF of wire each), and one of them (net7327,
# 13 loads) came out of the route at 36.8 fF and 347.9 ps against the 320 ps limit. With
# placement estimates set first, the same repair on the same database gave its 51 new nets 0.30
# to 20.24 fF of wire (median 9.54 fF), while the SPEF read over the estimates stands for every
# net of the route: the routed slacks read the same either way (setup +6.2 ps, hold +26.3 ps at
# SS; +220.8 ps and +5.7 ps at FF).
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route_drt.spef
}
constrain
report_slack "routed"

proc keep_routed { } {
  file copy -force $::env(RESULTS_DIR)/5_2_route_drt.odb $::env(RESULTS_DIR)/5_2_route.odb
}

# ECO_REPORT_ONLY keeps a route that did not converge: routed again whole, it would take as long
# and leave as many markers.
if { [info exists ::env(ECO_REPORT_ONLY)] && $::env(ECO_REPORT_ONLY) } {
  utl::warn FLW 994 "eco: $::env(DESIGN_NAME) is reported only"
  keep_routed
  exit
}

# STATE BEFORE
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# CLOCKS
# A level's own clock step on the extracted wires (ECO_CLOCK_TCL), ahead of the repair.
if { [info exists ::env(ECO_CLOCK_TCL)] && $::env(ECO_CLOCK_TCL) != "" } {
  source $::env(ECO_CLOCK_TCL)
}

# REPAIR
# ECO_SLEW_MARGIN and ECO_HOLD_MARGIN (percent of the slew limit, ps of hold) leave room for the
# wires that the whole route after the repair redraws: on the top of run 33, with no margin, 8
# pins came out at up to 348 ps against the 320 ps limit, and hold at -7.1 ps where the ECO had
# read -3.6 ps. Both are 0 unless the level sets them.
proc eco_setting { name } {
  if { [info exists ::env($name)] && $::env($name) != "" } {
    return $::env($name)
  }
  return 0
}
global_route -start_incremental
repair_design -slew_margin [eco_setting ECO_SLEW_MARGIN] -cap_margin 0
# ECO_SETUP_MARGIN (ps), where a level sets it, repairs setup too: the top's run 33 read +1.0 ps
# at SS on the extracted route and -2.4 ps at sign-off, on a path that the flow last repaired
# at global route.
if { [eco_setting ECO_SETUP_MARGIN] > 0 } {
  repair_timing -setup -setup_margin [eco_setting ECO_SETUP_MARGIN]
}
# A level's clock step that edits the tree (ECO_LATE_CLOCK_TCL) runs inside the repair's
# incremental route, ahead of the hold repair. Run ahead of the route session, the edits of run
# 66's slice stopped the setup repair on GRT-0703, with or without a route session of their own.
if { [info exists ::env(ECO_LATE_CLOCK_TCL)] && $::env(ECO_LATE_CLOCK_TCL) != "" } {
  source $::env(ECO_LATE_CLOCK_TCL)
}
# The HB delay cells are freed for hold repair only. Left free, they were taken as wire buffers
# on the top's AXI read path, three of them for 615 ps (run 33: -267.9 ps).
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}]
repair_timing -hold -hold_margin [eco_setting ECO_HOLD_MARGIN]

# LEGALIZE
# Only new and resized cells move: every other cell is locked around the legalizer.
source $::env(FLOW_LIB)/pin_padding.tcl
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [$inst getPlacementStatus] == "PLACED"
       && [lindex [dict get $before $name] 1] == [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# CHANGES
# A cell that the clock step or the repair removed is a change too, and so is each pin that the
# level's clock step moved onto another net (::eco_clock_changes).
set changed [expr { [info exists ::eco_clock_changes] ? $::eco_clock_changes : 0 }]
dict for {name state} $before {
  if { [$block findInst $name] == "NULL" } {
    incr changed
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name]
       && [dict get $before $name] == [list [$inst getLocation] [[$inst getMaster] getName]] } {
    continue
  }
  incr changed
}
global_route -end_incremental
utl::info FLW 993 "eco: $changed cells new, resized, moved or removed"

# Markers in a detailed router's report; a report that is missing or unreadable stops the stage.
proc route_markers { report } {
  if { ![file readable $report] } {
    utl::error FLW 996 "eco: no detailed route report $report"
  }
  set stream [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
  return $count
}

set incremental [expr { [eco_setting ECO_ROUTE_INCREMENTAL] == 1 }]
if { $incremental } {
  set route_markers_before [route_markers $::env(REPORTS_DIR)/5_route_drc.rpt]
  utl::info FLW 997 "eco: incremental route from $route_markers_before markers"
}
if { $changed == 0 && (!$incremental || $route_markers_before == 0) } {
  keep_routed
  exit
}
set destroyed 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getWire] == "NULL" } {
    continue
  }
  if { $incremental } {
    set touched 0
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]
      if { ![dict exists $before $name]
           || [dict get $before $name] != [list [[$iterm getInst] getLocation] [[[$iterm getInst] getMaster] getName]] } {
        set touched 1
        break
      }
    }
    if { !$touched } {
      continue
    }
  }
  odb::dbWire_destroy [$net getWire]
  incr destroyed
}
set unrouted 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] == "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    incr unrouted
  }
}
utl::info FLW 998 "eco: wires of $destroyed nets destroyed, $unrouted nets without wires"

# DETAILED ROUTE
set route_args [list -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt -verbose 1]
if { [info exists ::env(OR_SEED)] } {
  lappend route_args -or_seed $::env(OR_SEED)
}
# The level's cut on detailed routing iterations holds for this route too.
if { [info exists ::env(DETAILED_ROUTE_END_ITERATION)] && $::env(DETAILED_ROUTE_END_ITERATION) != "" } {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args
if { $incremental } {
  set route_markers_after [route_markers $::env(REPORTS_DIR)/5_2_eco_drc.rpt]
  if { $route_markers_after > $route_markers_before } {
    utl::warn FLW 995 "eco: the incremental route ends with $route_markers_after markers,\
      the detailed route had $route_markers_before: its database is kept, without the repair"
    keep_routed
    exit
  }
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
extract_routed
report_slack "after eco"
