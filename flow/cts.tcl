source $::env(ONYX_FLOW)/padding.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc clock_mux_output {port} {
  set block [ord::get_db_block]
  foreach load [[[$block findBTerm $port] getNet] getITerms] {
    foreach pin [[$load getInst] getITerms] {
      if {[$pin isOutputSignal]} {
        return [$pin getNet]
      }
    }
  }
  utl::error FLW 931 "No clock mux behind port $port."
}

proc move_to {inst x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

proc add_clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  move_to $inst $x $y
  return $output
}

# A clkbuf_16 beside the driver of a net takes over all of its loads.
proc buffer_loads {net name} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
  lassign [[[$net getFirstOutput] getInst] getLocation] x y
  set loads [$net getITerms]
  set buffered [add_clock_buffer $name $master [expr {$x / double($dbu) + 10}] [expr {$y / double($dbu)}] $net]
  foreach load $loads {
    if {[$load isInputSignal]} {
      $load disconnect
      $load connect $buffered
    }
  }
  return $buffered
}

# CLOCK ROOTS
set core_root [clock_mux_output core_clk]
set rx_root [clock_mux_output rx_clk]
set ro_root [clock_mux_output ro_clk]

set pin_box [[$block findBTerm core_clk] getBBox]
set pin_x [expr {[$pin_box xCenter] / double($dbu)}]
set trunk_y [expr {[$pin_box yCenter] / double($dbu)}]
set bus_x [expr {[[$block getCoreArea] xMax] / double($dbu) - 125.0}]

