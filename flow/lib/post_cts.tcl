set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::dbu $dbu

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc behind_gate { net } {
  for { set depth 0 } { $depth < 32 } { incr depth } {
    set driver [driver_of $net]
    if { $driver == "NULL" } {
      return 0
    }
    set inst [$driver getInst]
    if { [string match ICG* [[$inst getMaster] getName]] } {
      return 1
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

set_propagated_clock [all_clocks]

# GATED SUBTREE ROOTS
# The tree builder roots each clock gate's subtree beside the gate, and the placer packs the gates
# of one bank together. In trial 61 the roots of flow_slice's 16 write buffer entries sat within
# 6 by 8 um, and their 64 trunks of 25 to 30 um ran up and down one column of M5. Global routing
# detoured one of them to 104 um of wire for 55 um of spread, and that entry's registers came out
# last on the routed wires (356.9 ps against 304.6 ps at the slow corner) where the estimate had
# them in the middle. Each root goes to the centre of the buffers it drives, which spreads the
# trunks over 11 um: with trial 61's roots so moved sideways, a global route gave the roots' nets
# 1.8 to 11.6 ps of wire delay at the slow corner, against 1.6 to 16.9 ps where they were built.
set centred 0
foreach gate [$block getInsts] {
  if { ![string match ICG* [[$gate getMaster] getName]] } {
    continue
  }
  set net [[$gate findITerm GCLK] getNet]
  set root "NULL"
  set loads {}
  for { set depth 0 } { $depth < 8 && $net != "NULL" } { incr depth } {
    set loads {}
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        lappend loads $iterm
      }
    }
    set single [lindex $loads 0]
    if { [llength $loads] != 1 || ![string match BUF* [[[$single getInst] getMaster] getName]] } {
      break
    }
    set root [$single getInst]
    set net [[$root findITerm Y] getNet]
  }
  if { $root == "NULL" || [llength $loads] < 2 } {
    continue
  }
  set xs 0
  set ys 0
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    incr xs $x
    incr ys $y
  }
  $root setLocation [expr { $xs / [llength $loads] }] [expr { $ys / [llength $loads] }]
  incr centred
}
utl::info FLW 979 "$centred gated subtree roots centred on their loads"
estimate_parasitics -placement

# CLOCK GATE BRANCHES
# Each clock gate's subtree is built on its own, and the tree builder pads the ungated registers'
# branch with a chain of delay buffers to match them. Both are coarse: the branches of flow_slice
# spread over 35 ps at the typical corner. A branch that arrives more than 18 ps before the latest
# gets a buffer ahead of its subtree, and an ungated branch that arrives last loses one of its
# delay buffers instead, for up to four rounds.
proc branch_of { inst } {
  set pin [$inst findITerm CLK]
  if { $pin == "NULL" } {
    return ""
  }
  set net [$pin getNet]
  for { set depth 0 } { $depth < 32 } { incr depth } {
    set driver [driver_of $net]
    if { $driver == "NULL" } {
      return ""
    }
    set cell [$driver getInst]
    if { [string match ICG* [[$cell getMaster] getName]] } {
      return [$cell getName]
    }
    set net [[$cell findITerm A] getNet]
  }
  return ""
}

proc branch_means { } {
  set block [ord::get_db_block]
  set sums [dict create]
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if { [[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]] } {
      continue
    }
    dict lappend sums [branch_of $inst] [get_property $pin arrival_max_rise]
  }
  return [dict map {branch values} $sums {
    expr { [tcl::mathop::+ {*}$values] / [llength $values] }
  }]
}

proc insert_clock_buffer { net loads name } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] $name]
  set driven [odb::dbNet_create $block $name]
  $driven setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $driven
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $driven
  set driver [[driver_of $net] getInst]
  $buffer setLocation {*}[$driver getLocation]
  $buffer setPlacementStatus PLACED
}

