# LATE SPLIT LEAVES
# The tree step feeds a split leaf (clock_leaf_split_*) from the net that feeds its leaf driver,
# on placement estimates. Routed, run 63's split leaves of the write word came out 32 and 36 ps
# after the register mean at SS, and the slice's skew read 50.7 ps against its 50. On the
# extracted wires, a split leaf whose registers arrive more than 15 ps after the mean moves its
# input up its own tree, never past a clock gate, to the net that brings it nearest the mean.
# One level up took run 63's leaves 65 ps earlier, so a BUFx8 ahead of the leaf (27 ps with a
# light load at SS, as the gate branches' balance buffers read) takes back what overshoots.
set split_late 15.0
set delay_buffer_ps 27.0
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]

proc mean_of { values } {
  return [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
}

proc register_mean { } {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    if { ![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock] } {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  return [mean_of $arrivals]
}

proc split_late { split mean } {
  set sinks {}
  foreach iterm [[[$split findITerm Y] getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      lappend sinks [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] \
                       arrival_max_rise]
    }
  }
  return [expr { [mean_of $sinks] - $mean }]
}

# branch of a clock net: the clock gate or root above its chain of buffers
proc branch_key { net } {
  global branch_keys
  set name [$net getName]
  if { [info exists branch_keys($name)] } {
    return $branch_keys($name)
  }
  set key ""
  set current $net
  for { set depth 0 } { $depth < 16 } { incr depth } {
    set driver "NULL"
    foreach iterm [$current getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "NULL" || ![string match BUF* [[$driver getMaster] getName]] } {
      set key [expr { $driver == "NULL" ? "root" : [$driver getName] }]
      break
    }
    set current [[$driver findITerm A] getNet]
  }
  set branch_keys($name) $key
  return $key
}

# registers below a buffer, through at most two more buffers
proc registers_below { inst } {
  set pins {}
  set level [list $inst]
  for { set depth 0 } { $depth < 3 && [llength $level] } { incr depth } {
    set next {}
    foreach buffer $level {
      foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set load [$iterm getInst]
        if { [string match BUF* [[$load getMaster] getName]] } {
          lappend next $load
        } else {
          lappend pins [get_pins [$load getName]/[[$iterm getMTerm] getName]]
        }
      }
    }
    set level $next
  }
  return $pins
}

set mean [register_mean]
set moved {}
set ::eco_clock_changes 0

# EMPTY SPLIT LEAVES
# The tree step can take a split leaf's registers back onto another leaf, which leaves the split
# with no load (run 66: six of them). They are removed.
foreach split [$block getInsts] {
  if { ![string match clock_leaf_split_* [$split getName]] } {
    continue
  }
  set output [[$split findITerm Y] getNet]
  set loads 0
  foreach iterm [$output getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
    }
  }
  if { $loads > 0 } {
    continue
  }
  set input [[$split findITerm A] getNet]
  utl::info FLW 984 "[$split getName]: no load, removed"
  odb::dbInst_destroy $split
  odb::dbNet_destroy $output
  if { [$input getWire] != "NULL" } {
    odb::dbWire_destroy [$input getWire]
  }
  incr ::eco_clock_changes
}


