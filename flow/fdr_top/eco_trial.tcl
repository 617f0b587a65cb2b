# The top's global route hook sources buffer_sizes.tcl, which calls the flow's log_cmd.
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(TRIAL_DB)
source $::env(FASTROUTE_TCL)

set out $::env(TRIAL_DIR)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "reseq" } {
    set reseq $inst
  }
}
set reseq_box [$reseq getBBox]
set summary [open $out/summary.txt w]

# Tracks of one layer that cross a span of the other axis, in um.
proc tracks_across { layer_name from to } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set count 0
  if { [$layer getDirection] == "HORIZONTAL" } {
    set patterns [$grid getNumGridPatternsY]
  } else {
    set patterns [$grid getNumGridPatternsX]
  }
  for { set index 0 } { $index < $patterns } { incr index } {
    if { [$layer getDirection] == "HORIZONTAL" } {
      lassign [$grid getGridPatternY $index] origin lines step
    } else {
      lassign [$grid getGridPatternX $index] origin lines step
    }
    for { set line 0 } { $line < $lines } { incr line } {
      set position [expr { double($origin + $line * $step) / $dbu }]
      if { $position >= $from && $position <= $to } {
        incr count
      }
    }
  }
  return $count
}

# Route guides of each layer that cross a cut line, from write_guides. A
# vertical cut at x counts horizontal guides inside the y span, and so on.
proc guides_across { file layers axis cut from to } {
  set count 0
  set stream [open $file r]
  while { [gets $stream line] >= 0 } {
    if { [llength $line] != 5 } {
      continue
    }
    lassign $line x1 y1 x2 y2 layer
    if { $layer ni $layers } {
      continue
    }
    set x1 [expr { double($x1) / 1000 }]
    set x2 [expr { double($x2) / 1000 }]
    set y1 [expr { double($y1) / 1000 }]
    set y2 [expr { double($y2) / 1000 }]
    if { $axis == "x" && $x1 < $cut && $x2 > $cut && $y2 > $from && $y1 < $to } {
      incr count
    } elseif { $axis == "y" && $y1 < $cut && $y2 > $cut && $x2 > $from && $x1 < $to } {
      incr count
    }
  }
  close $stream
  return $count
}

proc report_use { label guides } {
  global summary reseq_box die dbu
  set reseq_x1 [expr { double([$reseq_box xMin]) / $dbu }]
  set reseq_x2 [expr { double([$reseq_box xMax]) / $dbu }]
  set reseq_y1 [expr { double([$reseq_box yMin]) / $dbu }]
  set reseq_y2 [expr { double([$reseq_box yMax]) / $dbu }]
  set die_y2 [expr { double([$die yMax]) / $dbu }]

  # M7 across the reseq, on three horizontal cuts
  set m7_tracks [tracks_across M7 $reseq_x1 $reseq_x2]
  set worst 0
  foreach part {0.25 0.5 0.75} {
    set cut [expr { $reseq_y1 + $part * ($reseq_y2 - $reseq_y1) }]
    set worst [expr { max($worst, [guides_across $guides M7 y $cut $reseq_x1 $reseq_x2]) }]
  }
  puts $summary [format "%s: M7 over the reseq %d of %d tracks (%.1f%%)" $label $worst $m7_tracks \
    [expr { 100.0 * $worst / $m7_tracks }]]

  # horizontal layers in the margin, on vertical cuts across the reseq
  set margin_tracks 0
  foreach layer {M2 M4 M6} {
    incr margin_tracks [tracks_across $layer $reseq_y2 $die_y2]
  }
  set worst 0
  for { set part 1 } { $part < 8 } { incr part } {
    set cut [expr { $reseq_x1 + $part * ($reseq_x2 - $reseq_x1) / 8 }]
    set worst [expr { max($worst, [guides_across $guides {M2 M4 M6} x $cut $reseq_y2 $die_y2]) }]
  }
  puts $summary [format "%s: margin %d of %d horizontal tracks (%.1f%%)" $label $worst $margin_tracks \
    [expr { 100.0 * $worst / $margin_tracks }]]
}

proc overflow_of { report } {
  if { ![file exists $report] } {
    return 0
  }
  set stream [open $report r]
  set markers [llength [regexp -all -inline {\n *violation type} [read $stream]]]
  close $stream
  return $markers
}

# BASE
source $::env(BLOCK_DIR)/global_route.tcl
global_route -congestion_report_file $out/base_congestion.rpt -allow_congestion -verbose
write_guides $out/base.guide
puts $summary "base: [overflow_of $out/base_congestion.rpt] congested gcells"
report_use base $out/base.guide

# ECO EDITS
# Completion ports go to the east edge below the reseq, in the order of the
# reseq's north pins, alternately on M4 and M6. Each gets the nearest free
# spare buffer between the port and the net it had. The edited design is then
# routed again whole: an incremental route of the 2,312 changed nets with
# congestion allowed had not ended after 30 minutes.

set names {}
foreach iterm [$reseq getITerms] {
  set name [[$iterm getMTerm] getName]
  if { [string match cpl_* $name] } {
    lappend names [list [[$iterm getBBox] xMin] $name]
  }
}
set names [lsort -integer -index 0 $names]
set low [expr { double([$die yMin]) / $dbu + 5.0 }]
set high [expr { double([$reseq_box yMin]) / $dbu - 2.0 }]
set step [expr { ($high - $low) / [llength $names] }]
set die_x [expr { double([$die xMax]) / $dbu }]

set spares {}
foreach inst [$block getInsts] {
  if { [string match spare_buffer_* [$inst getName]] } {
    lappend spares $inst
  }
}
set tie_nets {}
set index 0
foreach pair $names {
  set name [lindex $pair 1]
  set y [expr { $high - ($index + 0.5) * $step }]
  set layer [expr { $index % 2 ? "M6" : "M4" }]
  set port [$block findBTerm $name]
  place_pin -pin_name $name -layer $layer -location [list $die_x $y] -force_to_die_boundary

  set best ""
  set best_distance 0
  foreach spare $spares {
    lassign [$spare getLocation] sx sy
    set distance [expr { abs($sy / double($dbu) - $y) + abs($sx / double($dbu) - $die_x) }]
    if { $best == "" || $distance < $best_distance } {
      set best $spare
      set best_distance $distance
    }
  }
  set spares [lsearch -all -inline -not -exact $spares $best]
  set input [$best findITerm A]
  set output [$best findITerm Y]
  set tie_net [$input getNet]
  if { [$tie_net isDoNotTouch] } {
    $tie_net setDoNotTouch 0
    lappend tie_nets $tie_net
  }
  $best setDoNotTouch 0
  $input disconnect
  set net [$port getNet]
  $port disconnect
  set stub [odb::dbNet_create $block eco_$index]
  if { [$port getIoType] == "INPUT" } {
    $port connect $stub
    $input connect $stub
    $output connect $net
  } else {
    $input connect $net
    $output connect $stub
    $port connect $stub
  }
  incr index
}
global_route -congestion_report_file $out/eco_congestion.rpt -allow_congestion -verbose
write_guides $out/eco.guide
puts $summary "eco: $index completion ports moved east, each through a spare"
puts $summary "eco: [overflow_of $out/eco_congestion.rpt] congested gcells"
report_use eco $out/eco.guide
puts $summary "complete"
close $summary
