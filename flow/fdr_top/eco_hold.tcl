# HOLD ROUND ON THE ECO'S ROUTE
# The top's ECO (flow/lib/eco_route.tcl with flow/fdr_top/eco_clock.tcl) repairs hold on the
# detailed route's extracted wires, after a clock step whose new nets carry only placement
# estimates, and then routes its changes. In run 60 it repaired hold to +14.0 ps; its own
# extraction of the route after it read -4.1 ps at FF, and the final report -2.7 ps at FF on two
# scan inputs of the dispatch (u_dispatch.disp_valid[12] and refill[0] of group 3), each already
# behind a hold buffer, whose capture clock came out later than estimated. This round reads the
# ECO's routed database with the SPEF that the ECO extracted from it, so that every net that
# existed is timed on its own wires, repairs hold to ECO_HOLD_ROUND_MARGIN (ps) with scan enable
# free, as the flow does, routes the changes on the kept wires, fills, and writes
# 5_3_fillcell.odb for 5_route.odb. Its input is never its output, so that it repeats.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set block [ord::get_db_block]
set ::clock_tree_built 1

proc constrain { } {
  read_sdc $::env(BACKEND_SDC)
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
  set_propagated_clock [all_clocks]
}
set_dont_use $::env(DONT_USE_CELLS)

proc report_slack { when } {
  foreach corner $::env(CORNERS) {
    foreach side {max min} {
      set path [lindex [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack] 0]
      utl::info FLW 932 [format "%s: %s %s worst slack %.1f ps" $when $corner \
        [expr { $side == "max" ? "setup" : "hold" }] [get_property $path slack]]
    }
  }
}

proc read_extracted { spef } {
  if { ![file readable $spef] } {
    utl::error FLW 933 "eco hold: no extracted wires $spef"
  }
  # New nets get placement estimates; every routed net reads its extracted wires over them.
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  constrain
}

define_process_corner -ext_model_index 0 X
read_extracted $::env(RESULTS_DIR)/5_2_route_eco.spef
report_slack "eco route"

if { ![info exists ::env(ECO_HOLD_ROUND_MARGIN)] || $::env(ECO_HOLD_ROUND_MARGIN) == "" } {
  utl::error FLW 934 "eco hold: ECO_HOLD_ROUND_MARGIN is not set"
}

# STATE BEFORE
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

global_route -start_incremental

