# MACRO SUPPLY BRIDGES
# A macro flush with a core edge over the full core height leaves the M5 straps above it with no
# cell rail to land on, so they form an island joined only by the top's grid. Each M4 supply pin
# of such a macro is extended on M4 across the halo on the pin side to the first core strap of its
# net, and joined to it by a via, so that every supply net is one piece inside the partition.
# Only stripes at least 0.8 um from every signal pin are bridged, in the gaps between the pin
# groups. Bridges beside the pins took the router's M4 access tracks: with every stripe bridged
# flow_slice kept about 1,600 M4 faults after five iterations, and with every eighth stripe 118
# M4 shorts and spacing faults, all at bridges next to signal pins.
# Where a bridge lands on the strap beside the strap's own via stack to a cell rail, that stack
# is taken out: the two VIA45 cuts stood 30 nm apart and their M4 pads formed a bend (V4.S.1-2-3
# and M4.AUX.3 in flow_slice's sign-off run 26), and 22 of its 26 bridges lay within 0.2 um of
# such a stack. The rail keeps its stacks on the other straps, 5.4 um apart.
# The bridge of the second net of a strap pair crosses the first net's strap on M4, and that
# strap's own stack to its rail stood under the bridge: a VDD to VSS short at four of the reseq's
# window macros (its sign-off of run 27, and the top's of run 33 through the reseq's GDS). Other
# supply nets' stacks under a bridge are taken out too, and the script stops (FLW 953) where such
# a stack is its rail segment's only one. On flow_slice's floorplan this changes nothing.
# The M2 rail of a supply net through height rail_y that spans x_lo to x_hi, or NULL.
proc rail_at { supply m2 rail_y x_lo x_hi } {
  set rail "NULL"
  foreach other [$supply getSWires] {
    foreach wire [$other getWires] {
      if { [$wire getWireShapeType] == "FOLLOWPIN" && ![$wire isVia] && [$wire getTechLayer] == $m2
           && [$wire yMin] <= $rail_y && [$wire yMax] >= $rail_y
           && [$wire xMin] <= $x_lo && [$wire xMax] >= $x_hi } {
        set rail $wire
      }
    }
  }
  return $rail
}

# The supply net's via shapes on a rail, besides the excluded ones.
proc stacks_on_rail { supply rail excluded } {
  set count 0
  foreach other [$supply getSWires] {
    foreach wire [$other getWires] {
      if { ![$wire isVia] || [$wire getWireShapeType] == "FOLLOWPIN" || $wire in $excluded } {
        continue
      }
      set wire_y [expr { ([$wire yMin] + [$wire yMax]) / 2 }]
      if { $wire_y >= [$rail yMin] && $wire_y <= [$rail yMax]
           && [$wire xMin] >= [$rail xMin] && [$wire xMax] <= [$rail xMax] } {
        incr count
      }
    }
  }
  return $count
}

set pin_clearance 0.8
set stack_clearance 0.2
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set m4 [$tech findLayer M4]
set m5 [$tech findLayer M5]
set via45 [$tech findVia VIA45]

