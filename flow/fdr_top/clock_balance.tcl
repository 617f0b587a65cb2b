# TAPS OF CLK ONLY
# The queue macros are clocked by clk, but the shared tap list holds both clocks' trees, and one
# queue macro was hung on axi_clk's tree (run 25: -111 ps of hold at FF at its read address).
# The list is rebuilt here from clk's ungated tree alone before the macros are hung again.
proc root_port { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    if { [llength [$net getBTerms]] > 0 } {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_of $net]
    if { $driver == "NULL" } {
      return ""
    }
    set input [[$driver getInst] findITerm A]
    if { $input == "NULL" || [$input getNet] == "NULL" } {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

rename collect_taps collect_all_taps
proc collect_taps { } {
  collect_all_taps
  set ::taps [lmap tap $::taps {
    if { [root_port [lindex $tap 0]] != "clk" } {
      continue
    }
    set tap
  }]
  utl::info FLW 977 "[llength $::taps] taps on clk's ungated tree for the macros"
}

# BRANCH BALANCE BY CLOCK
# The tree builder clocks the 72 clock gates from a tree of its own and pads the ungated
# registers' tree to match, and over a die that the partitions cover its buffers stand where the
# channels and the north band let them: clk's registers arrived 506 to 664 ps after the port at
# the slow corner, by gate 30 to 100 ps apart (run 25). The branch step of post_cts.tcl takes both
# clocks' registers as one set, and at the top axi_clk's registers pulled clk's ungated branch
# early, so its buffers are taken out here. Each gate's branch and the ungated branch of each
# clock then get a chain of delay buffers, one for each 22 ps that they arrive before the latest
# branch of their clock, for up to four rounds.
proc clock_registers { clock } {
  set pins {}
  foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if { [[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]] } {
      continue
    }
    lappend pins [list $pin $inst]
  }
  return $pins
}

proc group_means { groups } {
  return [dict map {key values} $groups {
    expr { [tcl::mathop::+ {*}$values] / [llength $values] }
  }]
}

# a chain of buffers between a net's driver and all its loads
proc delay_chain { net count name } {
  set block [ord::get_db_block]
  set driver [driver_of $net]
  set loads {}
  foreach iterm [$net getITerms] {
    if { $iterm != $driver } {
      lappend loads $iterm
    }
  }
  set master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
  set location [[$driver getInst] getLocation]
  set input $net
  for { set index 0 } { $index < $count } { incr index } {
    set buffer [odb::dbInst_create $block $master ${name}_$index]
    set output [odb::dbNet_create $block ${name}_$index]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    set input $output
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
}

set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
  if { ![string match clock_balance_* [$inst getName]] } {
    continue
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if { [$iterm getInst] != $inst } {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr removed
}
estimate_parasitics -placement
utl::info FLW 967 "$removed branch buffers of the shared step taken out"

set chains 0
foreach clock {clk axi_clk} {
  for { set round 0 } { $round < 4 } { incr round } {
    set groups [dict create]
    foreach entry [clock_registers $clock] {
      lassign $entry pin inst
      dict lappend groups [branch_of $inst] [get_property $pin arrival_max_rise]
    }
    set means [group_means $groups]
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    set earliest [tcl::mathfunc::min {*}[dict values $means]]
    set added 0
    dict for {gate branch_mean} $means {
      set count [expr { int(round(($latest - $branch_mean) / 22.0)) }]
      if { $count == 0 } {
        continue
      }
      if { $gate == "" } {
        set root "NULL"
        foreach inst [$block getInsts] {
          if { [$inst getName] == "clkbuf_regs_0_$clock" } {
            set root $inst
          }
        }
        if { $root == "NULL" } {
          continue
        }
        set net [[$root findITerm A] getNet]
        # only the register tree's root moves, not the gates beside it
        set chain_input [$root findITerm A]
        set buffer_net [odb::dbNet_create $block branch_delay_${clock}_$round]
        $buffer_net setSigType CLOCK
        set first [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] branch_delay_${clock}_$round]
        [$first findITerm A] connect $net
        [$first findITerm Y] connect $buffer_net
        $first setLocation {*}[$root getLocation]
        $first setPlacementStatus PLACED
        $chain_input disconnect
        $chain_input connect $buffer_net
        if { $count > 1 } {
          delay_chain $buffer_net [expr { $count - 1 }] branch_delay_${clock}_${round}_more
        }
      } else {
        delay_chain [[[$block findInst $gate] findITerm GCLK] getNet] $count gate_delay_[incr chains]
      }
      incr added $count
    }
    utl::info FLW 968 [format "%s branches %.1f to %.1f ps at the slow corner, %d delay buffers added" \
      $clock $earliest $latest $added]
    if { $added == 0 } {
      break
    }
    estimate_parasitics -placement
  }
}

# PARTITION CLOCKS
# The partitions' clock pins are held off the tree (HELD_PARTITIONS). Each partition gets a BUFx12
# driver beside its pin, fed by a BUFx4 on the clock port net, and repair_clock_nets breaks the
# long wire between them. A partition's flops arrive its views' insertion delay after its pin, so
# the partitions are first balanced against each other by delay buffers ahead of their drivers,
# and then the register tree, or the partitions, get delay at their root until the two means are
# within 10 ps. The tree builder did this itself by the same insertion delay, and clocked the
# top's registers 693 to 887 ps late with 194 ps between them.
proc insertion_delay { lib_file master } {
  set stream [open $lib_file]
  set text [read $stream]
  close $stream
  set start [string first max_clock_tree_path $text]
  if { $start < 0 } {
    utl::error FLW 964 "$lib_file: no max_clock_tree_path arc for $master"
  }
  regexp -start $start {values\s*\(\s*"([^"]*)"} $text -> row
  return [tcl::mathfunc::max {*}[split [string map {" " ""} $row] ,]]
}

proc partition_arrival { entry } {
  lassign $entry inst pin insertion
  return [expr { [get_property [get_pins $pin] arrival_max_rise] + $insertion }]
}

proc register_mean { clock } {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    set total [expr { $total + [get_property $pin arrival_max_rise] }]
    incr count
  }
  return [expr { $total / $count }]
}

proc delay_ahead { iterms name } {
  set block [ord::get_db_block]
  set net [[lindex $iterms 0] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
  set driven [odb::dbNet_create $block $name]
  $driven setSigType CLOCK
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $driven
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $driven
  $buffer setLocation {*}[[[lindex $iterms 0] getInst] getLocation]
  $buffer setPlacementStatus PLACED
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_port [$block findNet clk]
set views [dict create flow_slice $::env(FLOW_SLICE_VIEWS)/flow_slice_slow.lib \
             reseq $::env(RESEQ_VIEWS)/reseq_slow.lib]
set partitions {}
foreach entry $::partition_clock_pins {
  lassign $entry iterm
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set insertion [insertion_delay [dict get $views $master] $master]
  set name [$inst getName]

  set driver [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] ${name}_clock]
  set driven [odb::dbNet_create $block ${name}_clock]
  $driven setSigType CLOCK
  [$driver findITerm Y] connect $driven
  $iterm connect $driven
  lassign [$iterm getAvgXY] found x y
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED

  set feed [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] ${name}_clock_feed]
  set fed [odb::dbNet_create $block ${name}_clock_feed]
  $fed setSigType CLOCK
  [$feed findITerm A] connect $clock_port
  [$feed findITerm Y] connect $fed
  [$driver findITerm A] connect $fed
  set port_box [[lindex [$clock_port getBTerms] 0] getBBox]
  $feed setLocation [$port_box xMin] [$port_box yMin]
  $feed setPlacementStatus PLACED
  lappend partitions [list $driver $name/[[$iterm getMTerm] getName] $insertion]
  utl::info FLW 965 [format "%s: insertion delay %.1f ps in its slow view" $name $insertion]
}
estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement

# partitions against each other
for { set round 0 } { $round < 8 && [llength $partitions] > 1 } { incr round } {
  set latest [tcl::mathfunc::max {*}[lmap entry $partitions { partition_arrival $entry }]]
  set added 0
  foreach entry $partitions {
    if { $latest - [partition_arrival $entry] > 10.0 } {
      set driver [lindex $entry 0]
      delay_ahead [list [$driver findITerm A]] [$driver getName]_delay_$round
      incr added
    }
  }
  if { $added == 0 } {
    break
  }
  estimate_parasitics -placement
}

# partitions against the top's registers
for { set stage 0 } { $stage < 24 } { incr stage } {
  set arrivals [lmap entry $partitions { partition_arrival $entry }]
  set partition_mean [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
  set gap [expr { $partition_mean - [register_mean clk] }]
  utl::info FLW 966 [format "partition flops %.1f to %.1f ps, %.1f ps after the top's registers" \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $gap]
  if { abs($gap) <= 10.0 } {
    break
  }
  if { $gap > 0 } {
    set loads {}
    foreach iterm [$clock_port getITerms] {
      if { ![string match *_clock_feed [[$iterm getInst] getName]] } {
        lappend loads $iterm
      }
    }
    delay_ahead $loads clk_register_delay_$stage
  } else {
    foreach entry $partitions {
      set driver [lindex $entry 0]
      delay_ahead [list [$driver findITerm A]] [$driver getName]_lag_$stage
    }
  }
  estimate_parasitics -placement
}

# AXI CLOCK DELAY
# axi_clk clocks a few hundred registers, so its tree is far shallower than clk's. The two
# exchange data every cycle, so delay buffers go in at the root of axi_clk until its mean
# register arrival is within 10 ps of clk's.
set axi_port [$block findNet axi_clk]
for { set stage 0 } { $stage < 24 } { incr stage } {
  set gap [expr { [register_mean clk] - [register_mean axi_clk] }]
  utl::info FLW 975 [format "axi_clk mean arrival %.1f ps before clk's, %d delay buffers" $gap $stage]
  if { $gap < 10.0 } {
    break
  }
  delay_ahead [$axi_port getITerms] axi_clk_delay_$stage
  estimate_parasitics -placement
}

# LEAF SLEW
# The shared slew step's last resort, a buffer in front of each slow pin, sat at the end of the
# top's long leaf wires and clocked 80 registers 60 to 140 ps late (run 25). Here, ahead of it, a
# leaf driver with a register clock pin above 45 ps at the slow corner is sized up, and one that
# is already the largest gets a clone beside those pins, fed from its own input (behind a clock
# gate, a BUFx12 behind the gate), for up to four rounds.
set grow [dict create BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L \
            BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R \
            ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R]
set ::clock_pin_slew [expr { [info exists ::env(CLOCK_PIN_SLEW_PS)] ? $::env(CLOCK_PIN_SLEW_PS) : 45.0 }]
set clock_pin_slew $::clock_pin_slew
set clones 0
for { set round 0 } { $round < 4 } { incr round } {
  set slow [dict create]
  foreach pin [all_registers -clock_pins] {
    if { [get_property $pin slew_max] <= $clock_pin_slew } {
      continue
    }
    set load [sta::sta_to_db_pin $pin]
    if { [[[$load getInst] getMaster] isBlock] } {
      continue
    }
    set driver [driver_of [$load getNet]]
    if { $driver != "NULL" } {
      dict lappend slow [[$driver getInst] getName] $load
    }
  }
  set sized 0
  set cloned 0
  dict for {name loads} $slow {
    set driver [$block findInst $name]
    set master [[$driver getMaster] getName]
    if { [dict exists $grow $master] } {
      $driver swapMaster [[ord::get_db] findMaster [dict get $grow $master]]
      incr sized
      continue
    }
    if { [string match ICG* $master] } {
      set source [[$driver findITerm GCLK] getNet]
      set clone_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
    } else {
      set source [[$driver findITerm A] getNet]
      set clone_master [$driver getMaster]
    }
    set clone [odb::dbInst_create $block $clone_master leaf_clone_$clones]
    set output [odb::dbNet_create $block leaf_clone_$clones]
    $output setSigType CLOCK
    [$clone findITerm A] connect $source
    [$clone findITerm Y] connect $output
    set x 0
    set y 0
    foreach load $loads {
      lassign [[$load getInst] getLocation] load_x load_y
      incr x $load_x
      incr y $load_y
      $load disconnect
      $load connect $output
    }
    $clone setLocation [expr { $x / [llength $loads] }] [expr { $y / [llength $loads] }]
    $clone setPlacementStatus PLACED
    incr clones
    incr cloned
  }
  utl::info FLW 969 "leaf slew above $clock_pin_slew ps: $sized drivers sized up, $cloned cloned"
  if { $sized + $cloned == 0 } {
    break
  }
  estimate_parasitics -placement
}

# MACRO TAPS BY MEASURE
# Over the top's long feed wires a tap's estimate missed the measured arrival by up to 180 ps, and
# correcting the estimate swung one queue macro between 180 ps early and 176 ps late (run 28).
# Each feed now tries the tap it hangs on, the six taps whose estimate lies nearest the target
# and the six nearest taps, and keeps the one whose measured arrival comes nearest without being
# more than 10 ps late, with its clock pins' slew within the tree's aim (a far tap's long feed
# wire gave the queue macros 105 ps at the slow corner). Delay buffers ahead of the feed then bring an early macro to within 8 ps of its target.
# A later call takes the previous call's delay buffers out first. The feeds and the macros' clock
# drivers are taken one size up, and the BUFx4 buffers that the clock pin slew step put in front
# of the macros' clock pins are taken out again: driving a 25 fF macro pin, they left it at 64
# to 75 ps (slow corner, placement wires) whatever the tap.
set ::macro_delays [dict create]
set ::macro_taps [dict create]
set ::macro_delay_count 0

proc macro_arrival { pin } {
  estimate_parasitics -placement
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc macro_slew { pin } {
  set net [get_nets -of_objects [get_pins $pin]]
  set slew 0.0
  foreach load [get_pins -of_objects $net -filter "direction==input"] {
    set slew [expr { max($slew, [get_property $load slew_max]) }]
  }
  return $slew
}

proc hang_macros { } {
  global drivers taps target dbu
  set block [ord::get_db_block]
  set feed_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set driver_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
  foreach entry $drivers {
    lassign $entry feed pin x y
    $feed swapMaster $feed_master
    foreach load [[[$feed findITerm Y] getNet] getITerms] {
      if { ![$load isInputSignal] } {
        continue
      }
      set driver [$load getInst]
      $driver swapMaster $driver_master
      set macro_net [[$driver findITerm Y] getNet]
      foreach pin_load [$macro_net getITerms] {
        set pin_buffer [$pin_load getInst]
        if { ![string match clock_pin_buffer_* [$pin_buffer getName]] } {
          continue
        }
        set buffered [[$pin_buffer findITerm Y] getNet]
        set pins [lmap iterm [$buffered getITerms] {
          if { ![$iterm isInputSignal] } { continue }
          set iterm
        }]
        odb::dbInst_destroy $pin_buffer
        odb::dbNet_destroy $buffered
        foreach iterm $pins {
          $iterm connect $macro_net
        }
      }
    }
    set input [$feed findITerm A]
    if { [dict exists $::macro_taps [$feed getName]] } {
      set current [dict get $::macro_taps [$feed getName]]
    } else {
      set current [list [$input getNet] [$feed getLocation]]
    }
    if { [dict exists $::macro_delays [$feed getName]] } {
      foreach name [dict get $::macro_delays [$feed getName]] {
        set buffer [$block findInst $name]
        set driven [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $driven
      }
      dict unset ::macro_delays [$feed getName]
    }

    set by_estimate {}
    set by_distance {}
    foreach tap $taps {
      lassign $tap net arrival tap_x tap_y
      set distance [expr { abs($tap_x - $x) + abs($tap_y - $y) }]
      lappend by_estimate [list [expr { abs($arrival + 50.0 + 0.3 * $distance - $target) }] $tap]
      lappend by_distance [list $distance $tap]
    }
    set candidates [concat [lrange [lsort -real -index 0 $by_estimate] 0 5] \
                      [lrange [lsort -real -index 0 $by_distance] 0 5]]

    set places [list $current]
    foreach candidate $candidates {
      lassign [lindex $candidate 1] net arrival tap_x tap_y
      lappend places [list $net [list [expr { round($tap_x * $dbu) }] [expr { round($tap_y * $dbu) }]]]
    }
    set best_cost 1e9
    foreach place $places {
      lassign $place net location
      if { [$input getNet] != "NULL" } {
        $input disconnect
      }
      $input connect $net
      $feed setLocation {*}$location
      set error [expr { [macro_arrival $pin] - $target }]
      set cost [expr { $error > 10.0 ? 1000.0 + $error : abs($error) }]
      set slew [macro_slew $pin]
      if { $slew > $::clock_pin_slew } {
        set cost [expr { $cost + 2000.0 + 10.0 * $slew }]
      }
      if { $cost < $best_cost } {
        set best_cost $cost
        set best [list $net [$feed getLocation]]
      }
    }
    lassign $best net location
    $input disconnect
    $input connect $net
    $feed setLocation {*}$location

    set added {}
    set error [expr { [macro_arrival $pin] - $target }]
    while { $error < -8.0 && [llength $added] < 12 } {
      set name macro_delay_[incr ::macro_delay_count]
      delay_ahead [list $input] $name
      lappend added $name
      set error [expr { [macro_arrival $pin] - $target }]
    }
    dict set ::macro_delays [$feed getName] $added
    dict set ::macro_taps [$feed getName] [list $net $location]
    utl::info FLW 978 [format "%s on %s with %d delay buffers, %.1f ps from the target, slew %.1f ps" \
      [$feed getName] [$net getName] [llength $added] $error [macro_slew $pin]]
  }
  estimate_parasitics -placement
}