set added 0
for { set round 0 } { $round < 4 } { incr round } {
  set means [branch_means]
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  set chain {}
  foreach inst [$block getInsts] {
    if { [string match delaybuf_* [$inst getName]] } {
      lappend chain $inst
    }
  }
  set changed 0
  dict for {branch mean} $means {
    if { $branch == "" && $mean == $latest && [llength $chain] > 0 } {
      set others [dict values [dict remove $means ""]]
      if { [llength $others] && $mean - [tcl::mathfunc::max {*}$others] > 18.0 } {
        set inst [lindex $chain end]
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
        set changed 1
      }
      continue
    }
    if { $latest - $mean <= 18.0 } {
      continue
    }
    if { $branch == "" } {
      set root "NULL"
      foreach inst [$block getInsts] {
        if { [string match clkbuf_regs_0_* [$inst getName]] } {
          set root $inst
        }
      }
      if { $root == "NULL" } {
        continue
      }
      set input [$root findITerm A]
      insert_clock_buffer [$input getNet] [list $input] clock_balance_$added
    } else {
      set output [[$block findInst $branch] findITerm GCLK]
      set net [$output getNet]
      set loads {}
      foreach iterm [$net getITerms] {
        if { $iterm != $output } {
          lappend loads $iterm
        }
      }
      insert_clock_buffer $net $loads clock_balance_$added
    }
    incr added
    set changed 1
  }
  utl::info FLW 974 [format "branch arrivals %.1f to %.1f ps at the slow corner, %d balance buffers" \
    [tcl::mathfunc::min {*}[dict values $means]] $latest $added]
  if { !$changed } {
    break
  }
  estimate_parasitics -placement
}

# REGISTER ARRIVAL
set held {}
foreach entry $::macro_clock_pins {
  lappend held [[[lindex $entry 0] getInst] getName]
}
proc measure_target { } {
  global mean target
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    if { [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock] } {
      continue
    }
    set total [expr { $total + [get_property $pin arrival_max_rise] }]
    incr count
  }
  set mean [expr { $total / $count }]
  set target [expr { $mean - $::env(MACRO_CLOCK_LEAD_PS) }]
  utl::info FLW 971 [format "mean register clock arrival %.1f ps at the slow corner, macro target %.1f ps" \
    $mean $target]
}
measure_target

