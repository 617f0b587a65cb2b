# HOLD ROUND ON THE ECO'S ROUTE
# The top's ECO (flow/lib/eco_route.tcl with flow/fdr_top/eco_clock.tcl) repairs hold on the
# detailed route's extracted wires, after a clock step whose new nets carry only placement
# estimates, and then routes its changes. In run 60 it repaired hold to +14.0 ps; its own
# extraction of the route after it read -4.1 ps at FF, and the final report -2.7 ps at FF on two
# scan inputs of the dispatch (u_dispatch.disp_valid[12] and refill[0] of group 3), each already
# behind a hold buffer, whose capture clock came out later than estimated. This round reads the
# ECO's routed database with the SPEF that the ECO extracted from it, so that every net that
# existed is timed on its own wires, brings the partitions' clocks back to the top's register
# mean, repairs hold to ECO_HOLD_ROUND_MARGIN (ps) with scan enable free, as the flow does, routes
# the changes on the kept wires, fills, and writes 5_3_fillcell.odb for 5_route.odb. Its input is
# never its output, so that it repeats.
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

# PROCEDURES OF THE ECO'S CLOCK STEP
# Only the proc commands of eco_clock.tcl and eco_access.tcl are taken: sourced whole, they would
# run the clock steps again and wrap detailed_route.
proc source_procs { path names } {
  set stream [open $path]
  set text [read $stream]
  close $stream
  set command ""
  foreach line [split $text \n] {
    append command $line \n
    if { ![info complete $command] } {
      continue
    }
    if { [regexp {^\s*proc\s+(\S+)} $command -> name] && $name in $names } {
      uplevel #0 $command
    }
    set command ""
  }
  foreach name $names {
    if { [info procs ::$name] == "" } {
      utl::error FLW 957 "hold round: no procedure $name in $path"
    }
  }
}
source_procs $::env(BLOCK_DIR)/eco_clock.tcl {eco_clock_ahead eco_clock_mean eco_clock_registers \
                                              report_figure partition_latency}
source_procs $::env(FLOW_LIB)/eco_access.tcl {eco_change_kinds}

proc report_slack { when } {
  foreach corner $::env(CORNERS) {
    foreach side {max min} {
      set path [lindex [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack] 0]
      utl::info FLW 932 [format "%s: %s %s worst slack %.1f ps" $when $corner \
        [expr { $side == "max" ? "setup" : "hold" }] [get_property $path slack]]
    }
  }
}

# NETS NAMED AS INSTANCES
# The clock tree scripts name a buffer and its output net alike. The SPEF names a node inside such
# a net net:N, which the reader takes for pin N of the instance: it warns (STA-1652, "pin
# leaf_delay_32:37 not found", 1,001 times in run 60's round) and drops the node's resistors and
# capacitors. On run 60's ECO database at SS, u_slice0's clock pin read 370.6 ps so and 425.6 ps
# with its net's wires. Such nets take the final stage's suffix here (flow/lib/final_names.tcl),
# and a copy of the ECO's SPEF names them alike in its name map.
proc spef_renamed { spef renamed_spef } {
  set block [ord::get_db_block]
  set renamed [dict create]
  foreach net [$block getNets] {
    set name [$net getName]
    if { [$block findInst $name] != "NULL" && [$block findNet ${name}_net] == "NULL" } {
      $net rename ${name}_net
      dict set renamed $name 1
    }
  }
  set stream [open $spef]
  set text [read $stream]
  close $stream
  set nets [dict create]
  foreach {match index} [regexp -all -inline -line {^\*D_NET (\*\d+) } $text] {
    dict set nets $index 1
  }
  set start [string first "*NAME_MAP\n" $text]
  set end [string first "\n\n" $text $start]
  if { $start < 0 || $end < 0 } {
    utl::error FLW 926 "eco hold: no name map in $spef"
  }
  set lines {}
  foreach line [split [string range $text $start [expr { $end - 1 }]] \n] {
    lassign [split $line] index name
    if { [dict exists $nets $index] && [dict exists $renamed $name] } {
      set line "$index ${name}_net"
    }
    lappend lines $line
  }
  set stream [open $renamed_spef w]
  puts -nonewline $stream [string range $text 0 [expr { $start - 1 }]]
  puts -nonewline $stream [join $lines \n]
  puts -nonewline $stream [string range $text $end end]
  close $stream
  utl::info FLW 927 "eco hold: [dict size $renamed] nets named as instances renamed, in $renamed_spef too"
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
set routed_spef $::env(RESULTS_DIR)/5_4_eco_hold_input.spef
spef_renamed $::env(RESULTS_DIR)/5_2_route_eco.spef $routed_spef
read_extracted $routed_spef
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

# PARTITION CLOCKS
# The ECO's clock step gives a partition BUFx4 delay buffers ahead of its clock driver
# (<instance>_clock) until its flip-flops' mean lies within 10 ps before the top's clk register
# mean. It measures on estimates for its new nets and on a SPEF read as above, and in flat timing
# of run 60 at SS u_slice0's registers came out 27.0 ps after the top's mean and u_reseq's 16.1 ps
# before it. Here each partition is measured on the ECO's wires and brought within 10 ps of the
# mean on either side: a delay buffer is added while it is early and the one nearest the driver
# removed while it is late, each only where the move leaves it nearer the mean, and otherwise the
# nearest delay buffer takes the size that brings it nearest.
#
# A partition's flip-flop mean is taken as the ECO takes it (partition_latency).
set partition_aim_ps 10.0
set partition_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L
                     BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R
                     BUFx4_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R}

