source $::env(BLOCK_DIR)/buffer_sizes.tcl

# CLOCK BALANCE ON THE EXTRACTED ROUTE
# Sourced by the ECO stage (flow/lib/eco_route.tcl) on the detailed route's extracted wires,
# ahead of its repair. The tree step balanced the top on placement wires, and routed the arrivals
# came out otherwise: in run 33 the top's clk registers arrived 588 to 714 ps at the slow corner
# (median 636 ps), the reseq's flip-flops at a mean of 563 ps and the slices' at 595 to 623 ps, and
# the clock arrival over the whole hierarchy spread 131 ps against the 100 ps limit
# (scripts/flat_timing.sh). Two steps, each measured on the extracted wires:
# - a leaf that clocks registers only and arrives more than 25 ps before clk's median gets BUFx4
#   delay buffers ahead of its driver until it is within 15 ps (four rounds at most);
# - a partition whose flip-flops' mean (below) lies more than 10 ps before the top's clk register mean
#   gets BUFx4 delay buffers ahead of its clock driver until within 10 ps (eight rounds at most).
# New nets carry no extracted wires in this session, so the figures here are estimates; the
# route after the ECO and the final report measure them again.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

proc eco_clock_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

# a buffer between a pin and the net that drives it, beside the pin
proc eco_clock_ahead { iterm master name } {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block $master $name]
  set driven [odb::dbNet_create $block $name]
  $driven setSigType CLOCK
  $iterm disconnect
  $iterm connect $driven
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $driven
  $buffer setLocation {*}[[$iterm getInst] getLocation]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# {net {arrivals}} of the leaves of the top's own registers of a clock whose loads are all
# register clock pins (besides the tree builder's dummy loads) and whose driver is a buffer
proc eco_clock_leaves { clock } {
  set leaves [dict create]
  foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
    set load [sta::sta_to_db_pin $pin]
    set master [[$load getInst] getMaster]
    if { [$master isBlock] || [string match ICG* [$master getName]] } {
      continue
    }
    dict lappend leaves [[$load getNet] getName] [get_property $pin arrival_max_rise]
  }
  set block [ord::get_db_block]
  set kept [dict create]
  dict for {name arrivals} $leaves {
    set net [$block findNet $name]
    set driver [eco_clock_driver $net]
    if { $driver == "NULL" || [[$driver getInst] findITerm A] == "NULL" } {
      continue
    }
    set registers_only 1
    foreach iterm [$net getITerms] {
      # the tree builder's dummy loads (clkload*) balance a leaf's load and clock nothing
      if { $iterm == $driver || [string match clkload* [[$iterm getInst] getName]] } {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if { [$master isBlock] || [string match ICG* [$master getName]]
           || [[$iterm getMTerm] getName] != "CLK" } {
        set registers_only 0
      }
    }
    if { $registers_only } {
      dict set kept $name $arrivals
    }
  }
  return $kept
}

proc eco_clock_mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

proc eco_clock_registers { clock } {
  set arrivals {}
  foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    if { [$master isBlock] || [string match ICG* [$master getName]] } {
      continue
    }
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  return [lsort -real $arrivals]
}

proc eco_clock_spread { when } {
  set clk [eco_clock_registers clk]
  set axi [eco_clock_registers axi_clk]
  utl::info FLW 911 [format "eco clocks %s: clk registers %.1f to %.1f ps (median %.1f), axi_clk %.1f to %.1f ps" \
    $when [lindex $clk 0] [lindex $clk end] [lindex $clk [expr { [llength $clk] / 2 }]] \
    [lindex $axi 0] [lindex $axi end]]
}

eco_clock_spread "routed"
set clk_arrivals [eco_clock_registers clk]
set median [lindex $clk_arrivals [expr { [llength $clk_arrivals] / 2 }]]

# The new buffers and nets are taken into an incremental global route of their own: made ahead
# of the ECO's incremental route, they had no guides in run 37, and 29 of their nets came out of
# the route without wires (no parasitics for the flat timing).
global_route -start_incremental