# TRUNK
# One clkbuf_16 stands at each hub, given as distance west of the core_clk
# pin. At ss such a buffer costs about 0.35 ns and 100 um of met3 about
# 25 ps, so repeaters between the hubs would only add delay.
set hubs {east 400 middle 1300 west 2300}
set trunk_cell [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set driver $core_root
foreach {hub distance} $hubs {
  set driver [add_clock_buffer clk_trunk_$hub $trunk_cell [expr {$pin_x - $distance}] $trunk_y $driver]
  set station($hub) $driver
}
set trunk_nets [array get station]

# BUS BRANCH
set bus_north [add_clock_buffer clk_bus_north $trunk_cell $bus_x [expr {$trunk_y + 20}] $core_root]
set bus_south [add_clock_buffer clk_bus_south $trunk_cell $bus_x [expr {$trunk_y - 20}] $core_root]
lappend trunk_nets bus_north $bus_north bus_south $bus_south

# REGIONAL GATES
# The gates are the kit's latch clock gates on the core root. Each moves to
# its hub with the register that drives its enable. A clkbuf_16 follows each
# gate, because an sdlclkp_4 takes over 1 ns at ss to drive the wire to its
# leaf tree.
set gate_hubs {*corr_gate* middle *fit_gate* east *cluster_gate* east}
set row [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set gated_nets {}
set offset 2
foreach load [$core_root getITerms] {
  set gate [$load getInst]
  if {![string match *dlclkp* [[$gate getMaster] getName]]} continue
  set hub ""
  foreach {pattern name} $gate_hubs {
    if {[string match $pattern [$gate getName]]} {
      set hub $name
    }
  }
  if {$hub eq "" || ![regexp {u_(\w+)_gate} [$gate getName] -> region]} {
    utl::error FLW 932 "Clock gate [$gate getName] has no hub."
  }
  set x [expr {$pin_x - [dict get $hubs $hub]}]
  set y [expr {$trunk_y + $offset * $row}]
  incr offset 2

  $load disconnect
  $load connect $station($hub)
  move_to $gate $x $y

  set enable [[$gate findITerm GATE] getNet]
  foreach pin [$enable getITerms] {
    if {[$pin isOutputSignal]} {
      move_to [$pin getInst] [expr {$x - 10}] $y
    }
  }

  lappend gated_nets [buffer_loads [[$gate findITerm GCLK] getNet] clk_gated_$region]
}
if {[llength $gated_nets] != 3} {
  utl::error FLW 933 "Found [llength $gated_nets] regional gates, not 3."
}

# UNGATED TAPS
foreach {hub distance} $hubs {
  set tap($hub) [add_clock_buffer clk_tap_$hub $trunk_cell \
    [expr {$pin_x - $distance}] [expr {$trunk_y - 2 * $row}] $station($hub)]
}
set tap(bus_north) [add_clock_buffer clk_tap_bus_north $trunk_cell $bus_x [expr {$trunk_y + 600}] $bus_north]
set tap(bus_south) [add_clock_buffer clk_tap_bus_south $trunk_cell $bus_x [expr {$trunk_y - 600}] $bus_south]

# Bus registers take the branch on their side of the trunk. Every other
# ungated sink takes the nearest hub.
foreach load [$core_root getITerms] {
  if {[$load isOutputSignal] || [[$load getInst] getName] in {clk_trunk_east clk_bus_north clk_bus_south}} continue
  lassign [$load getAvgXY] found x y
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  if {[string match u_tp_pipe/* [[$load getInst] getName]]} {
    set side [expr {$y > $trunk_y ? "bus_north" : "bus_south"}]
  } else {
    set side ""
    foreach {hub distance} $hubs {
      set gap [expr {abs($pin_x - $distance - $x)}]
      if {$side eq "" || $gap < $nearest} {
        set side $hub
        set nearest $gap
      }
    }
  }
  $load disconnect
  $load connect $tap($side)
}

# SRAM CLOCK PINS
# Each SRAM clock pin takes its own buffer beside the driver of its leaf root,
# fed from the driver's input. The tree builder would otherwise split the
# root into a macro tree and a register tree behind one more buffer. The
# branch is matched to the registers once the tree is built.
proc hang_macro_pins {net row} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
  set driver [[$net getFirstOutput] getInst]
  set input [[$driver findITerm A] getNet]
  lassign [$driver getLocation] x y
  set step 2
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {![$inst isBlock]} continue
    set name clk_sram_[string map {u_ ""} [lindex [split [$inst getName] /] 0]]_[[$pin getMTerm] getName]
    set branch [add_clock_buffer $name $master [expr {$x / double($dbu)}] \
      [expr {$y / double($dbu) - $step * $row}] $input]
    incr step 2
    $pin disconnect
    $pin connect $branch
  }
}

foreach net [concat [lmap name [array names tap] {set tap($name)}] $gated_nets] {
  hang_macro_pins $net $row
}

# RX AND RO ROOTS
# The other two root muxes also take a clkbuf_16, because a mux2_4 drives
# the wire to its tree too slowly.
set rx_root [buffer_loads $rx_root clk_root_rx]
set ro_root [buffer_loads $ro_root clk_root_ro]

# LEGALIZE AND HOLD
# The tree builder moves a buffer that drives a listed net to the middle of
# its sinks. The new cells are legalized here and held FIRM until the tree is
# built, and post_cts.tcl releases them.
detailed_placement
foreach inst [$block getInsts] {
  if {[string match clk_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# TRUNK ROUTING RULE
set tech [ord::get_db_tech]
set widths {}
set spacings {}
foreach name {met3 met4} {
  set layer [$tech findLayer $name]
  lappend widths $name [expr {2.0 * [$layer getWidth] / $dbu}]
  lappend spacings $name [expr {2.0 * [$layer getSpacing] / $dbu}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
foreach {name net} $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# LEAF TREES
# The tree builder works only below the listed nets, so the trunk stays as
# placed. A gated net that is not listed gets no tree at all.
set leaf_roots {}
foreach net [concat [lmap name [lsort [array names tap]] {set tap($name)}] $gated_nets $rx_root $ro_root] {
  lappend leaf_roots [$net getName]
}
set ::env(CTS_ARGS) [list -clk_nets $leaf_roots -sink_clustering_enable -repair_clock_nets]
utl::info FLW 934 "Clock trunk built, leaf trees below $leaf_roots."