# LATE LEAF CLONES
# The tree step hangs a leaf clone on a far feed through BUFx12 repeaters (leaf_feed_*), one for
# each 60 um. In run 60 axi_main_rst_q, the axi_clk register on the rst_n port, sat behind three
# such repeaters 154 ps after the axi_clk register mean (838.2 ps against 684.0 ps at SS on the
# final wires), and sign-off's port skew read 146.4 ps against 117.6 ps (5% of the period). A
# leaf clone whose latest register arrives more than 100 ps after its clock's register mean is
# hung instead on the input of the nearest of its repeaters whose input arrives at most 75 ps
# after the mean, and the repeaters between, left without a load, are removed.
set late_leaf_ps 100.0
set late_leaf_aim_ps 75.0
proc hold_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}
proc hold_register_mean { clock } {
  set arrivals {}
  foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    if { [$master isBlock] || [string match ICG* [$master getName]] } {
      continue
    }
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  return [expr { [tcl::mathop::+ {*}$arrivals] / double([llength $arrivals]) }]
}
set means [dict create]
foreach clock {clk axi_clk} {
  dict set means $clock [hold_register_mean $clock]
}
set late_leaves 0
foreach clone [$block getInsts] {
  if { ![string match leaf_clone_* [$clone getName]] } {
    continue
  }
  set latest ""
  set clock ""
  foreach iterm [[[$clone findITerm Y] getNet] getITerms] {
    if { ![$iterm isInputSignal] || [[$iterm getMTerm] getName] != "CLK" } {
      continue
    }
    set pin [get_pins [[$iterm getInst] getName]/CLK]
    set clocks [get_property $pin clocks]
    if { [llength $clocks] != 1 } {
      continue
    }
    set name [get_property $clocks full_name]
    if { ![dict exists $means $name] } {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if { $latest == "" || $arrival > $latest } {
      set latest $arrival
      set clock $name
    }
  }
  if { $latest == "" || $latest - [dict get $means $clock] <= $late_leaf_ps } {
    continue
  }
  # the repeaters ahead of the clone, nearest first
  set feeds {}
  set net [[$clone findITerm A] getNet]
  while { 1 } {
    set driver [hold_driver $net]
    if { $driver == "NULL" || ![string match leaf_feed_* [[$driver getInst] getName]]
         || [llength [$net getITerms]] != 2 } {
      break
    }
    lappend feeds [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set aim [expr { [dict get $means $clock] + $late_leaf_aim_ps }]
  set target "NULL"
  set skipped {}
  foreach feed $feeds {
    set input [get_property [get_pins [$feed getName]/A] arrival_max_rise]
    lappend skipped $feed
    if { $input <= $aim } {
      set target $feed
      break
    }
  }
  if { $target == "NULL" } {
    utl::warn FLW 924 [format "eco hold: %s arrives %.1f ps after the %s mean, and no repeater ahead of it\
      arrives within %.1f ps of it" [$clone getName] [expr { $latest - [dict get $means $clock] }] \
      $clock $late_leaf_aim_ps]
    continue
  }
  set feed_net [[$target findITerm A] getNet]
  [$clone findITerm A] disconnect
  [$clone findITerm A] connect $feed_net
  foreach feed $skipped {
    set output [[$feed findITerm Y] getNet]
    odb::dbInst_destroy $feed
    odb::dbNet_destroy $output
  }
  utl::info FLW 923 [format "eco hold: %s, %.1f ps after the %s mean, hung ahead of %d repeaters on %s" \
    [$clone getName] [expr { $latest - [dict get $means $clock] }] $clock [llength $skipped] [$feed_net getName]]
  incr late_leaves
}
if { $late_leaves > 0 } {
  read_extracted $::env(RESULTS_DIR)/5_2_route_eco.spef
  report_slack "after the late leaves"
}

# REPAIR
# The HB delay cells are freed for hold repair only, as in the ECO.
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}]
repair_timing -hold -hold_margin $::env(ECO_HOLD_ROUND_MARGIN)

# LEGALIZE: only new and resized cells move.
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
set changed 0
dict for {name state} $before {
  set inst [$block findInst $name]
  if { $inst == "NULL" || $state != [list [$inst getLocation] [[$inst getMaster] getName]] } {
    incr changed
  }
}
incr changed [expr { [llength [$block getInsts]] - [dict size $before] }]
global_route -end_incremental
utl::info FLW 935 "eco hold: $changed cells new, resized, moved or removed"

# ROUTE
if { $changed > 0 } {
  set report $::env(REPORTS_DIR)/5_4_eco_hold_drc.rpt
  set route_args [list -output_drc $report -verbose 1]
  if { [info exists ::env(DETAILED_ROUTE_END_ITERATION)] && $::env(DETAILED_ROUTE_END_ITERATION) != "" } {
    lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
  }
  detailed_route {*}$route_args
  if { ![file readable $report] } {
    utl::error FLW 936 "eco hold: no detailed route report $report"
  }
  set stream [open $report]
  set markers [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
  if { $markers > 0 } {
    utl::error FLW 937 "eco hold: the route ends with $markers markers ($report)"
  }
  utl::info FLW 938 "eco hold: routed with no marker"
}

# FILL
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_3_fillcell.odb

# SLACK AFTER, on this session's own extraction
set spef $::env(RESULTS_DIR)/5_4_eco_hold.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
constrain
report_slack "after eco hold"