# EARLY LEAVES
set delays 0
for { set round 0 } { $round < 4 } { incr round } {
  set added 0
  foreach clock {clk axi_clk} {
    dict for {name arrivals} [eco_clock_leaves $clock] {
      set gap [expr { $median - [eco_clock_mean $arrivals] }]
      if { $gap < ($round == 0 ? 25.0 : 15.0) } {
        continue
      }
      set driver [[eco_clock_driver [$block findNet $name]] getInst]
      eco_clock_ahead [$driver findITerm A] $buffer_master eco_clock_leaf_delay_$delays
      incr delays
      incr added
    }
  }
  if { $added == 0 } {
    break
  }
}
utl::info FLW 913 "eco clocks: $delays delay buffers ahead of early leaves"

# PARTITIONS
# A partition's flip-flop mean is its clock pin's arrival plus the mean clock latency of its own
# final report, less the arrival at its clock port in that report: the partition's SDC drives
# every input through a BUFx4 (31.5 ps at the slice's clock port and 34.8 ps at the reseq's, at
# SS), where the top has its own driver. Counted in, on run 60's ECO database, it put every
# partition 30 to 33 ps later against the top's mean than run 60's flat timing does.
proc report_figure { path pattern } {
  if { ![file readable $path] } {
    utl::error FLW 914 "eco clocks: no report $path"
  }
  set stream [open $path]
  set text [read $stream]
  close $stream
  return [regexp -all -inline -line $pattern $text]
}

proc partition_latency { master } {
  set reports $::env(PROJECT_HOME)/build/$master/reports/$::env(FLOW_VARIANT)/final
  set latency [lindex [report_figure $reports/slow.txt {^clock_latency_mean_ps\s+([-0-9.]+)}] 1]
  set port {}
  foreach report {slow_setup.rpt slow_hold.rpt} {
    foreach {match delay} [report_figure $reports/$report {^\s*([-0-9.]+)\s+[-0-9.]+ \^ clk \(in\)}] {
      lappend port $delay
    }
  }
  if { $latency == "" || [llength $port] == 0 } {
    utl::error FLW 915 "eco clocks: no clock latency or clock port arrival for $master in $reports"
  }
  return [expr { $latency - max(0.0, [tcl::mathfunc::max {*}$port]) }]
}

set latency_of [dict create]
set partitions {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![[$inst getMaster] isBlock] || $master ni $::env(HELD_PARTITIONS) } {
    continue
  }
  if { ![dict exists $latency_of $master] } {
    dict set latency_of $master [partition_latency $master]
  }
  set driver [$block findInst [$inst getName]_clock]
  if { $driver == "NULL" } {
    utl::error FLW 916 "eco clocks: no clock driver [$inst getName]_clock for partition [$inst getName]"
  }
  lappend partitions [list $inst $driver [dict get $latency_of $master]]
}
set partition_delays 0
for { set round 0 } { $round < 8 } { incr round } {
  set target [eco_clock_mean [eco_clock_registers clk]]
  set added 0
  foreach entry $partitions {
    lassign $entry inst driver latency
    set pin_arrival [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
    set flops [expr { $pin_arrival + $latency }]
    if { $round == 0 || $target - $flops > 10.0 } {
      utl::info FLW 917 [format "eco clocks: %s flip-flops %.1f ps, %.1f ps from the top's clk register mean" \
        [$inst getName] $flops [expr { $flops - $target }]]
    }
    if { $target - $flops > 10.0 } {
      eco_clock_ahead [$driver findITerm A] $buffer_master eco_clock_partition_delay_$partition_delays
      incr partition_delays
      incr added
    }
  }
  if { $added == 0 } {
    break
  }
}
utl::info FLW 918 "eco clocks: $partition_delays delay buffers ahead of partition clock drivers"
global_route -end_incremental
eco_clock_spread "after the clock steps"

# PARASITICS AGAIN
# The buffers above are made with database calls inside an incremental global route of their
# own, and the ECO's repair that follows stopped on them at once (run 55: "[ERROR EST-0104]
# inconsistent parasitics state"; the ECO has read placement estimates under the SPEF since
# 853a018, and no top ran its ECO between). A session on run 55's detailed route gave the same
# error with the clock step alone before the repair, none without it, and none with the ECO's
# reading set again after it. So it is set again here: placement estimates for every net (the
# new ones among them), the detailed route's SPEF over them, and the mode file read again, so
# that its port budgets count from the clock arrivals that the steps above made.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route_drt.spef
}
constrain

# DETAILED ROUTE AGAIN AFTER A PIN WITHOUT ACCESS
source $::env(FLOW_LIB)/eco_access.tcl
