source $::env(SCRIPTS_DIR)/util.tcl
set scene $::env(REPORT_CORNER)
set ::env(CORNERS) $scene
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_DB)
source $::env(FLOW_LIB)/final_names.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
# A routed database is extracted once, in the slow corner's session, and the others read its SPEF.
set spef $::env(REPORT_DIR)/extracted.spef
switch $::env(REPORT_PARASITICS) {
  placement {
    estimate_parasitics -placement
  }
  extract {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef $spef
  }
  default {
    read_spef $::env(REPORT_PARASITICS)
  }
}

set stream [open $::env(REPORT_DIR)/$scene.txt w]
proc figure { name value } {
  puts $::stream [format "%-32s %s" $name $value]
}

proc slack_figures { side label } {
  set worst [get_property [lindex [find_timing_paths -path_delay $side -sort_by_slack] 0] slack]
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_delay $side -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max 0] {
    set total [expr { $total + [get_property $path slack] }]
    incr failing
  }
  figure ${label}_wns_ps [format %.1f $worst]
  figure ${label}_tns_ps [format %.1f $total]
  figure ${label}_failing_endpoints $failing
}

# SLACK
# Functional mode as signed off, then hold with scan enable free, which times the shift paths at
# the functional clock as the flow repairs them.
if { $scene != "typ" } {
  slack_figures max setup
  slack_figures min hold
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
  figure hold_wns_ps_scan_free \
    [format %.1f [get_property [lindex [find_timing_paths -path_delay min] 0] slack]]
  set_case_analysis 0 [get_ports scan_en]
}

# CLOCK TREE
# Latency and slew at the register clock pins. Macro clock pins are kept apart and given as their
# lead on the register mean.
set block [ord::get_db_block]
set latencies {}
set slew 0.0
set macro_arrivals {}
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  set slew [expr { max($slew, [get_property $pin slew_max]) }]
  if { [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock] } {
    lappend macro_arrivals $arrival
  } else {
    lappend latencies $arrival
  }
}
set latencies [lsort -real $latencies]
set mean [expr { [tcl::mathop::+ {*}$latencies] / [llength $latencies] }]
figure clock_latency_min_ps [format %.1f [lindex $latencies 0]]
figure clock_latency_mean_ps [format %.1f $mean]
figure clock_latency_max_ps [format %.1f [lindex $latencies end]]
figure clock_skew_ps [format %.1f [expr { [lindex $latencies end] - [lindex $latencies 0] }]]
figure clock_pin_slew_max_ps [format %.1f $slew]
if { [llength $macro_arrivals] } {
  set macro_arrivals [lsort -real $macro_arrivals]
  figure macro_clock_lead_min_ps [format %.1f [expr { $mean - [lindex $macro_arrivals end] }]]
  figure macro_clock_lead_max_ps [format %.1f [expr { $mean - [lindex $macro_arrivals 0] }]]
}

# CELLS, AREA AND VT MIX
# Hold buffers are the resizer's hold* instances. Taps, fillers and macros are not counted.
if { $scene == "slow" } {
  set cells 0
  set slvt 0
  set area 0.0
  set hold_cells 0
  set hold_area 0.0
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if { [$master isBlock] || [string match TAPCELL* $name] || [string match FILLER* $name]
         || [string match DECAP* $name] } {
      continue
    }
    set size [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
    incr cells
    set area [expr { $area + $size }]
    if { [string match *_ASAP7_75t_SL $name] } {
      incr slvt
    }
    if { [string match hold* [$inst getName]] } {
      incr hold_cells
      set hold_area [expr { $hold_area + $size }]
    }
  }
  figure cells $cells
  figure cell_area_um2 [format %.1f $area]
  figure slvt_pct [format %.1f [expr { 100.0 * $slvt / $cells }]]
  figure hold_buffers $hold_cells
  figure hold_buffer_area_pct [format %.1f [expr { 100.0 * $hold_area / $area }]]
}
close $stream

# WORST PATHS
report_checks -path_delay max -format full_clock_expanded -digits 1 \
  > $::env(REPORT_DIR)/${scene}_setup.rpt
report_checks -path_delay min -format full_clock_expanded -digits 1 \
  > $::env(REPORT_DIR)/${scene}_hold.rpt
