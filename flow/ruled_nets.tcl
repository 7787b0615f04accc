# CHECKS OF ROUTED NETS WITH A NON-DEFAULT RULE
# Sourced by the ECO's mend and finish stages. open_nets returns those
# of the given nets whose pins do not all lie on one connected piece of
# their routed wire; thin_length gives the length of a net's wire on li1,
# met1 and met2. route_and_check runs a detailed route and then lays anew,
# in one more detailed route each time, the nets with a rule that are open
# (up to three times) or that have over RULED_THIN_GROWTH um more wire on
# the thin layers than on the stage's input (once); a net still open then
# stops the stage, and a net still on the thin layers is reported.
# The detailed router can leave a net that keeps its wire through an
# incremental route in pieces (run r06: four clock trunk nets, each missing
# a met3 or met4 segment between a pin's via stack and the trunk wire), and
# design_is_routed looks only for a wire on each net.
#
# The wire is read with the database's wire decoder: each segment between
# two points of a path is a box on its layer, widened by half the layer's
# minimum width, and each via joins its two layers at its point. Boxes on
# one layer that touch or overlap are joined, and so are the points of one
# path. Patch rectangles are left out (the decoder's offsets are not
# readable from Tcl): a net that only a patch joins reads as open, and is
# laid anew. A pin joins the boxes on
# its layers that touch its bounding box. The pin's bounding box can be
# larger than its shapes, so a wire that ends beside an L-shaped pin reads
# as connected: the check finds missing pieces of wire, not pin access.

namespace eval ruled_nets {
  variable parent
  proc find {x} {
    variable parent
    while {[set p [dict get $parent $x]] != $x} {
      set gp [dict get $parent $p]
      dict set parent $x $gp
      set x $gp
    }
    return $x
  }
  proc unite {a b} {
    variable parent
    set ra [find $a]
    set rb [find $b]
    if {$ra != $rb} {
      dict set parent $ra $rb
    }
  }
  # Half the minimum width of each routing layer, by name.
  proc half_width {layer} {
    variable half
    set name [$layer getName]
    if {![dict exists $half $name]} {
      dict set half $name [expr {[$layer getWidth] / 2}]
    }
    return [dict get $half $name]
  }
  variable half [dict create]

  # The boxes of a net's wire, as a list of {node layer xlo ylo xhi yhi};
  # boxes of one node are joined by construction (the two ends of a via).
  proc wire_boxes {wire} {
    set boxes {}
    set node 0
    set layer NULL
    set prev {}
    set points [dict create]
    set dec [odb::dbWireDecoder]
    $dec begin $wire
    while {[set op [$dec next]] != $odb::dbWireDecoder_END_DECODE} {
      switch -- $op {
        0 - 2 - 3 {
          # PATH, SHORT, VWIRE: a new path with no point yet.
          set layer [$dec getLayer]
          set prev {}
        }
        1 {
          # JUNCTION: a new path from the point of an earlier shape.
          set layer [$dec getLayer]
          set id [$dec getJunctionValue]
          set prev [expr {[dict exists $points $id] ? [dict get $points $id] : {}}]
        }
        4 - 5 {
          lassign [$dec getPoint] x y
          set hw [half_width $layer]
          if {[llength $prev]} {
            lassign $prev px py pnode
            lappend boxes [list [incr node] [$layer getName] \
              [expr {min($px, $x) - $hw}] [expr {min($py, $y) - $hw}] \
              [expr {max($px, $x) + $hw}] [expr {max($py, $y) + $hw}]]
            lappend joins [list $pnode $node]
          } else {
            lappend boxes [list [incr node] [$layer getName] \
              [expr {$x - $hw}] [expr {$y - $hw}] [expr {$x + $hw}] [expr {$y + $hw}]]
          }
          set prev [list $x $y $node]
          dict set points [$dec getJunctionId] $prev
        }
        6 - 7 {
          set via [expr {$op == 6 ? [$dec getVia] : [$dec getTechVia]}]
          if {![llength $prev]} {
            return -code error "a via before any point"
          }
          lassign $prev x y pnode
          incr node
          foreach side [list [$via getBottomLayer] [$via getTopLayer]] {
            set hw [half_width $side]
            lappend boxes [list $node [$side getName] \
              [expr {$x - $hw}] [expr {$y - $hw}] [expr {$x + $hw}] [expr {$y + $hw}]]
          }
          lappend joins [list $pnode $node]
          set layer [expr {[[$via getBottomLayer] getName] eq [$layer getName]
                           ? [$via getTopLayer] : [$via getBottomLayer]}]
          set prev [list $x $y $node]
          dict set points [$dec getJunctionId] $prev
        }
        8 - 9 - 10 - 11 {
        }
        default {
          return -code error "unknown wire opcode $op"
        }
      }
    }
    return [list $boxes [expr {[info exists joins] ? $joins : {}}]]
  }

