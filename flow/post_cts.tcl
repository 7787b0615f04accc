set block [ord::get_db_block]

source $::env(ONYX_FLOW)/clock_branches.tcl

# Each unit is a list of the pins to pad in front of, the sinks to bring
# within 0.15 ns of the goal, the limit for them, and other sinks below the
# same pins that the limit holds too. Arrivals taken between parasitic
# estimates leave out the wires of the nets that a new cell changed, and
# came out up to 0.2 ns early, and the new cells stand on top of each other
# until they are legalized (run r08 trial: up to 0.18 ns later once
# legalized). So each round takes one cell per unit and ends with a
# legalization and an estimate.
proc balance {units} {
  foreach round {1 2 3 4} {
    set added 0
    dict for {key unit} $units {
      lassign $unit pins sinks goal limit below
      set late [lindex [arrival_range $sinks] 1]
      if {$goal - $late <= 0.15} continue
      set worst [lindex [arrival_range [concat $sinks $below]] 1]
      set cell [delay_cell [expr {min($goal + 0.1 - $late, $limit - $worst)}]]
      if {$cell ne ""} {
        insert_delay $cell $pins
        incr added
      }
    }
    if {$added} {
      detailed_placement
    }
    estimate_parasitics -placement
    if {!$added} break
  }
}

