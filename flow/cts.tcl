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

proc location {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc master {cell} {
  return [[ord::get_db] findMaster sky130_fd_sc_hd__$cell]
}

# A cell and its output net take different names (the net ends in _net),
# since one Verilog module holds both in one name space.
proc add_clock_cell {name cell x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [master $cell] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  set pin [$inst findITerm X]
  if {$pin eq "NULL"} {
    set pin [$inst findITerm Y]
  }
  $pin connect $output
  move_to $inst $x $y
  return $output
}

proc move_loads {pins net} {
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
}

# SCAN INPUT BUFFERS
# Sign-off wants a buffer at each input port that switches. The stitcher
# joins each scan_in port to the first scan pin of its chain, after the
# flow's port buffering (run r04: scan_in[7] unbuffered), so a scan_in port
# whose net does not drive exactly one buffer takes a buf_4 here.
foreach bterm [$block getBTerms] {
  if {![string match {scan_in\[*\]} [$bterm getName]]} continue
  set net [$bterm getNet]
  set loads {}
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      lappend loads $pin
    }
  }
  if {[llength $loads] == 1 && [string match *__buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
  lassign [$bterm getFirstPinLocation] found x y
  set index [string trim [string range [$bterm getName] 7 end] {[]}]
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [get_nets [$net getName]] \
    -buffer_name scan_in_buffer_$index -net_name scan_in_buffer_${index}_net \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  utl::info FLW 938 "[$bterm getName]: buffer added for [llength $loads] loads."
}

# SCAN OUTPUT BUFFERS
# The stitcher puts each scan_out port on the output net of its chain's
# last flop, which may also drive logic. Sign-off wants a buffer between a
# port and logic (run r11: scan_out[7] on the net of the ro-domain reset
# synchronizer, which also drives an inverter), so such a port takes a
# buf_4 of its own beside it.
foreach bterm [$block getBTerms] {
  if {![string match {scan_out\[*\]} [$bterm getName]]} continue
  set net [$bterm getNet]
  set loads 0
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      incr loads
    }
  }
  set driver [$net getFirstOutput]
  if {$loads == 0 && $driver ne "NULL" && [string match *__buf_* [[[$driver getInst] getMaster] getName]]} continue
  lassign [$bterm getFirstPinLocation] found x y
  set index [string trim [string range [$bterm getName] 8 end] {[]}]
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -load_pins [get_ports [$bterm getName]] \
    -buffer_name scan_out_buffer_$index -net_name scan_out_buffer_${index}_net \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  utl::info FLW 1022 "[$bterm getName]: buffer added in front of the port ($loads other loads)."
}

# CLOCK ROOTS
set core_root [clock_mux_output core_clk]
set rx_root [clock_mux_output rx_clk]
set ro_root [clock_mux_output ro_clk]

set core [$block getCoreArea]
set core_east [expr {[$core xMax] / double($dbu)}]
set core_middle [expr {[$core yCenter] / double($dbu)}]
set row [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]

# ROOT AND TRUNK
# The regional gates stand beside the root mux, and each drives its own
# trunk inverter and wire to its region. The ungated branches take a root
# clkbuf_16 beside the mux, which drives their trunk inverters. A gate in
# its region (run r05) needed a trunk stage in front of it and drove its
# tree through a clkbuf_16, two stages that the gate at the root saves. The
# mux then drives three gate clock pins and a clkbuf_16, 0.4 ns at ss.
set core_loads {}
foreach pin [$core_root getITerms] {
  if {[$pin isInputSignal]} {
    lappend core_loads $pin
  }
}
lassign [location [[$core_root getFirstOutput] getInst]] mux_x mux_y
set root_net [add_clock_cell clk_core_root clkbuf_16 [expr {$mux_x - 10}] $mux_y $core_root]
set trunk_count 0

# Gates and trunk inverters stand in a column beside the root, alternately
# above and below it.
proc column_y {y row index} {
  return [expr {$y + $row * (($index % 2) ? -($index + 1) / 2 : $index / 2 + 1)}]
}