set bridges 0
set stacks_removed 0
set stacks_kept 0
set stacks_crossed 0
set m2 [$tech findLayer M2]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set pins_west [expr { [$inst getOrient] in {R0 MX} }]
  set orient [$inst getOrient]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set clearance [expr { round($pin_clearance * [$block getDbUnitsPerMicron]) }]

  # signal pin spans across the pin edge, in the master's coordinates
  set signal_spans {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if { [$mterm getSigType] in {POWER GROUND} } {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        lappend signal_spans [list [$geometry yMin] [$geometry yMax]]
      }
    }
  }

  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [[$iterm getMTerm] getSigType] ni {POWER GROUND} } {
      continue
    }

    # nearest core strap of the net beyond the pin edge
    set strap "NULL"
    set best 0
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if { [$wire isVia] || [$wire getTechLayer] != $m5 } {
          continue
        }
        if { [$wire yMin] > [$box yMin] || [$wire yMax] < [$box yMax] } {
          continue
        }
        set distance [expr { $pins_west ? [$box xMin] - [$wire xMax] : [$wire xMin] - [$box xMax] }]
        if { $distance > 0 && ($strap == "NULL" || $distance < $best) } {
          set strap $wire
          set best $distance
        }
      }
    }
    if { $strap == "NULL" } {
      utl::warn FLW 950 "no core strap of [$net getName] beside macro [$inst getName]"
      continue
    }
    set swire [$strap getSWire]
    set strap_x [expr { ([$strap xMin] + [$strap xMax]) / 2 }]

    set net_bridges 0
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        if { [$geometry getTechLayer] != $m4 } {
          continue
        }
        set clear 1
        foreach span $signal_spans {
          lassign $span span_y1 span_y2
          if { [$geometry yMin] - $span_y2 < $clearance && $span_y1 - [$geometry yMax] < $clearance } {
            set clear 0
            break
          }
        }
        if { !$clear } {
          continue
        }
        if { $orient in {MY R180} } {
          set pin_x1 [expr { [$box xMin] + $width - [$geometry xMax] }]
          set pin_x2 [expr { [$box xMin] + $width - [$geometry xMin] }]
        } else {
          set pin_x1 [expr { [$box xMin] + [$geometry xMin] }]
          set pin_x2 [expr { [$box xMin] + [$geometry xMax] }]
        }
        if { $orient in {MX R180} } {
          set y1 [expr { [$box yMin] + $height - [$geometry yMax] }]
          set y2 [expr { [$box yMin] + $height - [$geometry yMin] }]
        } else {
          set y1 [expr { [$box yMin] + [$geometry yMin] }]
          set y2 [expr { [$box yMin] + [$geometry yMax] }]
        }
        if { $pins_west } {
          set x1 [expr { $strap_x - 24 }]
          set x2 $pin_x1
        } else {
          set x1 $pin_x2
          set x2 [expr { $strap_x + 24 }]
        }
        set stack_gap [expr { round($stack_clearance * [$block getDbUnitsPerMicron]) }]
        set doomed {}
        foreach other [$net getSWires] {
          foreach shape [$other getWires] {
            if { [$shape getWireShapeType] == "FOLLOWPIN" } {
              continue
            }
            if { ![$shape isVia] && [$shape getWireShapeType] != "DRCFILL" } {
              continue
            }
            if { [$shape isVia] && [$shape getTechVia] != "NULL" && [[$shape getTechVia] getName] == "VIA45" } {
              continue
            }
            if { [$shape xMax] < [$strap xMin] || [$shape xMin] > [$strap xMax] } {
              continue
            }
            if { [$shape yMin] - $y2 < $stack_gap && $y1 - [$shape yMax] < $stack_gap } {
              lappend doomed $shape
            }
          }
        }

        # A rail segment that would keep no stack of its own keeps this one (run 31: the reseq's
        # short segments above the macro row lost their only stacks, 88 pins on each net).
        set kept {}
        foreach shape $doomed {
          set rail_y [expr { ([$shape yMin] + [$shape yMax]) / 2 }]
          set rail [rail_at $net $m2 $rail_y $strap_x $strap_x]
          if { $rail == "NULL" } {
            continue
          }
          if { [stacks_on_rail $net $rail $doomed] == 0 } {
            lappend kept $rail_y
          }
        }
        set removed 0
        foreach shape $doomed {
          set shape_y [expr { ([$shape yMin] + [$shape yMax]) / 2 }]
          set keep 0
          foreach rail_y $kept {
            if { abs($shape_y - $rail_y) <= 20 } {
              set keep 1
            }
          }
          if { !$keep } {
            odb::dbSBox_destroy $shape
            incr removed
          }
        }

        # Stacks of the other supply nets under the bridge are taken out as well. The bridge of the
        # second net in a strap pair crosses the first net's strap on M4, and that strap's stack to
        # its own rail shorted the two nets (reseq base: VDD to VSS at four macros).
        set m4_side_space [expr { round(0.024 * [$block getDbUnitsPerMicron]) }]
        set m4_end_space [expr { round(0.04 * [$block getDbUnitsPerMicron]) }]
        set bridge_x1 [expr { min($x1, $x2) - $m4_end_space }]
        set bridge_x2 [expr { max($x1, $x2) + $m4_end_space }]
        foreach supply [$block getNets] {
          if { $supply == $net || [$supply getSigType] ni {POWER GROUND} } {
            continue
          }
          set crossed {}
          foreach other [$supply getSWires] {
            foreach shape [$other getWires] {
              if { [$shape getWireShapeType] == "FOLLOWPIN" } {
                continue
              }
              if { ![$shape isVia] && [$shape getWireShapeType] != "DRCFILL" } {
                continue
              }
              if { [$shape xMax] < $bridge_x1 || [$shape xMin] > $bridge_x2 } {
                continue
              }
              if { [$shape yMin] - $y2 < $m4_side_space && $y1 - [$shape yMax] < $m4_side_space } {
                lappend crossed $shape
              }
            }
          }
          foreach shape $crossed {
            if { ![$shape isVia] } {
              continue
            }
            set rail_y [expr { ([$shape yMin] + [$shape yMax]) / 2 }]
            set rail [rail_at $supply $m2 $rail_y [$shape xMin] [$shape xMax]]
            if { $rail == "NULL" } {
              continue
            }
            if { [stacks_on_rail $supply $rail $crossed] == 0 } {
              utl::error FLW 953 "bridge of [$net getName] at macro [$inst getName] crosses the only rail stack of [$supply getName] at y [expr { $rail_y / double([$block getDbUnitsPerMicron]) }]"
            }
          }
          foreach shape $crossed {
            odb::dbSBox_destroy $shape
            incr stacks_crossed
          }
        }
        incr stacks_removed $removed
        incr stacks_kept [expr { [llength $doomed] - $removed }]
        odb::dbSBox_create $swire $m4 $x1 $y1 $x2 $y2 STRIPE
        odb::dbSBox_create $swire $via45 $strap_x [expr { ($y1 + $y2) / 2 }] STRIPE
        incr bridges
        incr net_bridges
      }
    }
    if { $net_bridges == 0 } {
      utl::error FLW 952 "no supply stripe of [$net getName] on macro [$inst getName] is clear of its signal pins"
    }
  }
}
utl::info FLW 951 "macro supply bridges: $bridges, rail via shapes taken out beside them: $stacks_removed, kept as a rail segment's only stack: $stacks_kept, other supply shapes taken out under bridges: $stacks_crossed"