# GATES WITH A LATE ENABLE
# The tree step pads a gated subtree with balance buffers between the gate and its subtree, so
# the gate itself is clocked up to 100 ps before the register mean. The write word's gate takes
# its enable from req_valid, whose budget counts from the mean: in run 66 that path read -75 ps at
# SS at global route, with four balance buffers below the gate. A gate whose enable has less than
# gate_margin of setup slack gets its balance buffers ahead of it instead, which clocks the gate
# later by their delay and leaves its subtree's arrival as it was.
set gate_margin 20.0
foreach gate [$block getInsts] {
  if { ![string match ICG* [[$gate getMaster] getName]] } {
    continue
  }
  set output [$gate findITerm GCLK]
  set net [$output getNet]
  set chain {}
  while { 1 } {
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    if { [llength $loads] != 1 || ![string match clock_balance_* [[[lindex $loads 0] getInst] getName]] } {
      break
    }
    lappend chain [[lindex $loads 0] getInst]
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  if { [llength $chain] == 0 } {
    continue
  }
  set enable [get_pins -quiet [$gate getName]/ENA]
  if { [llength $enable] != 1 } {
    utl::error FLW 982 "[$gate getName]: enable pin not found in timing"
  }
  set slack [get_property $enable slack_max]
  if { $slack >= $gate_margin } {
    continue
  }

  # clock net, balance buffers, gate, subtree
  set input [$gate findITerm CLK]
  set feed [$input getNet]
  set gated [$output getNet]
  set subtree $net
  set loads {}
  foreach iterm [$subtree getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  $input disconnect
  set first [[lindex $chain 0] findITerm A]
  $first disconnect
  $first connect $feed
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $gated
  }
  $input connect $subtree
  foreach changed_net [list $feed $gated $subtree] {
    if { [$changed_net getWire] != "NULL" } {
      odb::dbWire_destroy [$changed_net getWire]
    }
    $changed_net setNonDefaultRule NULL
  }
  utl::info FLW 983 [format "%s: enable setup slack %.1f ps, %d balance buffers moved ahead of the gate" \
    [$gate getName] $slack [llength $chain]]
  incr ::eco_clock_changes
}

# LEAVES OFF THE MEAN
# Split leaves, and the feeds of lone registers hung on a tap, whose registers arrive more than
# split_late from the mean. A split leaf moves up its own tree as above. Where no ancestor serves,
# as where the split stands 90 um from the buffer that feeds it (run 66), it and a feed may take
# the net of the same branch whose nearest load stands within nearby_um, at that load's arrival.
set nearby_um 30.0
set dbu [$block getDbUnitsPerMicron]
foreach split [$block getInsts] {
  if { ![string match clock_leaf_split_* [$split getName]] && ![string match clock_pin_buffer_feed_* [$split getName]] } {
    continue
  }
  set pins [registers_below $split]
  if { [llength $pins] == 0 } {
    continue
  }
  set arrivals {}
  foreach pin $pins {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set late [expr { [mean_of $arrivals] - $mean }]
  if { abs($late) <= $split_late } {
    continue
  }

  # ancestors up to the clock gate or the root, each with or without a delay buffer
  set input [$split findITerm A]
  set input_arrival [get_property [get_pins [$split getName]/A] arrival_max_rise]
  set best_net "NULL"
  set best_buffered 0
  set best_late $late
  set net [$input getNet]
  for { set level 0 } { $level < 3 } { incr level } {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "NULL" || ![string match BUF* [[$driver getMaster] getName]] } {
      break
    }
    set net [[$driver findITerm A] getNet]
    set gain [expr { $input_arrival - [get_property [get_pins [$driver getName]/A] arrival_max_rise] }]
    foreach buffered {0 1} {
      set estimate [expr { $late - $gain + $buffered * $delay_buffer_ps }]
      if { abs($estimate) < abs($best_late) } {
        set best_net $net
        set best_buffered $buffered
        set best_late $estimate
      }
    }
  }
  if { abs($best_late) > $split_late } {
    set key [branch_key [$input getNet]]
    lassign [$split getLocation] x y
    foreach net [$block getNets] {
      if { [$net getSigType] != "CLOCK" || $net == [$input getNet] || $net == [[$split findITerm Y] getNet]
           || [string match *_delay_net [$net getName]] } {
        continue
      }
      set nearest "NULL"
      set distance [expr { $nearby_um * $dbu }]
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] || [$iterm getInst] == $split } {
          continue
        }
        lassign [[$iterm getInst] getLocation] load_x load_y
        set span [expr { abs($load_x - $x) + abs($load_y - $y) }]
        if { $span < $distance } {
          set nearest $iterm
          set distance $span
        }
      }
      if { $nearest == "NULL" || [branch_key $net] != $key } {
        continue
      }
      set arrival [get_property [get_pins [[$nearest getInst] getName]/[[$nearest getMTerm] getName]] arrival_max_rise]
      foreach buffered {0 1} {
        set estimate [expr { $late - ($input_arrival - $arrival) + $buffered * $delay_buffer_ps }]
        if { abs($estimate) < abs($best_late) } {
          set best_net $net
          set best_buffered $buffered
          set best_late $estimate
        }
      }
    }
  }
  if { $best_net == "NULL" || abs($best_late) > $split_late } {
    utl::warn FLW 987 [format "%s: %.1f ps from the register mean, no net of its tree within %.0f ps" \
      [$split getName] $late $split_late]
    continue
  }

  # Both nets are drawn again, as the reseq's clock step draws its root nets.
  set old [$input getNet]
  $input disconnect
  set feed $best_net
  if { $best_buffered } {
    set name [$split getName]_delay
    set buffer [odb::dbInst_create $block $delay_master $name]
    set feed [odb::dbNet_create $block ${name}_net]
    $feed setSigType CLOCK
    [$buffer findITerm A] connect $best_net
    [$buffer findITerm Y] connect $feed
    $buffer setLocation {*}[$split getLocation]
    $buffer setPlacementStatus PLACED
  }
  $input connect $feed
  foreach net [list $old $best_net] {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    $net setNonDefaultRule NULL
  }
  utl::info FLW 985 [format "%s: %.1f ps from the register mean, moved to %s%s (%.1f ps estimated)" \
    [$split getName] $late [$best_net getName] [expr { $best_buffered ? " behind a BUFx8" : "" }] $best_late]
  lappend moved $split
  incr ::eco_clock_changes
}