# REGIONAL GATES
# The register that drives each gate's enable moves beside its gate.
set gates {}
foreach pin $core_loads {
  set gate [$pin getInst]
  if {![string match *dlclkp* [[$gate getMaster] getName]]} continue
  if {![regexp {u_(\w+)_gate} [$gate getName] -> branch]} {
    utl::error FLW 932 "Clock gate [$gate getName] has no region name."
  }
  set y [column_y $mux_y $row $trunk_count]
  incr trunk_count
  move_to $gate [expr {$mux_x - 15}] $y
  foreach driver [[[$gate findITerm GATE] getNet] getITerms] {
    if {[$driver isOutputSignal]} {
      move_to [$driver getInst] [expr {$mux_x - 45}] $y
    }
  }
  set gated [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach load [$gated getITerms] {
    if {[$load isInputSignal]} {
      lappend loads $load
    }
  }
  set tree_root($branch) [add_clock_cell clk_trunk_$branch clkinv_16 [expr {$mux_x - 30}] $y $gated]
  move_loads $loads $tree_root($branch)
  lappend gates $branch $gate
}
if {[llength $gates] != 6} {
  utl::error FLW 933 "Found [expr {[llength $gates] / 2}] regional gates, not 3."
}

# UNGATED TAPS
# Hubs are given as distance west of the east core edge. Bus registers take
# the bus tap of their stage (north or south half), and every other ungated
# sink the nearest hub.
set hubs {east 400 middle 1300 west 2500}
foreach hub [concat [dict keys $hubs] bus_north bus_south] {
  set tree_root($hub) [add_clock_cell clk_trunk_$hub clkinv_16 [expr {$mux_x - 30}] \
    [column_y $mux_y $row $trunk_count] $root_net]
  incr trunk_count
}

foreach pin $core_loads {
  if {[string match *dlclkp* [[[$pin getInst] getMaster] getName]]} continue
  lassign [$pin getAvgXY] found x y
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  if {[string match u_tp_pipe/* [[$pin getInst] getName]]} {
    set side [expr {$y > $core_middle ? "bus_north" : "bus_south"}]
  } else {
    set side ""
    foreach {hub distance} $hubs {
      set gap [expr {abs($core_east - $distance - $x)}]
      if {$side eq "" || $gap < $nearest} {
        set side $hub
        set nearest $gap
      }
    }
  }
  move_loads [list $pin] $tree_root($side)
}

# SIDE BRANCHES
# A tree spans the box of all its sinks, so a few registers far outside the
# rest stretch every level of it (run r04: ten correlation dout_register
# bits by the core edges made that tree 1.8 x 1.9 mm). A sink more than
# 100 um outside the box that holds the middle 99% of the tree's sinks
# leaves it, and so does every SRAM clock pin. Each SRAM pin, and the far
# sinks in each 400 um square (at most 16), take a side branch: a clkbuf_16
# beside the tree's first top cell, which drives the long wire, and a cell
# at the group's middle, a clkbuf_4 for an SRAM pin and a clkbuf_16 for
# registers (a clkbuf_8 gave 0.18 ns clock-pin slew at tt over four far
# sinks). A clkinv_8 on the trunk wire feeds the side branches of one tree
# and puts back the trunk inverter's inversion.
proc side_groups {net} {
  set sinks {}
  set groups {}
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    lassign [$pin getAvgXY] found x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    if {[[$pin getInst] isBlock]} {
      lappend groups [list clkbuf_4 [list [list $pin $x $y]]]
    } else {
      lappend sinks [list $pin $x $y]
    }
  }
  set count [llength $sinks]
  if {$count < 200} {
    return $groups
  }
  set trim [expr {int($count * 0.005)}]
  foreach axis {1 2} name {x y} {
    set values [lsort -real [lmap sink $sinks {lindex $sink $axis}]]
    set low($name) [expr {[lindex $values $trim] - 100.0}]
    set high($name) [expr {[lindex $values end-$trim] + 100.0}]
  }
  set squares [dict create]
  foreach sink $sinks {
    lassign $sink pin x y
    if {$x < $low(x) || $x > $high(x) || $y < $low(y) || $y > $high(y)} {
      dict lappend squares [expr {int($x / 400)}],[expr {int($y / 400)}] $sink
    }
  }
  dict for {square members} $squares {
    for {set first 0} {$first < [llength $members]} {incr first 16} {
      lappend groups [list clkbuf_16 [lrange $members $first [expr {$first + 15}]]]
    }
  }
  return $groups
}

proc middle {items} {
  set x 0.0
  set y 0.0
  foreach item $items {
    set x [expr {$x + [lindex $item 1]}]
    set y [expr {$y + [lindex $item 2]}]
  }
  return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}

proc build_side {branch groups feed x y row} {
  set side [add_clock_cell clk_side_$branch clkinv_8 [expr {$x + 10}] [expr {$y + $row}] $feed]
  set index 0
  set moved 0
  foreach group $groups {
    lassign $group cell members
    set long [add_clock_cell clk_side_${branch}_$index clkbuf_16 [expr {$x + 10}] \
      [expr {$y + (2 + $index) * $row}] $side]
    lassign [middle $members] end_x end_y
    set end [add_clock_cell clk_end_${branch}_$index $cell $end_x $end_y $long]
    move_loads [lmap member $members {lindex $member 0}] $end
    incr moved [llength $members]
    incr index
  }
  utl::info FLW 935 "$branch: $moved SRAM pins and far sinks take $index side branches."
}

# TREES
# Each tree is cut by recursive bisection of its sinks, so that its depth
# follows the sink count and not the region's size: at most 20 sinks (the
# SDC's fanout limit) within 120 um (half perimeter) to a leaf cell, at most
# 12 leaf cells within 500 um to a level-2 cell, and at most 6 cells within
# 1,000 um above that, until at most three top cells are left, which the
# trunk wire drives. Nine cells or fewer go to three top cells whatever
# their spread: on the r09 placement the 1,000 um limit cut the seven
# level-3 cells of the correlation tree into pairs twice more, and its
# latest sink came 0.95 ns after the r08 placement's. On the r08 placement one top cell at the trunk's end
# driving the whole correlation region took 0.73 ns at ss with a 0.6 ns
# edge, and two or three take one level less. Every level above the leaves
# is a clkinv_16, and the leaves are clkbuf_16 or clkinv_8, whichever makes
# the count of inversions from the root even with the trunk inverter's. A
# clkbuf_8 leaf reached 0.149 ns clock-pin slew at tt, against the 0.15 ns
# limit.
proc spread {items} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc bisect {items size limit} {
  set count [llength $items]
  set parts [expr {($count + $size - 1) / $size}]
  if {$parts <= 1} {
    if {$count == 1 || [spread $items] <= $limit} {
      return [list $items]
    }
    set parts 2
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
  set cut [expr {round($count * ($parts / 2) / double($parts))}]
  return [concat [bisect [lrange $sorted 0 $cut-1] $size $limit] \
    [bisect [lrange $sorted $cut end] $size $limit]]
}

# Cells from the top level down to level 2, then the leaf cell that makes
# the count of inversions even.
proc level_cells {count} {
  set inversions 1
  set cells {}
  for {set level $count} {$level > 1} {incr level -1} {
    lappend cells clkinv_16
    incr inversions
  }
  if {$count == 1} {
    lappend cells [expr {$inversions % 2 ? "clkinv_16" : "clkbuf_16"}]
  } else {
    lappend cells [expr {$inversions % 2 ? "clkinv_8" : "clkbuf_16"}]
  }
  return [lreverse $cells]
}

# Returns the top cell's position.
proc build_tree {net branch} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set items {}
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set box [[$pin getInst] getBBox]
    lappend items [list $pin [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  set levels {}
  while 1 {
    if {![llength $levels]} {
      set groups [bisect $items 20 120]
    } elseif {[llength $items] <= 4} {
      set groups [list $items]
    } elseif {[llength $items] <= 9} {
      set groups [bisect $items 3 1e9]
    } elseif {[llength $levels] == 1} {
      set groups [bisect $items 12 500]
    } else {
      set groups [bisect $items 6 1000]
    }
    lappend levels $groups
    if {[llength $groups] <= 3} break
    set items {}
    foreach group $groups {
      lappend items [list [llength $items] {*}[middle $group]]
    }
  }

  set count [llength $levels]
  set cells [level_cells $count]
  set made 0
  for {set level 1} {$level <= $count} {incr level} {
    set cell [lindex $cells $level-1]
    set index 0
    foreach group [lindex $levels $level-1] {
      lassign [middle $group] x y
      if {$level == $count} {
        set name clk_top_${branch}_$index
      } else {
        set name clk_leaf_${branch}_l${level}_$index
      }
      set output [add_clock_cell $name $cell $x $y $net]
      foreach item $group {
        if {$level == 1} {
          set pin [lindex $item 0]
        } else {
          set pin [[$block findInst clk_leaf_${branch}_l[expr {$level - 1}]_[lindex $item 0]] findITerm A]
        }
        move_loads [list $pin] $output
      }
      incr index
      incr made
    }
  }
  utl::info FLW 937 "[$net getName]: tree of $count levels, $made cells."
  return [location [$block findInst clk_top_${branch}_0]]
}

foreach branch [lsort [array names tree_root]] {
  set net $tree_root($branch)
  set groups [side_groups $net]
  foreach group $groups {
    foreach member [lindex $group 1] {
      [lindex $member 0] disconnect
    }
  }
  lassign [build_tree $net $branch] x y
  if {[llength $groups]} {
    build_side $branch $groups $net $x $y $row
  }
}

# LONG TRUNKS
# Routed, a trunk wire slews far more than its placement estimate says: in
# run r10 the correlation trunk's 2.0 mm to its one repeater reached
# 0.89 ns at ss (estimate 0.48 ns), that repeater's spread to top cells up
# to 1.0 mm away 0.77 ns, the west trunk 0.78 ns and the fit trunk's
# 1.3 mm 0.77 ns, against 0.75 ns; the routed trunks carry pin stubs on
# met1 and met2 and detours. So a trunk whose farthest load lies over
# TRUNK_SPACING from its inverter takes a hub clkbuf_16 at the centre of
# its loads, which drives them, and clkbuf_16 repeaters evenly between
# inverter and hub, no two stages over TRUNK_SPACING apart. A load still
# over TRUNK_SPREAD from the hub takes a repeater halfway to it. The stages
# are in place before the branches are balanced (post_cts.tcl); a first
# ECO that put repeaters on balanced trunks made the correlation gate's
# sinks 0.4 ns later (run r06).
set TRUNK_SPACING 1000
set TRUNK_SPREAD 700
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
foreach branch [lsort [array names tree_root]] {
  set driver [$block findInst clk_trunk_$branch]
  set net [[$driver findITerm Y] getNet]
  set origin [location $driver]
  set far 0
  set loads {}
  set sx 0.0
  set sy 0.0
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set at [location [$pin getInst]]
    lappend loads [list $pin $at]
    set far [expr {max($far, [distance $origin $at])}]
    set sx [expr {$sx + [lindex $at 0]}]
    set sy [expr {$sy + [lindex $at 1]}]
  }
  if {$far <= $TRUNK_SPACING} continue
  set centre [list [expr {$sx / [llength $loads]}] [expr {$sy / [llength $loads]}]]
  lassign $origin x0 y0
  lassign $centre cx cy
  set steps [expr {int(ceil([distance $origin $centre] / double($TRUNK_SPACING)))}]
  set feed $net
  for {set step 1} {$step < $steps} {incr step} {
    set share [expr {double($step) / $steps}]
    set feed [add_clock_cell clk_trunk_${branch}_${step}_repeater clkbuf_16 \
      [expr {$x0 + ($cx - $x0) * $share}] [expr {$y0 + ($cy - $y0) * $share}] $feed]
  }
  set hub [add_clock_cell clk_trunk_${branch}_repeater clkbuf_16 $cx $cy $feed]
  set spread 0
  foreach load $loads {
    lassign $load pin at
    if {[distance $centre $at] > $TRUNK_SPREAD} {
      incr spread
      set pin_net [add_clock_cell clk_trunk_${branch}_far${spread}_repeater clkbuf_16 \
        [expr {($cx + [lindex $at 0]) / 2}] [expr {($cy + [lindex $at 1]) / 2}] $hub]
      move_loads [list $pin] $pin_net
    } else {
      move_loads [list $pin] $hub
    }
  }
  utl::info FLW 939 [format "clk_trunk_%s: farthest load %.0f um, %d repeaters to a hub at the loads' centre (%.0f um), %d beyond it." \
    $branch $far [expr {$steps - 1}] [distance $origin $centre] $spread]
}

# RX AND RO ROOTS
# The other two root muxes take a clkbuf_16, because a mux2_4 drives the
# wire to its tree too slowly.
proc buffer_loads {net name} {
  lassign [location [[$net getFirstOutput] getInst]] x y
  set loads {}
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      lappend loads $pin
    }
  }
  set buffered [add_clock_cell $name clkbuf_16 [expr {$x + 10}] $y $net]
  move_loads $loads $buffered
  return $buffered
}
set rx_root [buffer_loads $rx_root clk_root_rx]
set ro_root [buffer_loads $ro_root clk_root_ro]

# SCAN CLOCK TRUNK
# In func mode scan_clk is no clock, so the flow's repairs buffer its net as
# data. In run r08 it reached the rx root mux, 2.7 mm west of the pin,
# through ten data buffers and 3.8 ns more wire delay at ss than the
# placement estimate, and put the rx port registers 2.24 ns from the mean
# of the scan port registers. Those buffers are removed here. A clkbuf_16
# at the pin drives the core and ro muxes beside it, and a trunk on the
# clock layers with clkbuf_16 repeaters evenly spaced, no two stages over
# SCAN_TRUNK_SPACING apart and at least three stages, reaches the rx mux.
# In run r14 the trunk had three stages of about 900 um; the first net
# was moved onto met1 and met2 by the antenna repair's reroute (1,708 um
# routed) and slewed 0.836 ns at ss into the next repeater, against
# 0.75 ns. SCAN_TRUNK_SPACING of 700 um keeps such a stage within the
# limit on the thin layers as well.
# Its cells stay dont_touch, so later data repairs leave them as built. Their
# supply pins are tied first: in run r10 the later global_connect calls left
# these three cells, the only ones still dont_touch, on no supply net.
# The nets must not be dont_touch: the antenna repair after global routing
# stops with ODB-0373 on a diode for a dont_touch net.
set SCAN_TRUNK_SPACING 700
set scan_net [[$block findBTerm scan_clk] getNet]
set scan_pins {}
foreach port {core_clk rx_clk ro_clk} {
  set port_net [[$block findBTerm $port] getNet]
  foreach load [$port_net getITerms] {
    set mux [$load getInst]
    foreach pin [$mux getITerms] {
      if {[$pin isInputSignal] && [[$pin getMTerm] getName] ne "S" && [$pin getNet] ne $port_net} {
        dict set scan_pins $port $pin
      }
    }
  }
}
if {[dict size $scan_pins] != 3} {
  utl::error FLW 1010 "Found [dict size $scan_pins] root mux scan inputs, not 3."
}

set repeaters {}
set todo [list $scan_net]
while {[llength $todo]} {
  set todo [lassign $todo net]
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal] || $pin in [dict values $scan_pins]} continue
    set inst [$pin getInst]
    if {![regexp {__(buf_|clkbuf_|clkdlybuf|dlygate|dlymetal)} [[$inst getMaster] getName]]} {
      utl::error FLW 1011 "scan_clk drives [$inst getName]/[[$pin getMTerm] getName], not a buffer or a root mux."
    }
    lappend repeaters $inst
    lappend todo [[$inst findITerm X] getNet]
  }
}
foreach pin [dict values $scan_pins] {
  $pin disconnect
}
foreach inst $repeaters {
  set output [[$inst findITerm X] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
utl::info FLW 1012 "scan_clk: [llength $repeaters] data buffers removed."

lassign [$scan_net getBTerms] scan_port
lassign [$scan_port getFirstPinLocation] found pin_x pin_y
set scan_root [add_clock_cell clk_scan_root clkbuf_16 [expr {$pin_x / double($dbu) - 30}] [expr {$pin_y / double($dbu)}] $scan_net]
[dict get $scan_pins core_clk] connect $scan_root
[dict get $scan_pins ro_clk] connect $scan_root
lassign [location [[dict get $scan_pins rx_clk] getInst]] rx_x rx_y
lassign [location [[$scan_root getFirstOutput] getInst]] root_x root_y
set parts [expr {max(3, int(ceil([distance [list $root_x $root_y] [list $rx_x $rx_y]] / double($SCAN_TRUNK_SPACING))))}]
set scan_trunk $scan_root
for {set part 1} {$part < $parts} {incr part} {
  set scan_trunk [add_clock_cell clk_scan_trunk_$part clkbuf_16 \
    [expr {$root_x + ($rx_x - $root_x) * $part / double($parts)}] \
    [expr {$root_y + ($rx_y - $root_y) * $part / double($parts)}] $scan_trunk]
}
utl::info FLW 1023 "scan_clk trunk: [expr {$parts - 1}] repeaters over [format %.0f [distance [list $root_x $root_y] [list $rx_x $rx_y]]] um."
[dict get $scan_pins rx_clk] connect $scan_trunk
global_connect
set_dont_touch [get_cells {clk_scan_root clk_scan_trunk_*}]

# The flow's CTS step runs repair_clock_inverters after this script, which
# would clone every clock inverter next to each of its loads. The core tree
# is dont_touch until post_cts.tcl.
set core_cells {clk_core_root clk_trunk_* clk_top_* clk_leaf_* clk_side_* clk_end_*}
set_dont_touch [get_cells $core_cells]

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
foreach inst [$block getInsts] {
  if {[regexp {^clk_(trunk_|scan_|side_\w+_\d+$)} [$inst getName]]} {
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal]} {
        assign_ndr -ndr clock_trunk -net [[$pin getNet] getName]
      }
    }
  }
}

# RX AND RO TREES
# The tree builder makes the trees of the two small domains, and works only
# below the listed nets, so the trunk and the core trees stay as built.
set leaf_roots [list [$rx_root getName] [$ro_root getName]]
set ::env(CTS_ARGS) [list -clk_nets $leaf_roots -sink_clustering_enable -repair_clock_nets]
utl::info FLW 934 "Clock trunk and core trees built, tree builder below $leaf_roots."