# RELEASE TRUNK CELLS
# cts.tcl held its trees dont_touch through the flow's inverter repair.
unset_dont_touch [get_cells {clk_core_root clk_trunk_* clk_top_* clk_leaf_* clk_side_* clk_end_*}]
foreach inst [$block getInsts] {
  if {[string match clk_* [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}

# CLOCK FANOUT
# The tree builder leaves some leaf buffers with more loads than the SDC's
# fanout limit of 20 (24 in run r04). Such a buffer gets a twin of the same
# cell on the same input, which takes the loads east of the median, so that
# no level is added.
proc split_clock_fanout {limit} {
  set block [ord::get_db_block]
  set split 0
  foreach inst [$block getInsts] {
    if {![string match *clkbuf* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL"} continue
    set loads {}
    foreach pin [$output getITerms] {
      if {[$pin isInputSignal]} {
        lassign [[$pin getInst] getLocation] x y
        lappend loads [list $pin $x]
      }
    }
    if {[llength $loads] <= $limit} continue
    set loads [lsort -real -index 1 $loads]
    set parts [expr {([llength $loads] + $limit - 1) / $limit}]
    set size [expr {([llength $loads] + $parts - 1) / $parts}]
    set input [[$inst findITerm A] getNet]
    lassign [$inst getLocation] x y
    for {set part 1} {$part < $parts} {incr part} {
      set name [$inst getName]_split$part
      set twin [odb::dbInst_create $block [$inst getMaster] $name]
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      [$twin findITerm A] connect $input
      [$twin findITerm X] connect $net
      $twin setLocation $x $y
      $twin setPlacementStatus PLACED
      foreach load [lrange $loads [expr {$part * $size}] [expr {($part + 1) * $size - 1}]] {
        set pin [lindex $load 0]
        $pin disconnect
        $pin connect $net
      }
      incr split
    }
  }
  utl::info FLW 943 "$split clock buffer twins keep every clock net within fanout $limit."
}
split_clock_fanout 20

# REGISTERS ON INNER TREE NETS
# The tree builder can hang a register on a net that also drives buffers of
# its tree (run r08: u_readout/done_pointer[3] on an upper net of the ro
# tree, 295 ps clock-pin slew at tt against 150). Each such register of the
# rx and ro trees moves to the nearest leaf net of its tree that stays
# within the fanout limit.
proc move_inner_registers {root limit} {
  set block [ord::get_db_block]
  set inner {}
  set leaves {}
  set todo [list [$block findNet $root]]
  while {[llength $todo]} {
    set todo [lassign $todo net]
    set drives 0
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      set inst [$pin getInst]
      if {[regexp {__(clkbuf|buf_)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend todo $output
          set drives 1
        }
      }
    }
    if {$drives} {
      lappend inner $net
    } else {
      lappend leaves $net
    }
  }
  set moved 0
  foreach net $inner {
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal] || [[$pin getMTerm] getName] ne "CLK"} continue
      set inst [$pin getInst]
      if {![string match *df* [[$inst getMaster] getName]]} continue
      lassign [$inst getLocation] x y
      set best ""
      set best_distance 1e12
      foreach leaf $leaves {
        if {[llength [$leaf getITerms]] > $limit} continue
        lassign [[[$leaf getFirstOutput] getInst] getLocation] lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
      if {$best eq ""} {
        utl::error FLW 1013 "No leaf net of $root with room for [$inst getName]."
      }
      $pin disconnect
      $pin connect $best
      utl::info FLW 1014 [format "%s moved from %s to leaf net %s, %.0f um away." [$inst getName] \
        [$net getName] [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
      incr moved
    }
  }
  return $moved
}
foreach root {clk_root_rx_net clk_root_ro_net} {
  move_inner_registers $root 20
}

# PROPAGATED CLOCKS
set ::clock_tree_built 1
read_sdc $::env(ONYX_SDC_FILE)
estimate_parasitics -placement

# LONG CLOCK WIRES
# cts.tcl repeats every trunk wire at 1,000 um at most, so this finds the
# few other clock wires over 2,500 um. A repeater costs a stage.
repair_clock_nets -max_wire_length 2500
estimate_parasitics -placement

# BRANCHES
# A trunk branch is the tree below a trunk inverter, without its side
# branches, and is padded in front of that inverter. A side branch is padded
# in front of its long-wire buffer, after the trunks.
set ::clock_delay_cells 0
lassign [clock_branches] trunks sides
set branches [dict merge $trunks $sides]

proc latest_sink {branches} {
  set late -1e9
  dict for {name sinks} $branches {
    set late [expr {max($late, [lindex [arrival_range $sinks] 1])}]
  }
  return $late
}

# Each branch's arrivals at its first cell and at its sinks, before padding
# (FLW-0944) and after (FLW-0947), for the run record.
proc report_branches {branches id} {
  dict for {name sinks} $branches {
    lassign [arrival_range $sinks] early late
    set input [get_property [get_pins $name/A] arrival_max_rise]
    utl::info FLW $id [format "branch %s: %d sinks, input %.3f ns, sinks %.3f to %.3f ns" \
      $name [llength $sinks] $input $early $late]
  }
}
report_branches $branches 944

# The clock path of each trunk branch's latest sink before padding, stage
# by stage, for the stage budget (doc/plan.rst).
dict for {name sinks} $trunks {
  set latest ""
  set late -1e9
  foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival > $late} {
      set late $arrival
      set latest $pin
    }
  }
  utl::info FLW 1034 [format "branch %s: latest sink %s at %.3f ns before padding" $name [get_full_name $latest] $late]
  report_checks -path_delay max -from $latest -format full_clock_expanded -fields {cap slew fanout} -digits 3
}

# ROOT DELAY
# The latest branch takes no padding. Delay cells in front of the gates and
# the root buffer move every sink together until the latest one reaches the
# target.
set target 3.5
set root_pins [get_pins clk_core_root/A]
foreach inst [$block getInsts] {
  if {[string match *dlclkp* [[$inst getMaster] getName]]} {
    lappend root_pins [get_pins [$inst getName]/CLK]
  }
}
balance [dict create root [list $root_pins [concat {*}[dict values $branches]] $target \
  [expr {$target + 0.05}] {}]]
set reference [latest_sink $branches]
utl::info FLW 946 [format "latest core sink at %.3f ns at ss after the root delay (target %.1f ns)" \
  $reference $target]

# BRANCH BALANCE
# Each other branch is padded until its latest sink is within 0.15 ns of
# the latest branch's, and no later than 0.05 ns before it, which leaves
# room for the repair and legalization that follow. Trunks go first, since their side
# branches hang below them.
set units [dict create]
dict for {name sinks} $trunks {
  regexp {^clk_trunk_(\w+)$} $name -> branch
  set below {}
  dict for {side side_sinks} $sides {
    if {[string match clk_side_${branch}_* $side]} {
      lappend below {*}$side_sinks
    }
  }
  dict set units $name [list [get_pins $name/A] $sinks $reference [expr {$reference - 0.05}] $below]
}
balance $units

set units [dict create]
dict for {name sinks} $sides {
  dict set units $name [list [get_pins $name/A] $sinks $reference [expr {$reference - 0.05}] {}]
}
balance $units

# LEAF TRIM
# Within one tree the leaves still spread. A leaf net that ends more than
# 0.25 ns before the latest sink takes delay cells in front of its driver,
# which move the whole leaf, to 0.05 to 0.3 ns before the latest sink.
# Registers that hang on an inner net of the tree take them in front of
# themselves. A delay cell in front of a clkinv_8 leaf takes a tenth of its
# input load off the level above, which then drives the other leaves
# earlier, so the leaves are taken again after the first pass.
foreach pass {1 2} {
  set leaves [dict create]
  dict for {name sinks} $branches {
    foreach pin $sinks {
      dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  set units [dict create]
  dict for {net pins} $leaves {
    set inner 0
    foreach load [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
      if {[repeater_output $load] ne ""} {
        set inner 1
      }
    }
    if {$inner} {
      set early_pins {}
      foreach pin $pins {
        if {[get_property $pin arrival_max_rise] < $reference - 0.25} {
          lappend early_pins $pin
        }
      }
      set pins $early_pins
    }
    if {![llength $pins] || [lindex [arrival_range $pins] 1] > $reference - 0.25} continue
    if {$inner} {
      dict set units $net [list $pins $pins [expr {$reference - 0.15}] [expr {$reference - 0.05}] {}]
    } else {
      set driver [get_cells -of_objects [get_pins -of_objects [get_nets $net] -filter "direction == output"]]
      dict set units $net [list [get_pins -of_objects $driver -filter "direction == input"] $pins \
        [expr {$reference - 0.15}] [expr {$reference - 0.05}] {}]
    }
  }
  balance $units
}
set kept 0
foreach inst [$block getInsts] {
  if {[string match clk_delay_* [$inst getName]]} {
    incr kept
  }
}
utl::info FLW 941 "$kept delay cells balance [dict size $branches] clock branches."
report_branches $branches 947
lassign [arrival_range [concat {*}[dict values $branches]]] early late
utl::info FLW 945 [format "core sinks after balancing: %.3f to %.3f ns at ss (placement estimate)" $early $late]

# A trial of the tree alone (ONYX_CTS_TRIAL set) stops here, before repair.
if {[info exists ::env(ONYX_CTS_TRIAL)]} {
  return
}

detailed_placement
estimate_parasitics -placement

# TIMING REPAIR
# The enable registers moved to the hubs, and their decode logic now drives
# long wires.
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORT
foreach scene {slow fast} {
  foreach check {max min} {
    set worst($check) 1e9
    foreach path [find_timing_paths -path_delay $check -scenes $scene -group_path_count 1] {
      set worst($check) [expr {min($worst($check), [get_property $path slack])}]
    }
  }
  utl::info FLW 942 [format "%s corner: worst setup %.3f ns, worst hold %.3f ns" $scene $worst(max) $worst(min)]
}

# The enables launch at leaf latency and are captured at the gates' clock
# pins, with no exception.
foreach inst [$block getInsts] {
  if {![string match *dlclkp* [[$inst getMaster] getName]]} continue
  set pin [get_pins [$inst getName]/GATE]
  set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max -scenes slow] 0] slack]
  set hold [get_property [lindex [find_timing_paths -to $pin -path_delay min -scenes fast] 0] slack]
  utl::info FLW 948 [format "%s enable: setup %.3f ns at ss, hold %.3f ns at ff, clock pin at %.3f ns" \
    [$inst getName] $setup $hold [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]]
}
