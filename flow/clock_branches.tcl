# CLOCK BRANCHES
# Procedures shared by the tree stage (post_cts.tcl), which balances the
# core clock's branches on placement estimates, and the ECO's first timing
# round (eco_timing.tcl), which balances them again on the extraction of
# the routed database.

proc clock_sinks {net} {
  set sinks {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    if {[get_property $pin is_register_clock]} {
      lappend sinks $pin
    } elseif {[set output [repeater_output $pin]] ne ""} {
      lappend sinks {*}[clock_sinks $output]
    }
  }
  return $sinks
}

# The output net of a buffer or inverter, empty for the tree builder's dummy
# loads and for other cells.
proc repeater_output {pin} {
  set cell [get_cells -of_objects $pin]
  set lib [get_lib_cells -of_objects $cell]
  if {[get_property $lib is_buffer] || [get_property $lib is_inverter]} {
    set output [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    if {$output ne "NULL"} {
      return $output
    }
  }
  return ""
}

proc arrival_range {pins} {
  set early 1e9
  set late -1e9
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    set early [expr {min($early, $arrival)}]
    set late [expr {max($late, $arrival)}]
  }
  return [list $early $late]
}

proc insert_delay {cell pins} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set name clk_delay_[incr ::clock_delay_cells]
  lassign [[sta::sta_to_db_inst [get_cells -of_objects [lindex $pins 0]]] getLocation] x y
  set options [list -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]
  if {[llength $pins] > 1} {
    lappend options -net [get_full_name [get_nets -of_objects [lindex $pins 0]]]
  }
  insert_buffer -buffer_cell $cell -load_pins $pins -buffer_name $name -net_name ${name}_net {*}$options
  set driver [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction == output"]
  return [sta::sta_to_db_inst [get_cells -of_objects $driver]]
}

# Delay each cell adds at ss in front of a clkinv_16, with its input edge
# from a delay cell. A lighter load makes it less. A clkbuf_1 would drive a
# clkinv_16 with a 0.79 ns edge (run r08 trial), past the 0.75 ns limit.
set ::delay_steps {clkdlybuf4s50_2 1.20 clkdlybuf4s25_2 0.80 clkbuf_2 0.42 clkbuf_4 0.34 clkbuf_16 0.25}

proc delay_cell {room} {
  foreach {cell step} $::delay_steps {
    if {$step <= $room} {
      return sky130_fd_sc_hd__$cell
    }
  }
  return ""
}

# The branches of the core tree: a trunk branch is the tree below a trunk
# inverter (clk_trunk_NAME, its repeaters and hub aside), without its side
# branches; a side branch is the tree below a long-wire buffer
# (clk_side_NAME_N). Returns the two as dicts of first cell name to sinks.
proc clock_branches {} {
  set trunks [dict create]
  set sides [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[regexp {^clk_trunk_(\w+)$} $name -> branch] && ![string match *_repeater $name]} {
      set sinks {}
      foreach top [get_cells clk_top_${branch}_*] {
        set output [get_pins -of_objects $top -filter "direction == output"]
        lappend sinks {*}[clock_sinks [get_nets -of_objects $output]]
      }
      dict set trunks $name $sinks
    } elseif {[regexp {^clk_side_\w+_\d+$} $name]} {
      dict set sides $name [clock_sinks [get_nets -of_objects [get_pins -of_objects [get_cells $name] -filter "direction == output"]]]
    }
  }
  return [list $trunks $sides]
}

# ROUTED BALANCE
# Used by the ECO's first timing round, on the extraction of the routed
# database: arrivals at ss come from the routed wires, and the few short
# nets that an edit makes have no extraction, which this stage accepts
# (they lie between the root mux and the branches' first cells).

# The balancing delay cells in front of a branch's first cell, nearest
# first, each with its own delay (output arrival less input arrival).
proc delays_in_front {name} {
  set block [ord::get_db_block]
  set cells {}
  set inst [$block findInst $name]
  while 1 {
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL"} break
    set loads 0
    foreach pin [$input getITerms] {
      if {[$pin isInputSignal] && ![string match *__diode_* [[[$pin getInst] getMaster] getName]]} {
        incr loads
      }
    }
    set driver [$input getFirstOutput]
    if {$loads != 1 || $driver eq "NULL" || ![string match clk_delay_* [[$driver getInst] getName]]} break
    set inst [$driver getInst]
    set own [expr {[get_property [get_pins [$inst getName]/X] arrival_max_rise]
                   - [get_property [get_pins [$inst getName]/A] arrival_max_rise]}]
    lappend cells [list [$inst getName] $own]
  }
  return $cells
}

