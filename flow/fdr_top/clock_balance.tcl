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

# CLOCK GATES AMONG THEIR REGISTERS
# The tree builder moves each clock gate to the middle of its registers' bounding box and spans
# the gate's tree over that box. The AXI check gate clocks 21 registers east of u_slice3 and 11 in
# the channel west of it, so the gate and its tree's branch points fell on the slice, and the
# legalizer put them up to 49 um away at whichever edge lay nearer: east in run 60, west in the
# tree of ef75ce5, where the gate's ICGx1 drove 100 um of wire to the east registers (410 ps).
# A gate whose registers' box has its middle on a partition and whose registers stand in groups
# more than GATE_GROUP_UM apart loses the tree builder's buffers and dummy loads. It moves to the
# middle of its largest group and drives a BUFx12 beside it, which feeds a BUFx12 leaf driver in
# the middle of each group.
proc gate_subtree { net } {
  set buffers {}
  set sinks {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set output [$inst findITerm Y]
    if { [string match BUF* $master] && [$output getNet] != "NULL" } {
      lappend buffers $inst
      lassign [gate_subtree [$output getNet]] below_buffers below_sinks
      lappend buffers {*}$below_buffers
      lappend sinks {*}$below_sinks
    } elseif { [string match clkload* [$inst getName]] } {
      lappend buffers $inst
    } else {
      lappend sinks $iterm
    }
  }
  return [list $buffers $sinks]
}

# groups of sinks, each sink within the gap of another of its group, largest first
proc sink_groups { sinks gap } {
  set groups {}
  set left $sinks
  while { [llength $left] > 0 } {
    set group [lrange $left 0 0]
    set left [lrange $left 1 end]
    for { set index 0 } { $index < [llength $group] } { incr index } {
      lassign [[[lindex $group $index] getInst] getLocation] x0 y0
      set rest {}
      foreach sink $left {
        lassign [[$sink getInst] getLocation] x y
        if { abs($x - $x0) + abs($y - $y0) <= $gap } {
          lappend group $sink
        } else {
          lappend rest $sink
        }
      }
      set left $rest
    }
    lappend groups $group
  }
  return [lsort -command { apply {{a b} { expr { [llength $b] - [llength $a] } }} } $groups]
}

proc on_partition { sinks } {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr { ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 }]
  set y [expr { ([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2 }]
  foreach box $::partition_boxes {
    if { $x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax] } {
      return 1
    }
  }
  return 0
}

proc sink_centre { sinks } {
  set x 0
  set y 0
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] sink_x sink_y
    incr x $sink_x
    incr y $sink_y
  }
  return [list [expr { $x / [llength $sinks] }] [expr { $y / [llength $sinks] }]]
}