# TAPS ON THE REGISTER TREE
# Every input net of an ungated clock buffer is a tap, with the arrival at that buffer's input.
proc collect_taps { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set ::taps {}
  foreach inst [$block getInsts] {
    if { ![string match BUF* [[$inst getMaster] getName]] } {
      continue
    }
    # the macros' and partitions' own feeds are no taps
    if { [regexp {^macro_clock|^clock_pin_buffer|_clock$|_clock_(feed|delay|lag)} [$inst getName]] } {
      continue
    }
    set input [$inst findITerm A]
    set net [$input getNet]
    if { $net == "NULL" || ![sta::is_clock [sta::get_pin_error pin [$inst getName]/A]] } {
      continue
    }
    if { [behind_gate $net] } {
      continue
    }
    set arrival [get_property [get_pins [$inst getName]/A] arrival_max_rise]
    lassign [$inst getLocation] x y
    lappend ::taps [list $net $arrival [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
  }
}
collect_taps

# MACRO CLOCKS
# Each macro gets a BUFx12 clock driver beside its clock pins, and a BUFx4 feed at its tap on the
# register tree, which drives the long wire between them. A fakeram clock pin loads 25 fF: on the
# tap it would slow every register there, and at the end of a long wire its slew would reach
# 150 to 400 ps. The macros are clocked MACRO_CLOCK_LEAD_PS early, which gives their inputs part
# of the 50 ps of hold that the fakeram views ask for, and gives the read data the same time for
# setup.
set driver_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set feed_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set middle [expr { ([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2.0 / $dbu }]
set ::drivers {}
foreach inst [lsort -unique $held] {
  set index [llength $::drivers]
  set driver [odb::dbInst_create $block $driver_master macro_clock_$index]
  set driven [odb::dbNet_create $block macro_clock_$index]
  $driven setSigType CLOCK
  [$driver findITerm Y] connect $driven
  foreach entry $::macro_clock_pins {
    set iterm [lindex $entry 0]
    if { [[$iterm getInst] getName] == $inst } {
      $iterm connect $driven
      set pin $inst/[[$iterm getMTerm] getName]
      lassign [$iterm getAvgXY] found x y
    }
  }
  set x [expr { double($x) / $dbu }]
  set x [expr { $x < $middle ? $x + 2.0 : $x - 2.0 }]
  set y [expr { double($y) / $dbu }]
  $driver setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $driver setPlacementStatus PLACED

  set feed [odb::dbInst_create $block $feed_master macro_clock_feed_$index]
  set fed [odb::dbNet_create $block macro_clock_feed_$index]
  $fed setSigType CLOCK
  [$feed findITerm Y] connect $fed
  [$driver findITerm A] connect $fed
  $feed setPlacementStatus PLACED
  lappend ::drivers [list $feed $pin $x $y 50.0 $::env(MACRO_CLOCK_LEAD_PS)]
}

# The tap is the one whose estimated arrival at the pin (tap, an offset for the two buffers, 0.3
# ps per um of wire) is nearest the register mean less the pin's lead, among the taps within 40 um
# of the pin where one of them comes within 15 ps, else within 80 or 160 um. A far tap's long feed
# wire was 130 ps slower at global route than its estimate in reseq (run 24), and at the fast
# corner, where the wire's share of the delay is larger, it clocked the macro 115 ps after the
# registers. The offset starts at 50 ps and is then corrected twice by the measured arrival,
# because the wire and load vary from pin to pin.
proc hang_feeds { } {
  global drivers taps mean dbu
  set updated {}
  foreach entry $drivers {
    lassign $entry feed pin x y offset lead
    set target [expr { $mean - $lead }]
    set best ""
    set best_cost 1e9
    foreach reach {40 80 160 1e9} {
      foreach tap $taps {
        lassign $tap net arrival tap_x tap_y
        set distance [expr { abs($tap_x - $x) + abs($tap_y - $y) }]
        if { $distance > $reach } {
          continue
        }
        set estimate [expr { $arrival + $offset + 0.3 * $distance }]
        if { abs($estimate - $target) < $best_cost } {
          set best_cost [expr { abs($estimate - $target) }]
          set best [list $net $estimate $tap_x $tap_y]
        }
      }
      if { $best_cost <= 15.0 } {
        break
      }
    }
    lassign $best net estimate tap_x tap_y
    $feed setLocation [expr { round($tap_x * $dbu) }] [expr { round($tap_y * $dbu) }]
    set input [$feed findITerm A]
    if { [$input getNet] != "NULL" } {
      $input disconnect
    }
    $input connect $net
    lappend updated [list $feed $pin $x $y $offset $lead $estimate]
  }
  estimate_parasitics -placement
  set drivers {}
  foreach entry $updated {
    lassign $entry feed pin x y offset lead estimate
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    utl::info FLW 972 [format "%s on %s: estimate %.1f ps, arrival %.1f ps" $pin \
      [[[$feed findITerm A] getNet] getName] $estimate $arrival]
    lappend drivers [list $feed $pin $x $y [expr { $offset + $arrival - $estimate }] $lead]
  }
}
hang_feeds
hang_feeds
hang_feeds

# LEVEL BALANCE
if { [info exists ::env(CLOCK_BALANCE_TCL)] } {
  source $::env(CLOCK_BALANCE_TCL)
}

# CLOCK PIN SLEW
# The tree builder left single registers far from their leaf buffer: one register of flow_slice
# had 69.1 ps of clock slew at the slow corner and 60.2 ps at typical, against sign-off's 60 ps
# there. Routed, a clock pin's slew came out about 20% above its estimate here (63.5 ps typical
# where 60 ps slow was the aim), so a leaf buffer or clock gate with a clock pin above 45 ps at
# the slow corner is sized up, up to three rounds.
# Where the driver is already the largest, the leaf's slow pins get a leaf buffer of their own,
# of the leaf driver's size, at their centre and fed from the net that feeds the leaf driver, so
# that it stands beside the leaf rather than behind it. A BUFx4 behind the leaf for each pin put
# run 59's 29 such registers of flow_slice 35 to 60 ps after the rest (latest 392.1 ps against
# 318.4 to 352.8 ps) and its skew at 74.5 ps against 50. A pin behind a clock gate, which feeds
# no buffer, and a macro's clock pin still get a BUFx4 of their own beside them.
# A single slow register outside the clock gates is hung on a tap like a macro, with no lead: a
# BUFx4 beside it and a BUFx4 feed at the tap. In trial 61 such a register sat 100 um from its
# leaf, and a BUFx16f beside it on the leaf's feed put it last in the tree (359.0 ps against 318.4
# to 357.2 ps) and hung its wire on the feed of three other leaves.
set clock_pin_slew [expr { [info exists ::env(CLOCK_PIN_SLEW_PS)] ? $::env(CLOCK_PIN_SLEW_PS) : 45.0 }]
set larger [dict create BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L \
              BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R \
              ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R]

# a clock buffer driving a new net
proc clock_buffer { master name feed x y } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set driven [odb::dbNet_create $block $name]
  $driven setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $driven
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $driven
}

set pin_buffers 0
set split_leaves 0
for { set round 0 } { $round < 3 } { incr round } {
  set drivers {}
  set slow_pins {}
  set clock_pins [all_registers -clock_pins]
  foreach entry $::macro_clock_pins {
    set iterm [lindex $entry 0]
    lappend clock_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  foreach pin $clock_pins {
    if { [get_property $pin slew_max] <= $clock_pin_slew } {
      continue
    }
    set net [get_nets -of_objects $pin]
    foreach driver [get_pins -of_objects $net -filter "direction==output"] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      if { [dict exists $larger [[$inst getMaster] getName]] } {
        lappend drivers $inst
      } else {
        lappend slow_pins $pin
      }
    }
  }
  set sized 0
  foreach inst [lsort -unique $drivers] {
    $inst swapMaster [[ord::get_db] findMaster [dict get $larger [[$inst getMaster] getName]]]
    incr sized
  }
  # slow pins by leaf
  set by_leaf [dict create]
  set macro_pins {}
  foreach pin $slow_pins {
    set load [sta::sta_to_db_pin $pin]
    if { [[[$load getInst] getMaster] isBlock] } {
      lappend macro_pins $load
    } else {
      dict lappend by_leaf [[$load getNet] getName] $load
    }
  }
  foreach load $macro_pins {
    set driven [clock_buffer BUFx4_ASAP7_75t_L clock_pin_buffer_$pin_buffers [$load getNet] \
      {*}[[$load getInst] getLocation]]
    $load disconnect
    $load connect $driven
    incr pin_buffers
    incr sized
  }
  dict for {name loads} $by_leaf {
    set net [$block findNet $name]
    set leaf_driver [[driver_of $net] getInst]
    set feed "NULL"
    if { [$leaf_driver findITerm A] != "NULL" } {
      set feed [[$leaf_driver findITerm A] getNet]
    }
    if { $feed != "NULL" && [llength $loads] == 1 && ![behind_gate $net] } {
      set load [lindex $loads 0]
      set fed [clock_buffer BUFx4_ASAP7_75t_L clock_pin_buffer_feed_$pin_buffers $feed \
        {*}[$leaf_driver getLocation]]
      lassign [[$load getInst] getLocation] x y
      set driven [clock_buffer BUFx4_ASAP7_75t_L clock_pin_buffer_$pin_buffers $fed $x $y]
      $load disconnect
      $load connect $driven
      lappend ::drivers [list [$block findInst clock_pin_buffer_feed_$pin_buffers] \
        [[$load getInst] getName]/[[$load getMTerm] getName] [expr { double($x) / $dbu }] \
        [expr { double($y) / $dbu }] 50.0 0.0]
      utl::info FLW 981 "clock pin slew: [[$load getInst] getName] hung on a tap of its own"
      incr pin_buffers
      incr sized
      continue
    }
    if { $feed != "NULL" } {
      set xs 0
      set ys 0
      foreach load $loads {
        lassign [[$load getInst] getLocation] x y
        incr xs $x
        incr ys $y
      }
      set driven [clock_buffer [[$leaf_driver getMaster] getName] clock_leaf_split_$split_leaves $feed \
        [expr { $xs / [llength $loads] }] [expr { $ys / [llength $loads] }]]
      foreach load $loads {
        $load disconnect
        $load connect $driven
      }
      utl::info FLW 977 "clock pin slew: [llength $loads] pins of $name on clock_leaf_split_$split_leaves"
      incr split_leaves
      incr sized
      continue
    }
    foreach load $loads {
      set driven [clock_buffer BUFx4_ASAP7_75t_L clock_pin_buffer_$pin_buffers $net {*}[[$load getInst] getLocation]]
      $load disconnect
      $load connect $driven
      incr pin_buffers
      incr sized
    }
  }
  utl::info FLW 976 "clock pin slew above $clock_pin_slew ps: $sized leaf drivers sized up, leaves split or pins buffered"
  if { $sized == 0 } {
    break
  }
  estimate_parasitics -placement
}

# Sizing and the level's balance move the taps' arrivals, so the macros are hung again (reseq:
# 17.7 to 68.2 ps of lead after sizing, against 40).
measure_target
collect_taps
hang_feeds
hang_feeds

# CONSTRAINTS
# Port delays count from the registers' mean clock arrival, so the SDC is read again now that the
# tree is built. Scan enable stays free and untimed, as it is from the floorplan on.
set ::clock_tree_built 1
read_sdc $::env(BACKEND_SDC)
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

foreach entry $::macro_clock_pins {
  set iterm [lindex $entry 0]
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  utl::info FLW 973 [format "%s: arrival %.1f ps, %.1f ps before the register mean" $name \
    [get_property [get_pins $name] arrival_max_rise] \
    [expr { $mean - [get_property [get_pins $name] arrival_max_rise] }]]
}

# HOLD CELLS
# The platform bars every *xp* cell, the HB delay cells among them. An HB4xp67 gives about 2.5
# times a BUFx2's delay for 1.4 times its area. With BUFx2 alone, the 1,100 completion inputs of
# reseq took 3,800 hold buffers, packed its north band to 85% and global routing did not
# converge, so the LVT and RVT delay cells are freed for this repair.
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}]

# TIMING REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
global_connect
