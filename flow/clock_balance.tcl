# CORE CLOCK BALANCE ON THE EXTRACTION
# Sourced by flow/eco_mend.tcl, on the last timing round's routed database
# with its extraction at the three corners loaded; clock_balance returns the
# nets that it changed. The tree stage (flow/post_cts.tcl) balances the core
# clock on placement estimates, and routed the tree drifts from them. On the
# last timing round's extraction of run r23's build, at ss:
#   - the latest sinks were the two u_hist0 side branches (4.11 and 4.07 ns),
#     each behind balancing delay cells that the tree stage put in front of
#     them when they were early on the estimate (0.37 and 0.50 ns);
#   - the correlation tree's level-2 clkinv_16 cells each drove up to 18
#     clkbuf_16 leaves, many with a few flops only, whose input pins were
#     39% of the 0.35 pF on such a net (0.53 ns at ss); the latest leaves
#     ended at 4.10 ns;
#   - the earliest sinks (3.42 ns) hung on one-flop leaves behind level-2
#     cells that drove that leaf alone: two stages of 0.37 ns against 0.94 ns
#     on a full leaf. The tree stage's leaf trim had left them, as they were
#     within 0.25 ns of the latest sink on the estimate.
# The balance changes cell sizes, so that the arrivals it reckons come from
# the same extracted wires; a resized cell moves a few um at most in the
# legalization that follows, and its nets are routed again with the stage's
# other changes. Arrivals are those at ss on the extraction
# (arrival_max_rise, the figure of the project's clock report). Four
# passes:
#   0. Root mux. The core clock's root mux (a mux2_4 in the RTL) drives the
#      root buffer and the three regional gates; on run r24's final
#      database at ss its output came 0.45 ns after its input. It takes the
#      stronger size of its kind that makes the latest sink earliest (on
#      that database a mux2_8 brought every regional gate's output 0.07 to
#      0.08 ns earlier), the change kept only with hold at ff over
#      HOLD_FLOOR. Every core sink moves by about the same time, in both
#      modes, so the skew stays. The mux2_8's falling edge is slower (on
#      that database every sink's falling edge came 0.037 ns later), so the
#      SRAMs' low phase, in which they read, is shorter; sign-off times the
#      reads on it. The RTL keeps its mux2_4.
#   1. Late sinks. Every net of the tree below the trunk whose latest sink
#      is later than HI_GOAL, deepest first: each buffer or inverter that it
#      drives (delay cells aside), fewest sinks first, takes the size of its
#      kind, smaller or larger, that makes the latest sink below the net
#      earliest. A net's new sizes are undone together if they bring the
#      worst hold at ff under HOLD_FLOOR.
#   2. Late delay cells. The reference is the latest sink that no balancing
#      delay cell (clk_delay_*) lies in front of, or HI_GOAL if that is
#      later; the sinks below the top cell with the latest sink are left
#      out, since the mend stage moves that cell toward its late loads
#      afterwards (flow/eco_mend.tcl, step 1d; on run r24's last timing
#      round its branch came 0.22 ns earlier, trial t7). A delay cell in front of a later sink, nearest the root first,
#      takes the faster size that brings its latest sink nearest the
#      reference; one still too slow is taken out when its earliest sink,
#      less its own delay (output less input arrival), stays above the
#      reference less SKEW_GOAL by 0.05 ns. Its loads then go to its input
#      net; the joined net has no extraction, so its sinks are reckoned by
#      that subtraction.
#   3. Early sinks. With M the latest sink that passes 1 and 2 leave, each
#      sink earlier than M less SKEW_GOAL (and LOW_LIMIT) is raised: from
#      the root down, a cell whose sinks all fit under M less 0.05 ns once
#      raised takes the least slow size (a smaller clock buffer or inverter,
#      then the clock delay buffers) that lifts its earliest sink to that
#      floor, or else the one that lifts it most; a change that brings the
#      worst hold at ff under HOLD_FLOOR is undone. A cell whose sinks spread
#      too wide, or whose change fell short, passes the work to the cells it
#      drives.
# Each kept change holds the slew at the changed cell's register and SRAM
# clock pins within SINK_SLEW at tt and at its other loads within
# INNER_SLEW at ss. Cells left alone: the root buffer, the trunk cells and
# hubs (their nets carry the clock routing rule), the side branches' roots
# and the regional gates (sdlclkp_4, the largest of their kind).