set block [ord::get_db_block]
set ::partition_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] in $::env(HELD_PARTITIONS) } {
    lappend ::partition_boxes [$inst getBBox]
  }
}
set gate_gap [expr { ([info exists ::env(GATE_GROUP_UM)] ? $::env(GATE_GROUP_UM) : 40.0) * $::dbu }]
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set gate_leaves 0
foreach gate [$block getInsts] {
  if { ![string match ICG* [[$gate getMaster] getName]] } {
    continue
  }
  set gated [[$gate findITerm GCLK] getNet]
  if { $gated == "NULL" } {
    continue
  }
  lassign [gate_subtree $gated] buffers sinks
  if { [llength $sinks] == 0 || ![on_partition $sinks] } {
    continue
  }
  set groups [sink_groups $sinks $gate_gap]
  if { [llength $groups] < 2 } {
    continue
  }
  lassign [$gate getLocation] from_x from_y
  foreach inst $buffers {
    set output [$inst findITerm Y]
    if { $output != "NULL" && [$output getNet] != "NULL" } {
      odb::dbNet_destroy [$output getNet]
    }
    odb::dbInst_destroy $inst
  }
  lassign [sink_centre [lindex $groups 0]] gate_x gate_y
  $gate setLocation $gate_x $gate_y
  $gate setPlacementStatus PLACED

  set name gate_feed_$gate_leaves
  set feed [odb::dbInst_create $block $buffer_master $name]
  set fed [odb::dbNet_create $block $name]
  $fed setSigType CLOCK
  [$feed findITerm A] connect $gated
  [$feed findITerm Y] connect $fed
  $feed setLocation $gate_x $gate_y
  $feed setPlacementStatus PLACED
  foreach group $groups {
    set name gate_leaf_$gate_leaves
    set leaf [odb::dbInst_create $block $buffer_master $name]
    set driven [odb::dbNet_create $block $name]
    $driven setSigType CLOCK
    [$leaf findITerm A] connect $fed
    [$leaf findITerm Y] connect $driven
    foreach sink $group {
      if { [$sink getNet] != "NULL" } {
        $sink disconnect
      }
      $sink connect $driven
    }
    $leaf setLocation {*}[sink_centre $group]
    $leaf setPlacementStatus PLACED
    incr gate_leaves
  }
  utl::info FLW 957 [format "%s from (%.1f, %.1f) to (%.1f, %.1f) um: %d buffers taken out, %s registers in groups" \
    [$gate getName] [expr { double($from_x) / $::dbu }] [expr { double($from_y) / $::dbu }] \
    [expr { double($gate_x) / $::dbu }] [expr { double($gate_y) / $::dbu }] [llength $buffers] \
    [join [lmap group $groups { llength $group }] " and "]]
}
estimate_parasitics -placement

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
        # the tree builder numbers the register roots across clocks: clkbuf_regs_0_clk and
        # clkbuf_regs_1_axi_clk in run 33, whose axi_clk branch was never delayed (its registers
        # stayed 80 ps before its gated branches)
        set root "NULL"
        foreach inst [$block getInsts] {
          if { [regexp "^clkbuf_regs_\\d+_${clock}\$" [$inst getName]] } {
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
# A delay buffer here moves the gap by about 25 ps, more than twice the 10 ps aimed at, so a gap
# that changes sign is left as it is: the first top of run 56 swung between +12.9 and -12.6 ps
# for all 24 stages and put some 300 ps of delay buffers on both sides of every path between
# the top and its partitions.
set previous_gap 0.0
for { set stage 0 } { $stage < 24 } { incr stage } {
  set arrivals [lmap entry $partitions { partition_arrival $entry }]
  set partition_mean [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
  set gap [expr { $partition_mean - [register_mean clk] }]
  utl::info FLW 966 [format "partition flops %.1f to %.1f ps, %.1f ps after the top's registers" \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $gap]
  if { abs($gap) <= 10.0 || $gap * $previous_gap < 0 } {
    break
  }
  set previous_gap $gap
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
# gate, a BUFx12 behind the gate), for up to six rounds (runs 33 and 39 still made 2 and 5
# clones in the fourth of four).
set grow [dict create BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L \
            BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R \
            ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R]
set ::clock_pin_slew [expr { [info exists ::env(CLOCK_PIN_SLEW_PS)] ? $::env(CLOCK_PIN_SLEW_PS) : 45.0 }]
set clock_pin_slew $::clock_pin_slew
set clones 0

# The slow pins of one driver can lie far apart: in a trial of this step on run 39's placement two
# clones took pins spread over 140 um, and the pin buffers that the shared slew step then put at their
# ends clocked 12 registers 70 to 140 ps after clk's median. The pins are taken in groups whose
# members lie within CLONE_GROUP_UM of the group's first (Manhattan), one clone a group.
proc load_clusters { loads } {
  set radius [expr { ([info exists ::env(CLONE_GROUP_UM)] ? $::env(CLONE_GROUP_UM) : 20.0) * $::dbu }]
  set left [lsort -command { apply {{a b} {
    expr { [lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0] }
  }} } $loads]
  set groups {}
  while { [llength $left] > 0 } {
    lassign [[[lindex $left 0] getInst] getLocation] x0 y0
    set group {}
    set rest {}
    foreach load $left {
      lassign [[$load getInst] getLocation] x y
      if { abs($x - $x0) + abs($y - $y0) <= $radius } {
        lappend group $load
      } else {
        lappend rest $load
      }
    }
    lappend groups $group
    set left $rest
  }
  return $groups
}

# A clone stands beside its pins, and the wire from its feed's driver to it was left as long as
# the leaf wire it replaced: in run 55 leaf_clone_0, beside one reset register at x 210 um, hung on
# an axi_clk net driven from x 430 um, and its input read 399.8 ps at sign-off (limit 320 ps);
# leaf_clone_2 hung 118 um from the ICGx1 that drives its feed (367.6 ps). The feed is now the
# net, among the present one and those at its depth below the same parent net, whose driver
# stands nearest the clone, and a feed still farther than CLONE_FEED_UM gets BUFx12 repeaters
# spaced evenly on the line from its driver to the clone.
set ::leaf_feeds 0
proc clone_feed { source x y } {
  set candidates [list $source]
  set parent [driver_of $source]
  if { $parent != "NULL" } {
    set parent_inst [$parent getInst]
    set input [$parent_inst findITerm A]
    if { [string match BUF* [[$parent_inst getMaster] getName]] && $input != "NULL"
         && [$input getNet] != "NULL" } {
      foreach iterm [[$input getNet] getITerms] {
        set inst [$iterm getInst]
        if { $inst == $parent_inst || ![$iterm isInputSignal]
             || ![string match BUF* [[$inst getMaster] getName]] } {
          continue
        }
        # the macros' and partitions' own feeds are no source for registers
        if { [string match macro_* [$inst getName]] || [string match *_clock* [$inst getName]] } {
          continue
        }
        set output [[$inst findITerm Y] getNet]
        if { $output != "NULL" } {
          lappend candidates $output
        }
      }
    }
  }
  set best $source
  set best_distance -1
  foreach candidate $candidates {
    set driver [driver_of $candidate]
    if { $driver == "NULL" } {
      continue
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set distance [expr { abs($driver_x - $x) + abs($driver_y - $y) }]
    if { $best_distance < 0 || $distance < $best_distance } {
      set best $candidate
      set best_distance $distance
    }
  }
  lassign [feed_chain $best $x $y] feed chain
  if { [llength $chain] > 0 } {
    utl::info FLW 905 [format "clone feed %s: %.1f um from its driver, %d repeaters" \
      [$best getName] [expr { double($best_distance) / $::dbu }] [llength $chain]]
  }
  return $feed
}

# BUFx12 repeaters spaced evenly on the line from a net's driver to (x, y) when that driver is
# farther than CLONE_FEED_UM; returns the net to hang on and the repeaters made.
proc feed_chain { net x y } {
  set block [ord::get_db_block]
  set limit [expr { ([info exists ::env(CLONE_FEED_UM)] ? $::env(CLONE_FEED_UM) : 60.0) * $::dbu }]
  set driver [driver_of $net]
  if { $driver == "NULL" } {
    return [list $net {}]
  }
  lassign [[$driver getInst] getLocation] from_x from_y
  set distance [expr { abs($from_x - $x) + abs($from_y - $y) }]
  if { $distance <= $limit } {
    return [list $net {}]
  }
  set count [expr { int(ceil(double($distance) / $limit)) - 1 }]
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set made {}
  for { set step 1 } { $step <= $count } { incr step } {
    set name leaf_feed_$::leaf_feeds
    set repeater [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $output
    set fraction [expr { double($step) / ($count + 1) }]
    $repeater setLocation [expr { int($from_x + ($x - $from_x) * $fraction) }] \
      [expr { int($from_y + ($y - $from_y) * $fraction) }]
    $repeater setPlacementStatus PLACED
    incr ::leaf_feeds
    lappend made $repeater
    set net $output
  }
  return [list $net $made]
}

# takes out repeaters that feed_chain made, with their output nets
proc drop_chain { repeaters } {
  foreach repeater [lreverse $repeaters] {
    set output [[$repeater findITerm Y] getNet]
    odb::dbInst_destroy $repeater
    if { $output != "NULL" } {
      odb::dbNet_destroy $output
    }
  }
}

for { set round 0 } { $round < 6 } { incr round } {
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
    foreach group [load_clusters $loads] {
      set x 0
      set y 0
      foreach load $group {
        lassign [[$load getInst] getLocation] load_x load_y
        incr x $load_x
        incr y $load_y
      }
      set x [expr { $x / [llength $group] }]
      set y [expr { $y / [llength $group] }]
      set clone [odb::dbInst_create $block $clone_master leaf_clone_$clones]
      set output [odb::dbNet_create $block leaf_clone_$clones]
      $output setSigType CLOCK
      [$clone findITerm A] connect [clone_feed $source $x $y]
      [$clone findITerm Y] connect $output
      foreach load $group {
        $load disconnect
        $load connect $output
      }
      $clone setLocation $x $y
      $clone setPlacementStatus PLACED
      incr clones
      incr cloned
    }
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

# EARLY LEAVES
# The branch step balances each gate's branch as a whole, and inside clk's ungated branch the
# leaves nearest the clock port came out 25 to 35 ps before its median (run 33, placement wires:
# 12 leaves of 12 registers at x 160 to 250 um, y 195 to 210 um), and the leaves of one
# configuration gate 40 to 55 ps before it. A leaf of the top's own registers whose mean arrives
# more than LEAF_EARLY_PS before its clock's register median gets a BUFx4 between its driver and
# its loads, for up to six rounds, measured again after each.
proc leaf_arrivals { clock } {
  set leaves [dict create]
  foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
    set load [sta::sta_to_db_pin $pin]
    set master [[$load getInst] getMaster]
    if { [$master isBlock] || [string match ICG* [$master getName]] } {
      continue
    }
    dict lappend leaves [[$load getNet] getName] [get_property $pin arrival_max_rise]
  }
  return $leaves
}

set ::leaf_early [expr { [info exists ::env(LEAF_EARLY_PS)] ? $::env(LEAF_EARLY_PS) : 12.0 }]
set ::leaf_delays 0
proc early_leaves { } {
  set block [ord::get_db_block]
  foreach clock {clk axi_clk} {
    for { set round 0 } { $round < 6 } { incr round } {
      set leaves [leaf_arrivals $clock]
      set all [lsort -real [concat {*}[dict values $leaves]]]
      set median [lindex $all [expr { [llength $all] / 2 }]]
      set added 0
      dict for {name arrivals} $leaves {
        set mean [expr { [tcl::mathop::+ {*}$arrivals] / double([llength $arrivals]) }]
        if { $median - $mean <= $::leaf_early } {
          continue
        }
        set net [$block findNet $name]
        set driver [driver_of $net]
        if { $driver == "NULL" } {
          continue
        }
        # only a leaf of registers (and the tree builder's dummy loads), so that no gate's branch
        # behind it moves
        set loads {}
        set registers_only 1
        foreach iterm [$net getITerms] {
          if { $iterm == $driver } {
            continue
          }
          lappend loads $iterm
          set master [[$iterm getInst] getMaster]
          if { [$master isBlock] || [string match ICG* [$master getName]]
               || ([[$iterm getMTerm] getName] != "CLK" && ![string match clkload* [[$iterm getInst] getName]]) } {
            set registers_only 0
          }
        }
        if { !$registers_only } {
          continue
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] leaf_delay_$::leaf_delays]
        set driven [odb::dbNet_create $block leaf_delay_$::leaf_delays]
        $driven setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $driven
        foreach iterm $loads {
          $iterm disconnect
          $iterm connect $driven
        }
        $buffer setLocation {*}[[$driver getInst] getLocation]
        $buffer setPlacementStatus PLACED
        incr ::leaf_delays
        incr added
      }
      utl::info FLW 956 [format "%s leaves: median %.1f ps, %.1f to %.1f ps, %d delay buffers added" \
        $clock $median [lindex $all 0] [lindex $all end] $added]
      if { $added == 0 } {
        break
      }
      estimate_parasitics -placement
    }
  }
}
early_leaves

# LATE LEAVES BY MEASURE
# A few registers lie far from the rest of their clock's tree: in a trial on run 39's placement
# the last clones of the slew step clocked 3 result registers 119 ps, and one AXI reset register
# at the die's south edge 137 ps, after their clock's median (placement wires, slow corner). A
# leaf buffer more than LEAF_LATE_PS after the median is hung on another net of its own tree
# (below the same clock gate or port, no deeper than its present source, and driving buffers
# only): the one among the eight nearest whose measured arrival brings the leaf closest to the
# median, a net farther than CLONE_FEED_UM through repeaters.
proc tree_nets { net } {
  set depth 0
  set root $net
  for { set step 0 } { $step < 64 } { incr step } {
    if { [llength [$root getBTerms]] > 0 } {
      break
    }
    set driver [driver_of $root]
    if { $driver == "NULL" } {
      return {}
    }
    set inst [$driver getInst]
    if { [string match ICG* [[$inst getMaster] getName]] } {
      break
    }
    set input [$inst findITerm A]
    if { $input == "NULL" || [$input getNet] == "NULL" } {
      return {}
    }
    set root [$input getNet]
    incr depth
  }
  set found [list $root]
  set level [list $root]
  for { set step 0 } { $step < $depth } { incr step } {
    set next {}
    foreach parent $level {
      foreach iterm [$parent getITerms] {
        set inst [$iterm getInst]
        if { ![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]] } {
          continue
        }
        # the macros' and partitions' own feeds are no source for registers
        set name [$inst getName]
        if { [string match macro_* $name] || [string match *_clock* $name] } {
          continue
        }
        set output [[$inst findITerm Y] getNet]
        if { $output != "NULL" } {
          lappend next $output
        }
      }
    }
    lappend found {*}$next
    set level $next
  }
  return $found
}

proc leaf_mean { net } {
  set total 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getName] != "CLK" || [[[$iterm getInst] getMaster] isBlock] } {
      continue
    }
    set total [expr { $total + [get_property [get_pins [[$iterm getInst] getName]/CLK] arrival_max_rise] }]
    incr count
  }
  return [expr { $count ? $total / $count : 0.0 }]
}

set leaf_late [expr { [info exists ::env(LEAF_LATE_PS)] ? $::env(LEAF_LATE_PS) : 25.0 }]
set moved 0
# Each move loads its new source, and a trial on run 39's placement left leaves that an earlier
# move had placed well 40 ps late again after the later ones, so the step runs twice.
foreach clock {clk axi_clk clk axi_clk} {
  set leaves [leaf_arrivals $clock]
  set all [lsort -real [concat {*}[dict values $leaves]]]
  set median [lindex $all [expr { [llength $all] / 2 }]]
  dict for {name arrivals} $leaves {
    set mean [expr { [tcl::mathop::+ {*}$arrivals] / double([llength $arrivals]) }]
    if { $mean - $median <= $leaf_late } {
      continue
    }
    set net [$block findNet $name]
    set driver [driver_of $net]
    if { $driver == "NULL" } {
      continue
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if { $input == "NULL" || [$input getNet] == "NULL" } {
      continue
    }
    lassign [$inst getLocation] x y
    set current [$input getNet]
    set ranked {}
    foreach candidate [tree_nets $current] {
      if { $candidate == $current } {
        continue
      }
      set source [driver_of $candidate]
      if { $source == "NULL" } {
        continue
      }
      # nets inside the tree only: a leaf that took a buffer would be left out of the early step
      set inside 1
      foreach iterm [$candidate getITerms] {
        if { $iterm != $source && ![string match BUF* [[[$iterm getInst] getMaster] getName]] } {
          set inside 0
        }
      }
      if { !$inside } {
        continue
      }
      lassign [[$source getInst] getLocation] source_x source_y
      lappend ranked [list [expr { abs($source_x - $x) + abs($source_y - $y) }] $candidate]
    }
    # A net whose driver is farther than CLONE_FEED_UM is tried through repeaters (feed_chain,
    # LEAF SLEW above): on placement wires a far net's arrival looked right, and routed, the
    # leaf's input did not (run 55: leaf_clone_2 hung 118 um from the ICGx1 that drives
    # u_result.result_clk, 367.6 ps of slew at sign-off).
    set best $current
    set best_chain {}
    set best_error [expr { abs($mean - $median) }]
    foreach entry [lrange [lsort -integer -index 0 $ranked] 0 7] {
      lassign [feed_chain [lindex $entry 1] $x $y] feed chain
      $input disconnect
      $input connect $feed
      estimate_parasitics -placement
      set error [expr { abs([leaf_mean $net] - $median) }]
      if { $error < $best_error } {
        drop_chain $best_chain
        set best_error $error
        set best $feed
        set best_chain $chain
      } else {
        $input disconnect
        drop_chain $chain
      }
    }
    $input disconnect
    $input connect $best
    estimate_parasitics -placement
    if { $best != $current } {
      incr moved
    }
    utl::info FLW 958 [format "%s: %.1f ps after the %s median, hung on %s (%d repeaters): %.1f ps from it" \
      $name [expr { $mean - $median }] $clock [$best getName] [llength $best_chain] \
      [expr { [leaf_mean $net] - $median }]]
  }
}
utl::info FLW 959 "$moved late leaves hung on another net of their tree"

# The late leaves' new sources and loads move other leaves: early ones are delayed once more.
early_leaves
