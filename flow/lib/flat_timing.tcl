fconfigure stdout -buffering line
set start [clock seconds]
proc progress { step } {
  puts "flat_timing: $step at [expr { [clock seconds] - $::start }] s"
}

set top $::env(FLAT_TOP)
set report_dir $::env(FLAT_DIR)
set partitions $::env(FLAT_PARTITIONS)
set parasitics [expr { $::env(FLAT_PARASITICS) != "none" }]

proc require_file { path } {
  if { ![file isfile $path] || ![file readable $path] } {
    error "flat_timing: cannot read $path"
  }
}

# LIBRARIES
# The standard cells go first, so that the session takes their units (ps, fF).
foreach library $::env(FLAT_CELL_LIBS) {
  require_file $library
  read_liberty $library
}
set before [get_libs *]
foreach library $::env(FLAT_MACRO_LIBS) {
  require_file $library
  read_liberty $library
}
set macro_masters {}
foreach library [get_libs *] {
  if { $library ni $before } {
    lappend macro_masters {*}[get_name [get_lib_cells [get_name $library]/*]]
  }
}

# NETLISTS
foreach netlist $::env(FLAT_NETLISTS) {
  require_file $netlist
  puts "flat_timing: netlist $netlist"
  read_verilog $netlist
}
if { ![link_design -no_black_boxes $top] } {
  error "flat_timing: $top does not link"
}

# PARTITION INSTANCES
# Every listed instance must be linked to its partition's netlist, and the top must hold no
# other hierarchy, or part of the design would go untimed.
set modules {}
foreach { instance module } $partitions {
  set cell [get_cells -quiet $instance]
  if { $cell == "" } {
    error "flat_timing: $top has no instance $instance"
  }
  if { ![get_property $cell is_hierarchical] || [get_property $cell ref_name] != $module } {
    error "flat_timing: $instance is [get_property $cell ref_name], not the $module netlist"
  }
  dict set modules $instance $module
}
foreach cell [get_cells *] {
  if { [get_property $cell is_hierarchical] && ![dict exists $modules [get_name $cell]] } {
    error "flat_timing: hierarchical instance [get_name $cell] is not a listed partition"
  }
}
progress "$top linked with [dict size $modules] partition instances"

# PARASITICS
# The top's SPEF is read first, then each partition's under its instance path. OpenSTA joins
# each net's pieces at the partition pins.
proc spef_design { path } {
  set stream [open $path]
  set design ""
  for { set line 0 } { $line < 40 && [gets $stream text] >= 0 } { incr line } {
    if { [regexp {^\*DESIGN\s+"?([^"\s]+)"?} $text -> design] } {
      break
    }
  }
  close $stream
  return $design
}

set annotation none
if { $parasitics } {
  set spefs {}
  foreach entry $::env(FLAT_SPEFS) {
    if { ![regexp {^([^=]+)=(.+)$} $entry -> instance path] } {
      error "flat_timing: SPEF entry $entry is not INSTANCE=FILE"
    }
    if { $instance != $top && ![dict exists $modules $instance] } {
      error "flat_timing: SPEF $path names instance $instance, which $top does not have"
    }
    require_file $path
    set expected [expr { $instance == $top ? $top : [dict get $modules $instance] }]
    if { [spef_design $path] != $expected } {
      error "flat_timing: $path is for design '[spef_design $path]', not $expected"
    }
    dict set spefs $instance $path
  }
  foreach instance [list $top {*}[dict keys $modules]] {
    if { ![dict exists $spefs $instance] } {
      error "flat_timing: no SPEF for $instance"
    }
  }

  puts "flat_timing: SPEF $top [dict get $spefs $top]"
  read_spef [dict get $spefs $top]
  foreach instance [dict keys $modules] {
    puts "flat_timing: SPEF $instance [dict get $spefs $instance]"
    read_spef -path $instance [dict get $spefs $instance]
  }

  # A driver without parasitics is allowed only where nothing is timed behind it: no net, or a
  # net without loads (spare cells, clock tree dummy loads, unused macro outputs and inputs).
  set annotation_report $report_dir/annotation.rpt
  report_parasitic_annotation -report_unannotated > $annotation_report
  set stream [open $annotation_report]
  set section ""
  set unloaded 0
  set unannotated {}
  set partial 0
  while { [gets $stream text] >= 0 } {
    if { [regexp {^Found (\d+) partially unannotated drivers} $text -> partial] } {
      set section partial
    } elseif { [regexp {^Found \d+ unannotated drivers} $text] } {
      set section unannotated
    } elseif { $section == "unannotated" && [regexp {^ (\S+)$} $text -> name] } {
      # A name that can't be looked up counts as loaded.
      set loaded 1
      set net ""
      if { [get_pins -quiet $name] != "" } {
        set net [get_nets -quiet -of_objects [get_pins $name]]
        set loaded 0
      } elseif { [get_ports -quiet $name] != "" } {
        set net [get_nets -quiet $name]
        set loaded [expr { $net == "" }]
      }
      if { $net != "" && $net != "NULL" } {
        foreach other [get_pins -quiet -of_objects $net] {
          if { [get_property $other direction] != "output" } {
            set loaded 1
          }
        }
        foreach port [get_ports -quiet -of_objects $net] {
          if { [get_property $port direction] == "output" } {
            set loaded 1
          }
        }
      }
      if { $loaded } {
        lappend unannotated $name
      } else {
        incr unloaded
      }
    }
  }
  close $stream
  progress "parasitics read, [llength $unannotated] loaded drivers unannotated, $unloaded without\
    loads, $partial partially annotated"
  if { [llength $unannotated] > 0 } {
    error "flat_timing: [llength $unannotated] drivers with loads have no parasitics\
      ([lrange $unannotated 0 4]), see $annotation_report"
  }
  if { $partial > 0 } {
    error "flat_timing: $partial drivers are partially annotated, see $annotation_report"
  }
  set annotation complete
}

# CONSTRAINTS
# The top's mode file derates its own queue macros only. Every macro has a typical view only, so
# each carries the 10% derate that the partitions' mode files give theirs. It is set first so
# that the mode file's own timing update already includes it.
set macro_cells [get_lib_cells [lmap master $macro_masters { string cat */ $master }]]
set_timing_derate -cell_delay -early 0.90 $macro_cells
set_timing_derate -cell_delay -late 1.10 $macro_cells

# The mode file measures the mean clock arrival while it is read, so the tree counts as built
# and its clocks are propagated by then. Setting a propagated clock again would time the whole
# design once more.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
foreach clock [all_clocks] {
  if { ![get_property $clock is_propagated] } {
    set_propagated_clock $clock
  }
}
progress "constraints read"

# FIGURES
set figures {}
proc figure { name value } {
  lappend ::figures [format "%-36s %s" $name $value]
}

proc level_of { name } {
  set head [lindex [split $name /] 0]
  if { [dict exists $::modules $head] } {
    return $head
  }
  return $::top
}

figure corner $::env(FLAT_CORNER)
figure parasitics $annotation
figure port_budgets [expr { [info exists ::env(ECO_PORT_BUDGETS)] && $::env(ECO_PORT_BUDGETS) ? "eco" : "spec" }]

# SETUP AND HOLD
# Slack is read at every endpoint and summed by the level that holds the endpoint.
set levels [list $top {*}[dict keys $modules]]
set endpoints [sta::endpoints]
foreach { side label } { max setup min hold } {
  foreach level $levels {
    set worst($level) 1e30
    set worst_pin($level) ""
    set total($level) 0.0
    set failing($level) 0
  }
  foreach pin $endpoints {
    set slack [get_property $pin slack_$side]
    if { $slack == "" || $slack > 1e20 } {
      continue
    }
    set level [level_of [get_full_name $pin]]
    if { $slack < $worst($level) } {
      set worst($level) $slack
      set worst_pin($level) $pin
    }
    if { $slack < 0 } {
      set total($level) [expr { $total($level) + $slack }]
      incr failing($level)
    }
  }

  set wns($label) [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  figure ${label}_wns_ps [format %.1f $wns($label)]
  figure ${label}_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
  figure ${label}_failing_endpoints [sta::endpoint_violation_count $side]
  set report $report_dir/$label.rpt
  report_checks -path_delay $side -format full_clock_expanded -fields {slew capacitance fanout} \
    -digits 1 > $report
  foreach level $levels {
    if { $worst_pin($level) == "" } {
      continue
    }
    figure ${label}_wns_ps.$level [format %.1f $worst($level)]
    figure ${label}_tns_ps.$level [format %.1f $total($level)]
    figure ${label}_failing_endpoints.$level $failing($level)
    set stream [open $report a]
    puts $stream "\nWorst $label path to an endpoint in $level\n"
    close $stream
    report_checks -path_delay $side -to $worst_pin($level) -format full_clock_expanded \
      -fields {slew capacitance fanout} -digits 1 >> $report
  }
  progress "$label figures done"
}

# CLOCK ARRIVAL
# Arrival is the mode file's measure: the latency of the active edge at a register clock pin,
# midway between early and late. Macro clock pins are kept apart, because the tree gives them a
# deliberate lead.
set registers {}
dict for { clock pins } [::clock_arrival::latencies {}] {
  dict for { pin corners } $pins {
    if { [get_property [get_cells -of_objects $pin] ref_name] in $macro_masters } {
      continue
    }
    dict set registers $clock [get_full_name $pin] \
      [sta::time_sta_ui [lindex [dict values $corners] 0]]
  }
}

progress "register clock arrival measured"

# Macros are found by cell, since some of their clock pins (a write clock) have no clock-to-output
# arc and are no register clock pins to OpenSTA.
set macro_pins {}
foreach cell [get_cells -hierarchical *] {
  if { [get_property $cell ref_name] ni $macro_masters } {
    continue
  }
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    set clocks [get_property $pin clocks]
    if { [llength $clocks] == 0 } {
      continue
    }
    if { [llength $clocks] > 1 } {
      error "flat_timing: [get_full_name $pin] is reached by more than one clock"
    }
    set arrival [expr { ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2 }]
    dict set macro_pins [get_name [lindex $clocks 0]] [get_full_name $pin] $arrival
  }
}

proc spread { arrivals } {
  set sorted [lsort -real $arrivals]
  set mean [expr { [tcl::mathop::+ {*}$sorted] / [llength $sorted] }]
  return [list [llength $sorted] [lindex $sorted 0] [lindex $sorted end] $mean]
}

proc arrival_row { clock level kind arrivals } {
  lassign [spread $arrivals] count early late mean
  puts $::stream [format "%-10s %-12s %-10s %8d %8.1f %8.1f %8.1f %8.1f" $clock $level $kind \
    $count $early $late [expr { $late - $early }] $mean]
  return $mean
}

# Macro leads are taken on the register mean of the macro's own level, where the tree set them.
set stream [open $report_dir/clock_arrival.rpt w]
puts $stream [format "%-10s %-12s %-10s %8s %8s %8s %8s %8s" \
  clock level pins count min_ps max_ps spread_ps mean_ps]
set all_arrivals {}
foreach clock [lsort [dict keys $registers]] {
  set arrivals [dict values [dict get $registers $clock]]
  lappend all_arrivals {*}$arrivals
  set means($clock) [arrival_row $clock all registers $arrivals]
  lassign [spread $arrivals] count early late
  figure clock_registers.$clock $count
  figure clock_arrival_min_ps.$clock [format %.1f $early]
  figure clock_arrival_max_ps.$clock [format %.1f $late]
  figure clock_skew_ps.$clock [format %.1f [expr { $late - $early }]]
  figure clock_arrival_mean_ps.$clock [format %.1f $means($clock)]

  set leads {}
  foreach level $levels {
    set share {}
    dict for { name arrival } [dict get $registers $clock] {
      if { [level_of $name] == $level } {
        lappend share $arrival
      }
    }
    if { ![llength $share] } {
      continue
    }
    set level_mean [arrival_row $clock $level registers $share]
    figure clock_arrival_mean_ps.$clock.$level [format %.1f $level_mean]
    set macro_share {}
    if { [dict exists $macro_pins $clock] } {
      dict for { name arrival } [dict get $macro_pins $clock] {
        if { [level_of $name] == $level } {
          lappend macro_share $arrival
          lappend leads [expr { $level_mean - $arrival }]
        }
      }
    }
    if { [llength $macro_share] } {
      arrival_row $clock $level macros $macro_share
    }
  }
  set macro_count [expr { [dict exists $macro_pins $clock] ? [dict size [dict get $macro_pins $clock]] : 0 }]
  if { [llength $leads] != $macro_count } {
    error "flat_timing: some $clock macro clock pins sit at a level without $clock registers"
  }
  if { [llength $leads] } {
    set leads [lsort -real $leads]
    figure macro_clock_pins.$clock [llength $leads]
    figure macro_clock_lead_min_ps.$clock [format %.1f [lindex $leads 0]]
    figure macro_clock_lead_max_ps.$clock [format %.1f [lindex $leads end]]
  }
}

# In OpenSTA alone the mode file's mean takes in the partitions' registers and the macros, which
# OpenROAD skips as blocks at the top. The port delays here can therefore hang on another
# reference pin than in the top's own runs.
foreach clock [lsort [array names means]] {
  foreach { name pin } [array get ::clock_arrival::chosen $clock,*] {
    figure mode_reference_pin.$clock [lindex [split $name ,] 1]
  }
}
if { [info exists means(clk)] && [info exists means(axi_clk)] } {
  figure clock_mean_difference_ps.clk_axi_clk [format %.1f [expr { $means(clk) - $means(axi_clk) }]]
}

# SLEW
# Each level's sign-off checks the slew limits of its own cells, and the partitions' timing views
# carried no limit on their input pins, so a slow wire from the top into a partition's first
# cell was seen by neither (run 44: 294 such cells over 320 ps at SS, up to 693 ps). Every pin
# over its library's limit is counted here by the level that holds it.
set slew_report $report_dir/max_slew.rpt
report_check_types -max_slew -violators -digits 1 > $slew_report
source [file join [file dirname [file normalize [info script]]] slew_count.tcl]
set slew_counts [count_slew_report $slew_report $levels]
set slew_pins [dict get $slew_counts pins]
figure max_slew_pins_over $slew_pins
foreach level $levels {
  figure max_slew_pins_over.$level [dict get $slew_counts over $level]
}
figure max_slew_worst_ps [format %.1f [dict get $slew_counts worst]]

# The two clocks exchange data every cycle, so skew across the hierarchy is the spread of
# every register clock pin of both.
lassign [spread $all_arrivals] count early late
set skew [expr { $late - $early }]
set limit $::env(FLAT_SKEW_LIMIT)
figure clock_skew_ps [format %.1f $skew]
figure clock_skew_limit_ps $limit
figure clock_skew_check [expr { $skew <= $limit ? "PASS" : "FAIL" }]
figure verdict [expr { $skew <= $limit && $wns(setup) >= 0 && $wns(hold) >= 0 && $slew_pins == 0 ? "PASS" : "FAIL" }]

puts $stream ""
dict for { clock pins } $macro_pins {
  dict for { name arrival } $pins {
    puts $stream [format "%-10s %-60s %8.1f" $clock $name $arrival]
  }
}
close $stream
report_clock_skew -setup -digits 1 > $report_dir/clock_skew.rpt
report_clock_skew -hold -digits 1 >> $report_dir/clock_skew.rpt

# The figures file appears only when every step has run.
set stream [open $report_dir/figures.txt.partial w]
puts $stream [join $figures \n]
close $stream
file rename -force $report_dir/figures.txt.partial $report_dir/figures.txt
progress "figures written"
puts [join $figures \n]