set ::CB_HI_GOAL 3.75
set ::CB_SKEW_GOAL 0.48
set ::CB_LOW_LIMIT 3.05
set ::CB_SINK_SLEW 0.13
set ::CB_INNER_SLEW 0.60
set ::CB_HOLD_FLOOR 0.10
set ::CB_BUF_LADDER {clkbuf_16 clkbuf_8 clkbuf_4 clkbuf_2 clkbuf_1 clkdlybuf4s15_2 clkdlybuf4s15_1 clkdlybuf4s18_1 clkdlybuf4s25_1 clkdlybuf4s50_1}
set ::CB_INV_LADDER {clkinv_16 clkinv_8 clkinv_4 clkinv_2 clkinv_1}

proc cb_short {master} {
  return [regsub {^sky130_fd_sc_hd__} $master ""]
}

# The ladder of a cell's kind, fastest first, and its place on it.
proc cb_ladder {inst} {
  set name [cb_short [[$inst getMaster] getName]]
  if {[lsearch -exact $::CB_BUF_LADDER $name] >= 0} {
    return $::CB_BUF_LADDER
  }
  if {[lsearch -exact $::CB_INV_LADDER $name] >= 0} {
    return $::CB_INV_LADDER
  }
  return {}
}

# A register's or SRAM's clock pin (a regional gate's clock pin is none).
proc cb_is_sink_pin {iterm} {
  return [get_property [cb_pin $iterm] is_register_clock]
}

proc cb_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# The tree below the core clock's root net, as parent and children of
# each buffer or inverter, and the cells that the balance may resize: all
# but the root buffer, the trunk cells and hubs, and the side-branch roots.
proc cb_tree {} {
  set ::cb_children [dict create]
  set ::cb_parent [dict create]
  set ::cb_cells {}
  set root [[ord::get_db_block] findNet core_clk_root]
  set queue [list [list $root ""]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net parent
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_diode $inst] || [cb_is_sink_pin $iterm]} continue
      set output [output_net $inst]
      if {$output eq "NULL"} continue
      set name [$inst getName]
      dict lappend ::cb_children $parent $name
      dict set ::cb_parent $name $parent
      if {[is_clock_driver $inst] || [string match *clkdlybuf* [[$inst getMaster] getName]]} {
        if {![regexp {^(clk_core_root|clk_trunk_.*|clk_side_root_.*|clk_side_[a-z_]+)$} $name]} {
          lappend ::cb_cells $name
        }
      }
      lappend queue [list $output $name]
    }
  }
  set ::cb_sinks [dict create]
}

# Sink pins below a cell (cached; resizing keeps the tree).
proc cb_sinks {name} {
  if {[dict exists $::cb_sinks $name]} {
    return [dict get $::cb_sinks $name]
  }
  set inst [$::block findInst $name]
  set pins {}
  foreach iterm [[output_net $inst] getITerms] {
    if {![$iterm isInputSignal] || [is_diode [$iterm getInst]]} continue
    if {[cb_is_sink_pin $iterm]} {
      lappend pins [cb_pin $iterm]
    }
  }
  if {[dict exists $::cb_children $name]} {
    foreach child [dict get $::cb_children $name] {
      lappend pins {*}[cb_sinks $child]
    }
  }
  dict set ::cb_sinks $name $pins
  return $pins
}

# Reckoned arrival of a sink: the extraction's, less the delay of any
# delay cell taken out in front of it (pass 2).
proc cb_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  set name [get_full_name $pin]
  if {[dict exists $::cb_offset $name]} {
    set arrival [expr {$arrival - [dict get $::cb_offset $name]}]
  }
  return $arrival
}

proc cb_range {pins} {
  set early 1e9
  set late -1e9
  foreach pin $pins {
    set arrival [cb_arrival $pin]
    set early [expr {min($early, $arrival)}]
    set late [expr {max($late, $arrival)}]
  }
  return [list $early $late]
}

# Slews after a change: the cell's register and SRAM clock pins at tt,
# its other loads at ss, and the inputs of the cells it drives.
proc cb_slew_ok {name} {
  set inst [$::block findInst $name]
  foreach iterm [[output_net $inst] getITerms] {
    if {![$iterm isInputSignal] || [is_diode [$iterm getInst]]} continue
    set pin [pin_name $iterm]
    if {[cb_is_sink_pin $iterm]} {
      if {[pin_slew $pin typ] > $::CB_SINK_SLEW} {
        return 0
      }
    } elseif {[pin_slew $pin slow] > $::CB_INNER_SLEW} {
      return 0
    }
  }
  return 1
}