# delay buffers ahead of a partition's clock driver, nearest first
proc partition_delays { inst } {
  set block [ord::get_db_block]
  set delays {}
  set net [[[$block findInst [$inst getName]_clock] findITerm A] getNet]
  while { [llength [$net getITerms]] == 2 } {
    set driver [hold_driver $net]
    if { $driver == "NULL" || ![string match eco_*_partition_delay_* [[$driver getInst] getName]] } {
      break
    }
    lappend delays [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $delays
}

proc partition_gap { entry target } {
  lassign $entry inst latency
  return [expr { [get_property [get_pins [$inst getName]/clk] arrival_max_rise] + $latency - $target }]
}

proc partition_levels { partitions when } {
  set target [eco_clock_mean [eco_clock_registers clk]]
  foreach entry $partitions {
    set gap [partition_gap $entry $target]
    utl::info FLW 925 [format "eco hold: %s: %s flip-flops %.1f ps, %+.1f ps from the top's clk register mean %.1f ps" \
      $when [[lindex $entry 0] getName] [expr { $target + $gap }] $gap $target]
  }
  return $target
}

proc partition_resize { entry buffer target } {
  set original [[$buffer getMaster] getName]
  set best $original
  set best_gap [partition_gap $entry $target]
  foreach size $::partition_sizes {
    $buffer swapMaster [[ord::get_db] findMaster $size]
    set trial [partition_gap $entry $target]
    if { abs($trial) < abs($best_gap) } {
      set best $size
      set best_gap $trial
    }
  }
  $buffer swapMaster [[ord::get_db] findMaster $best]
  return [expr { $best != $original }]
}

proc hold_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

set partitions {}
set latency_of [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![[$inst getMaster] isBlock] || $master ni $::env(HELD_PARTITIONS) } {
    continue
  }
  if { ![dict exists $latency_of $master] } {
    dict set latency_of $master [partition_latency $master]
  }
  if { [$block findInst [$inst getName]_clock] == "NULL" } {
    utl::error FLW 981 "eco hold: no clock driver [$inst getName]_clock for partition [$inst getName]"
  }
  lappend partitions [list $inst [dict get $latency_of $master]]
}

set target [partition_levels $partitions "routed"]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set added 0
set removed 0
set resized 0
for { set round 0 } { $round < 8 } { incr round } {
  set moves 0
  foreach entry $partitions {
    set inst [lindex $entry 0]
    set gap [partition_gap $entry $target]
    if { abs($gap) <= $partition_aim_ps } {
      continue
    }
    set delays [partition_delays $inst]
    set nearest [lindex $delays 0]

    # remove
    if { $gap > 0 && $nearest != "" } {
      set delay [expr { [get_property [get_pins [$nearest getName]/Y] arrival_max_rise]
                        - [get_property [get_pins [$nearest getName]/A] arrival_max_rise] }]
      if { abs($gap - $delay) < $gap } {
        set output [[$nearest findITerm Y] getNet]
        set input [[$nearest findITerm A] getNet]
        set loads [lsearch -all -inline -not [$output getITerms] [$nearest findITerm Y]]
        odb::dbInst_destroy $nearest
        odb::dbNet_destroy $output
        foreach iterm $loads {
          $iterm connect $input
        }
        incr removed
        incr moves
        continue
      }
    }

    # add, kept only where it brings the partition nearer
    if { $gap < 0 } {
      set driver [$block findInst [$inst getName]_clock]
      set name eco_hold_partition_delay_$added
      set buffer [eco_clock_ahead [$driver findITerm A] $buffer_master $name]
      [[$buffer findITerm Y] getNet] rename ${name}_net
      if { abs([partition_gap $entry $target]) < abs($gap) } {
        incr added
        incr moves
        continue
      }
      set output [[$buffer findITerm Y] getNet]
      set input [[$buffer findITerm A] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      [$driver findITerm A] connect $input
      set delays [partition_delays $inst]
      set nearest [lindex $delays 0]
    }

    # resize
    if { $nearest == "" } {
      utl::warn FLW 919 [format "eco hold: %s lies %+.1f ps from the top's clk register mean, with no delay buffer to move" \
        [$inst getName] $gap]
      continue
    }
    if { [partition_resize $entry $nearest $target] } {
      incr resized
      incr moves
    }
  }
  if { $moves == 0 } {
    break
  }
}

# Every partition's nearest delay buffer then takes the size that brings it nearest the mean. In
# the round on run 60's ECO database without this step, u_reseq was left at +7.9 ps with a new
# BUFx4, and flat timing at FF read -3.3 ps of hold from the top's cpl_valid[13] into it.
foreach entry $partitions {
  set nearest [lindex [partition_delays [lindex $entry 0]] 0]
  if { $nearest != "" && [partition_resize $entry $nearest $target] } {
    incr resized
  }
}
utl::info FLW 912 "eco hold: partition clocks: $added delay buffers added, $removed removed, $resized resized"
if { $added + $removed + $resized > 0 } {
  read_extracted $routed_spef
  partition_levels $partitions "after the partition clocks"
  report_slack "after the partition clocks"
}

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
  read_extracted $routed_spef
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

# CHANGES
# New cells are counted by name: counted as the difference in cell count, a removed cell cancelled
# a new one.
set changed 0
dict for {name state} $before {
  set inst [$block findInst $name]
  if { $inst == "NULL" || $state != [list [$inst getLocation] [[$inst getMaster] getName]] } {
    incr changed
  }
}
foreach inst [$block getInsts] {
  if { ![dict exists $before [$inst getName]] } {
    incr changed
  }
}
global_route -end_incremental
eco_change_kinds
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
partition_levels $partitions "after eco hold"