# CLOCK PIN SLEW
# Routed, run 66's leaf of write buffer entry 13, a BUFx8 20 um from its registers, gave their clock
# pins 82.7 ps at SS and 77.1 ps at TT against the 60 ps limit. The leaf driver of a register clock
# pin over clock_slew_ps at SS is sized up to BUFx16f.
set clock_slew_ps 55.0
set strong_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set sized {}
foreach pin [all_registers -clock_pins] {
  if { [get_property $pin slew_max] <= $clock_slew_ps } {
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  set driver "NULL"
  foreach iterm [[[$inst findITerm [get_property $pin lib_pin_name]] getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $driver == "NULL" || [lsearch -exact $sized $driver] >= 0
       || ![string match BUFx* [[$driver getMaster] getName]] || [$driver getMaster] == $strong_master } {
    continue
  }
  utl::info FLW 988 [format "%s: clock pin slew %.1f ps at %s, %s sized up to BUFx16f" [$driver getName] \
    [get_property $pin slew_max] [get_full_name $pin] [[$driver getMaster] getName]]
  $driver swapMaster $strong_master
  lappend sized $driver
  incr ::eco_clock_changes
}

# A sized leaf whose far pins are still over the limit gives them a BUFx16f of its own at their
# centre, fed from the leaf driver's input net, or moves there itself if every pin is over it.
foreach driver $sized {
  set output [[$driver findITerm Y] getNet]
  set slow {}
  foreach iterm [$output getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if { [get_property $pin slew_max] > $clock_slew_ps } {
      lappend slow $iterm
    }
  }
  if { [llength $slow] == 0 } {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $slow {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }

  # every pin slow: the driver itself moves to their centre
  if { [llength $slow] == [llength [$output getITerms]] - 1 } {
    $driver setLocation [expr { $sum_x / [llength $slow] }] [expr { $sum_y / [llength $slow] }]
    foreach net [list $output [[$driver findITerm A] getNet]] {
      if { [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
      $net setNonDefaultRule NULL
    }
    utl::info FLW 991 "[$driver getName]: all [llength $slow] clock pins over $clock_slew_ps ps, moved to their centre"
    continue
  }
  set name clock_slew_split_$::eco_clock_changes
  set split [odb::dbInst_create $block $strong_master $name]
  set split_net [odb::dbNet_create $block ${name}_net]
  $split_net setSigType CLOCK
  [$split findITerm A] connect [[$driver findITerm A] getNet]
  [$split findITerm Y] connect $split_net
  foreach iterm $slow {
    $iterm disconnect
    $iterm connect $split_net
  }
  $split setLocation [expr { $sum_x / [llength $slow] }] [expr { $sum_y / [llength $slow] }]
  $split setPlacementStatus PLACED
  foreach net [list $output [[$driver findITerm A] getNet]] {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    $net setNonDefaultRule NULL
  }
  utl::info FLW 991 "[$driver getName]: [llength $slow] clock pins over $clock_slew_ps ps moved to $name"
  incr ::eco_clock_changes
}

# PARASITICS AGAIN
# The hold repair reads estimates for the new wires and the route's SPEF for the rest, and the
# mode file again (EST-0104 otherwise, as at the top).
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route_drt.spef
}
constrain
set mean [register_mean]
foreach split $moved {
  set arrivals {}
  foreach pin [registers_below $split] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  utl::info FLW 986 [format "%s: %.1f ps from the register mean on estimated new wires" \
    [$split getName] [expr { [mean_of $arrivals] - $mean }]]
}

# DETAILED ROUTE AGAIN AFTER A PIN WITHOUT ACCESS
# Run 63's ECO route on the kept wires stopped in its second iteration on DRT-1231 at a scan input
# of a write buffer entry that the ECO had not touched.
source $::env(FLOW_LIB)/eco_access.tcl