set ::cb_changes {}
proc cb_resize {name master} {
  set inst [$::block findInst $name]
  set old [[$inst getMaster] getName]
  replace_cell $name sky130_fd_sc_hd__$master
  return $old
}

# PASS 0
proc cb_pass_root {} {
  set net [$::block findNet core_clk_root]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    utl::error FLW 1077 "core_clk_root has no driver."
  }
  set inst [$driver getInst]
  set name [$inst getName]
  set original [cb_short [[$inst getMaster] getName]]
  set ladder {mux2_8 mux2_4 mux2_2 mux2_1}
  set here [lsearch -exact $ladder $original]
  if {$here < 0} {
    utl::error FLW 1078 "The core clock's root $name is a $original, not a mux2."
  }
  set all [cb_all_sinks]
  set late [lindex [cb_range $all] 1]
  set best $original
  set best_late $late
  foreach master [lreverse [lrange $ladder 0 [expr {$here - 1}]]] {
    cb_resize $name $master
    set new_late [lindex [cb_range $all] 1]
    if {$new_late < $best_late - 0.002 && [cb_slew_ok $name]} {
      set best $master
      set best_late $new_late
    }
  }
  cb_resize $name $best
  if {$best eq $original} {
    utl::info FLW 1079 [format "Pass 0: the root mux %s stays a %s; latest sink %.3f ns at ss." $name $original $late]
    return 0
  }
  set hold [worst_slack fast min]
  if {$hold < $::CB_HOLD_FLOOR} {
    cb_resize $name $original
    utl::info FLW 1071 [format "%s: %s to %s undone, hold at ff %.3f ns with it." $name $original $best $hold]
    return 0
  }
  lappend ::cb_changes [list 0 $name $original $best]
  utl::info FLW 1079 [format "Pass 0: the root mux %s from %s to %s; latest sink %.3f to %.3f ns at ss." \
    $name $original $best $late $best_late]
  return 1
}

proc cb_all_sinks {} {
  set all {}
  foreach name [dict get $::cb_children ""] {
    lappend all {*}[cb_sinks $name]
  }
  return [lsort -unique $all]
}

# PASS 1
# Nets deepest first, so that a level is sized after the levels below it.
proc cb_depth {name} {
  set depth 0
  while {[dict exists $::cb_parent $name] && [dict get $::cb_parent $name] ne ""} {
    set name [dict get $::cb_parent $name]
    incr depth
  }
  return $depth
}

proc cb_pass_late {} {
  set changed 0
  set order {}
  dict for {parent children} $::cb_children {
    if {$parent eq ""} continue
    lappend order [list $parent [cb_depth $parent]]
  }
  foreach entry [lsort -integer -decreasing -index 1 $order] {
    set parent [lindex $entry 0]
    set cells {}
    foreach child [dict get $::cb_children $parent] {
      if {$child in $::cb_cells && ![string match clk_delay_* $child]
          && [llength [cb_ladder [$::block findInst $child]]]} {
        lappend cells [list $child [llength [cb_sinks $child]]]
      }
    }
    if {[llength $cells] < 2} continue
    set pins [cb_sinks $parent]
    set late [lindex [cb_range $pins] 1]
    if {$late <= $::CB_HI_GOAL} continue
    set before $late
    set group {}
    # Fewest sinks first: their cells can most often be smaller.
    foreach entry [lsort -integer -index 1 $cells] {
      set cell [lindex $entry 0]
      set inst [$::block findInst $cell]
      set ladder [cb_ladder $inst]
      set original [cb_short [[$inst getMaster] getName]]
      set here [lsearch -exact $ladder $original]
      set best $original
      set best_late $late
      # Smaller first (lighter input), then larger (stronger drive); no
      # delay buffer.
      set tries [concat [lrange $ladder [expr {$here + 1}] end] [lreverse [lrange $ladder 0 [expr {$here - 1}]]]]
      foreach master $tries {
        if {[string match clkdly* $master]} continue
        cb_resize $cell $master
        set new_late [lindex [cb_range $pins] 1]
        if {$new_late < $best_late - 0.002 && [cb_slew_ok $cell]} {
          set best $master
          set best_late $new_late
        }
      }
      cb_resize $cell $best
      if {$best ne $original} {
        lappend group [list 1 $cell $original $best]
      }
      set late $best_late
    }
    if {![llength $group]} continue
    set hold [worst_slack fast min]
    if {$hold < $::CB_HOLD_FLOOR} {
      foreach change $group {
        cb_resize [lindex $change 1] [lindex $change 2]
      }
      utl::info FLW 1071 [format "%s: %d cell sizes undone, hold at ff %.3f ns with them." $parent [llength $group] $hold]
      continue
    }
    lappend ::cb_changes {*}$group
    incr changed [llength $group]
    utl::info FLW 1062 [format "%s: latest sink below it %.3f to %.3f ns at ss by %d cell sizes." $parent $before $late [llength $group]]
  }
  return $changed
}