  # The number of separate pieces that the net's pins lie on.
  proc pin_pieces {net} {
    variable parent
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      return [llength [$net getITerms]]
    }
    lassign [wire_boxes $wire] boxes joins
    set parent [dict create]
    set nodes 0
    foreach box $boxes {
      dict set parent [lindex $box 0] [lindex $box 0]
      set nodes [expr {max($nodes, [lindex $box 0])}]
    }
    foreach pair $joins {
      unite {*}$pair
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set bb [$iterm getBBox]
      set layers {}
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
          set layer [$geometry getTechLayer]
          if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
            lappend layers [$layer getName]
          }
        }
      }
      set id [incr nodes]
      dict set parent $id $id
      lappend pins $id
      foreach layer [lsort -unique $layers] {
        lappend boxes [list $id $layer [$bb xMin] [$bb yMin] [$bb xMax] [$bb yMax]]
      }
    }
    # Boxes in buckets of 20 um per layer; touching boxes are joined.
    set step 20000
    set buckets [dict create]
    foreach box $boxes {
      lassign $box id layer xlo ylo xhi yhi
      for {set gx [expr {$xlo / $step}]} {$gx <= $xhi / $step} {incr gx} {
        for {set gy [expr {$ylo / $step}]} {$gy <= $yhi / $step} {incr gy} {
          dict lappend buckets "$layer,$gx,$gy" $box
        }
      }
    }
    dict for {key list} $buckets {
      set count [llength $list]
      for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $list $i] a la axlo aylo axhi ayhi
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
          lassign [lindex $list $j] b lb bxlo bylo bxhi byhi
          if {$axlo <= $bxhi && $bxlo <= $axhi && $aylo <= $byhi && $bylo <= $ayhi} {
            unite $a $b
          }
        }
      }
    }
    set roots {}
    foreach id $pins {
      lappend roots [find $id]
    }
    return [llength [lsort -unique $roots]]
  }
}

proc open_nets {nets} {
  set open {}
  foreach net $nets {
    if {[ruled_nets::pin_pieces $net] > 1} {
      lappend open $net
    }
  }
  return $open
}

# Length in um of the net's wire on li1, met1 and met2 (segments between
# the points of a path; vias change the layer).
proc thin_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  set length 0
  set layer ""
  set prev {}
  set dec [odb::dbWireDecoder]
  $dec begin $wire
  while {[set op [$dec next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op <= 3} {
      set layer [[$dec getLayer] getName]
      set prev {}
    } elseif {$op == 4 || $op == 5} {
      lassign [$dec getPoint] x y
      if {[llength $prev] && $layer in {li1 met1 met2}} {
        incr length [expr {abs($x - [lindex $prev 0]) + abs($y - [lindex $prev 1])}]
      }
      set prev [list $x $y]
    } elseif {$op == 6 || $op == 7} {
      set via [expr {$op == 6 ? [$dec getVia] : [$dec getTechVia]}]
      set layer [expr {[[$via getBottomLayer] getName] eq $layer
                       ? [[$via getTopLayer] getName] : [[$via getBottomLayer] getName]}]
    }
  }
  return [expr {$length / double([[$net getBlock] getDbUnitsPerMicron])}]
}

set ::RULED_THIN_GROWTH 100

# The nets that carry a non-default rule.
proc ruled_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

# Thin-layer length of each net, by name, for route_and_check.
proc thin_lengths {nets} {
  set lengths [dict create]
  foreach net $nets {
    dict set lengths [$net getName] [thin_length $net]
  }
  return $lengths
}

proc ruled_defects {nets thin_before} {
  set defects {}
  foreach net [open_nets $nets] {
    dict set defects $net open
  }
  foreach net $nets {
    if {[dict exists $defects $net] || ![dict exists $thin_before [$net getName]]} continue
    set thin [thin_length $net]
    if {$thin > [dict get $thin_before [$net getName]] + $::RULED_THIN_GROWTH} {
      dict set defects $net [format "%.0f um on the thin layers, %.0f um on the stage's input" \
        $thin [dict get $thin_before [$net getName]]]
    }
  }
  return $defects
}
proc route_and_check {route_args nets thin_before} {
  detailed_route {*}$route_args
  set relaid_thin {}
  for {set tries 1} {1} {incr tries} {
    set defects [ruled_defects $nets $thin_before]
    # A net on the thin layers is laid anew once: the re-lays of the
    # replays (run record r25) gave the same thin route again.
    set redo [dict create]
    set open {}
    dict for {net defect} $defects {
      if {$defect eq "open"} {
        dict set redo $net $defect
        lappend open [$net getName]
      } elseif {$net ni $relaid_thin} {
        dict set redo $net $defect
        lappend relaid_thin $net
      } else {
        utl::warn FLW 1074 "[$net getName] is left with $defect after a re-lay."
      }
    }
    if {![dict size $defects]} {
      utl::info FLW 1073 "All [llength $nets] nets with a non-default rule are whole and within $::RULED_THIN_GROWTH um of their thin-layer wire on the stage's input."
      return
    }
    if {![dict size $redo]} {
      return
    }
    if {[llength $open] && $tries > 3} {
      utl::error FLW 1076 "[llength $open] nets with a non-default rule are still open after three re-lays: $open."
    }
    dict for {net defect} $redo {
      utl::warn FLW 1075 "[$net getName] after the detailed route: $defect; its wire is removed for routing anew."
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    detailed_route {*}$route_args
  }
}