# A delay cell taken out: its loads go to its input net.
proc remove_delay_cell {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach pin [$output getITerms] {
    if {[$pin getInst] ne $inst} {
      $pin disconnect
      $pin connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

proc balance_routed_branches {} {
  set block [ord::get_db_block]
  set ::clock_delay_cells 0
  foreach inst [$block getInsts] {
    if {[regexp {^clk_delay_(\d+)$} [$inst getName] -> index]} {
      set ::clock_delay_cells [expr {max($::clock_delay_cells, $index)}]
    }
  }
  lassign [clock_branches] trunks sides
  set branches [dict merge $trunks $sides]
  lassign [arrival_range [concat {*}[dict values $branches]]] early late
  utl::info FLW 1017 [format "core sinks on the extraction before the routed balance: %.3f to %.3f ns at ss" $early $late]

  # Each trunk's sinks with its side branches, for the reach of its delay
  # cells, which move them all.
  set units [dict create]
  dict for {name sinks} $trunks {
    regexp {^clk_trunk_(\w+)$} $name -> branch
    set all $sinks
    dict for {side side_sinks} $sides {
      if {[string match clk_side_${branch}_* $side]} {
        lappend all {*}$side_sinks
      }
    }
    dict set units $name $all
  }
  dict for {name sinks} $sides {
    dict set units $name $sinks
  }

  # TAKE OUT: the lowest latest sink that the branches can reach, each with
  # all of its delay cells gone; a branch later than that by over 0.05 ns
  # loses delay cells, nearest first, while it stays above it less 0.05 ns.
  set floor -1e9
  set reach [dict create]
  dict for {name sinks} $units {
    set cells [delays_in_front $name]
    set removable 0.0
    foreach cell $cells {
      set removable [expr {$removable + [lindex $cell 1]}]
    }
    set branch_late [lindex [arrival_range $sinks] 1]
    dict set reach $name [list $branch_late $cells]
    set floor [expr {max($floor, $branch_late - $removable)}]
  }
  set removed 0
  dict for {name entry} $reach {
    lassign $entry branch_late cells
    foreach cell $cells {
      lassign $cell cell_name own
      if {$branch_late - $floor <= 0.05 || $branch_late - $own < $floor - 0.05} break
      remove_delay_cell $cell_name
      set branch_late [expr {$branch_late - $own}]
      incr removed
      utl::info FLW 1018 [format "%s: delay cell %s taken out (%.3f ns)" $name $cell_name $own]
    }
  }

  # PAD: every other branch to within 0.15 ns of the latest sink, and no
  # later than 0.05 ns before it; trunks first, since their side branches
  # hang below them.
  set reference [lindex [arrival_range [concat {*}[dict values $branches]]] 1]
  set added 0
  foreach group [list $trunks $sides] {
    foreach round {1 2 3 4} {
      set round_added 0
      dict for {name sinks} $group {
        set branch_late [lindex [arrival_range $sinks] 1]
        if {$reference - $branch_late <= 0.15} continue
        set worst [lindex [arrival_range [dict get $units $name]] 1]
        set cell [delay_cell [expr {min($reference + 0.1 - $branch_late, $reference - 0.05 - $worst)}]]
        if {$cell ne ""} {
          insert_delay $cell [get_pins $name/A]
          incr round_added
        }
      }
      incr added $round_added
      if {!$round_added} break
    }
  }
  lassign [arrival_range [concat {*}[dict values $branches]]] early late
  utl::info FLW 1019 [format "routed balance: %d delay cells taken out, %d added; core sinks %.3f to %.3f ns at ss (new nets without extraction)" \
    $removed $added $early $late]
  dict for {name sinks} $branches {
    lassign [arrival_range $sinks] branch_early branch_late
    utl::info FLW 1020 [format "branch %s: %d sinks, %.3f to %.3f ns" $name [llength $sinks] $branch_early $branch_late]
  }
}