# The top cell (clk_top_*) with the latest sink below it.
proc cb_latest_top {} {
  set latest -1e9
  set top ""
  foreach name [dict keys $::cb_parent] {
    if {![string match clk_top_* $name]} continue
    set late [lindex [cb_range [cb_sinks $name]] 1]
    if {$late > $latest} {
      set latest $late
      set top $name
    }
  }
  return $top
}

# PASS 2
proc cb_delay_cells {} {
  set cells {}
  foreach name $::cb_cells {
    if {[string match clk_delay_* $name]} {
      lappend cells $name
    }
  }
  return $cells
}

proc cb_own_delay {name} {
  return [expr {[get_property [get_pins $name/X] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
}

proc cb_pass_late_delays {} {
  # Sinks without a delay cell in front: the reference.
  set behind [dict create]
  foreach cell [cb_delay_cells] {
    foreach pin [cb_sinks $cell] {
      dict set behind [get_full_name $pin] 1
    }
  }
  # The top cell above the latest sink moves toward its late loads after
  # the balance (flow/eco_mend.tcl, step 1d); its sinks are left out of
  # the reference.
  set moving [dict create]
  set top [cb_latest_top]
  if {$top ne ""} {
    foreach pin [cb_sinks $top] {
      dict set moving [get_full_name $pin] 1
    }
  }
  set reference $::CB_HI_GOAL
  foreach name [dict get $::cb_children ""] {
    foreach pin [cb_sinks $name] {
      set full [get_full_name $pin]
      if {![dict exists $behind $full] && ![dict exists $moving $full]} {
        set reference [expr {max($reference, [cb_arrival $pin])}]
      }
    }
  }
  utl::info FLW 1063 [format "Latest sink without a delay cell in front and not below %s: reference %.3f ns at ss." $top $reference]
  set ::cb_reference $reference
  set changed 0
  # Nearest the root first: a delay cell moves every sink below it.
  set order {}
  foreach cell [cb_delay_cells] {
    set depth 0
    set up $cell
    while {[dict exists $::cb_parent $up] && [dict get $::cb_parent $up] ne ""} {
      set up [dict get $::cb_parent $up]
      incr depth
    }
    lappend order [list $cell $depth]
  }
  set removals {}
  foreach entry [lsort -integer -index 1 $order] {
    set cell [lindex $entry 0]
    set pins [cb_sinks $cell]
    lassign [cb_range $pins] early late
    if {$late <= $reference + 0.01} continue
    set inst [$::block findInst $cell]
    set ladder [cb_ladder $inst]
    set original [cb_short [[$inst getMaster] getName]]
    set here [lsearch -exact $ladder $original]
    set best $original
    set best_late $late
    foreach master [lreverse [lrange $ladder 0 [expr {$here - 1}]]] {
      cb_resize $cell $master
      set new_late [lindex [cb_range $pins] 1]
      if {$new_late < $best_late - 0.002 && [cb_slew_ok $cell]} {
        set best $master
        set best_late $new_late
        if {$new_late <= $reference} break
      }
    }
    cb_resize $cell $best
    if {$best ne $original} {
      lappend ::cb_changes [list 2 $cell $original $best]
      incr changed
      utl::info FLW 1064 [format "%s: %s to %s, latest sink below it %.3f to %.3f ns at ss." $cell $original $best $late $best_late]
    }
    if {$best_late > $reference + 0.01} {
      set own [cb_own_delay $cell]
      if {$early - $own >= $reference - $::CB_SKEW_GOAL + 0.05} {
        foreach pin $pins {
          dict incr ::cb_offset [get_full_name $pin] 0
          dict set ::cb_offset [get_full_name $pin] [expr {[dict get $::cb_offset [get_full_name $pin]] + $own}]
        }
        lappend removals $cell
        utl::info FLW 1065 [format "%s: taken out (%.3f ns of its own), latest sink below it reckoned %.3f ns." $cell $own [expr {$best_late - $own}]]
      }
    }
  }
  return $removals
}

# PASS 3
proc cb_raise {name floor ceiling} {
  set pins [cb_sinks $name]
  lassign [cb_range $pins] early late
  if {$early >= $floor} {
    return
  }
  set inst [$::block findInst $name]
  set ladder [expr {$name in $::cb_cells ? [cb_ladder $inst] : {}}]
  if {[llength $ladder] && $late + ($floor - $early) <= $ceiling} {
    set original [cb_short [[$inst getMaster] getName]]
    set here [lsearch -exact $ladder $original]
    set best $original
    set best_early $early
    foreach master [lrange $ladder [expr {$here + 1}] end] {
      cb_resize $name $master
      lassign [cb_range $pins] new_early new_late
      if {$new_late > $ceiling || ![cb_slew_ok $name]} continue
      if {$new_early > $best_early + 0.002} {
        set best $master
        set best_early $new_early
      }
      if {$new_early >= $floor} break
    }
    cb_resize $name $best
    if {$best ne $original} {
      set hold [worst_slack fast min]
      if {$hold < $::CB_HOLD_FLOOR} {
        cb_resize $name $original
        utl::info FLW 1071 [format "%s: %s to %s undone, hold at ff %.3f ns with it." $name $original $best $hold]
        set best_early -1e9
      } else {
        lappend ::cb_changes [list 3 $name $original $best]
        utl::info FLW 1066 [format "%s: %s to %s, %d sinks from %.3f to %.3f ns at ss." $name $original $best \
          [llength $pins] $early $best_early]
      }
    }
    if {$best_early >= $floor} {
      return
    }
  }
  if {[dict exists $::cb_children $name]} {
    foreach child [dict get $::cb_children $name] {
      cb_raise $child $floor $ceiling
    }
  }
}

proc clock_balance {} {
  set ::cb_offset [dict create]
  cb_tree
  set all [cb_all_sinks]
  lassign [cb_range $all] early late
  utl::info FLW 1067 [format "Core clock on the extraction before the balance: %d sinks, %.3f to %.3f ns at ss; %d cells may be resized." \
    [llength $all] $early $late [llength $::cb_cells]]

  cb_pass_root
  set sized [cb_pass_late]
  lassign [cb_range $all] early late
  utl::info FLW 1068 [format "Pass 1: %d cells resized; sinks %.3f to %.3f ns at ss." $sized $early $late]

  set removals [cb_pass_late_delays]
  lassign [cb_range $all] early late
  utl::info FLW 1069 [format "Pass 2: %d delay cells resized, %d to be taken out; sinks %.3f to %.3f ns at ss (reckoned)." \
    [llength [lsearch -all -index 0 $::cb_changes 2]] [llength $removals] $early $late]

  set floor [expr {max($::CB_LOW_LIMIT, $late - $::CB_SKEW_GOAL)}]
  set ceiling [expr {$late - 0.05}]
  foreach name [dict get $::cb_children ""] {
    cb_raise $name $floor $ceiling
  }
  lassign [cb_range $all] early late
  utl::info FLW 1070 [format "Pass 3: floor %.3f ns, %d cells resized; sinks %.3f to %.3f ns at ss (reckoned), skew %.3f ns." \
    $floor [llength [lsearch -all -index 0 $::cb_changes 3]] $early $late [expr {$late - $early}]]

  lassign [cb_range $all] early late
  set counts {}
  foreach pass {0 1 2 3} {
    lappend counts [llength [lsearch -all -index 0 $::cb_changes $pass]]
  }
  utl::info FLW 1072 [format "Clock balance: %s cells resized in passes 0, 1, 2 and 3, %d delay cells taken out; sinks reckoned %.3f to %.3f ns at ss, skew %.3f ns; setup at ss %s ns, hold at ff %s ns on the extraction." \
    [join $counts /] [llength $removals] $early $late [expr {$late - $early}] [worst_slack slow max] [worst_slack fast min]]
  # The nets that the balance changed: both nets of each resized cell and
  # of each delay cell taken out (its output net goes).
  set nets {}
  foreach name [concat [lmap change $::cb_changes {lindex $change 1}] $removals] {
    set inst [$::block findInst $name]
    lappend nets [[input_net $inst] getName] [[output_net $inst] getName]
  }
  foreach cell $removals {
    remove_delay_cell $cell
  }
  return [lsort -unique $nets]
}
