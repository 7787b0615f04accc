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

# STAGE RULES
# Every repeater, hub and long-wire cell of the core tree is a clkinv_16: a
# clkbuf_16 is two inverters with a small first one and takes 0.2 ns more
# at every trunk load (0.49 against 0.28 ns into 0.2 pF at ss). Leaf and
# end cells set the polarity, so that every sink sees an even number of
# inversions from the root mux.
set ::STAGE_SPACING 1000

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Inverting stages a wire of this length takes, one for each started
# STAGE_SPACING, and none below 300 um.
proc stages_for {length} {
  if {$length < 300} {
    return 0
  }
  return [expr {int(ceil($length / double($::STAGE_SPACING)))}]
}

# A chain of clkinv_16 from (x0, y0) to (x1, y1): count cells evenly
# spaced, the last one at the end, named prefix, step and suffix. Returns
# the last output net.
proc add_chain {prefix suffix count x0 y0 x1 y1 feed} {
  for {set step 1} {$step <= $count} {incr step} {
    set share [expr {double($step) / $count}]
    set feed [add_clock_cell ${prefix}${step}${suffix} clkinv_16 \
      [expr {$x0 + ($x1 - $x0) * $share}] [expr {$y0 + ($y1 - $y0) * $share}] $feed]
  }
  return $feed
}

# SIDE BRANCHES
# A few registers far outside the rest stretch every level of a tree (run
# r04: ten correlation dout_register bits by the core edges made that tree
# 1.8 x 1.9 mm). Every SRAM clock pin, and the sinks more than 100 um
# outside the box of the middle 99% of their tree (groups of at most 16 in
# each 400 um square), take a side branch from the trunk cell at the root:
# a side root clkinv_8, a side clkinv_16 for every four groups, one long
# wire for each group repeated by clkinv_16 cells, and an end cell at the
# group's middle whose kind sets the polarity (clkbuf_4 or clkinv_4 for an
# SRAM pin, clkbuf_16 or clkinv_8 for registers).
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
      lappend groups [list sram [list [list $pin $x $y]]]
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
      lappend groups [list registers [lrange $members $first [expr {$first + 15}]]]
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

# inversions: the count of inversions from the root mux to the side
# cell's input.
proc build_side {branch groups feed x y row inversions} {
  set feed [add_clock_cell clk_side_root_$branch clkinv_8 [expr {$x + 10}] $y $feed]
  incr inversions
  set index 0
  set moved 0
  foreach group $groups {
    # One side clkinv_16 for every four long wires: in trial t3a one
    # clkinv_8 drove nine long-wire cells (0.37 pF).
    if {$index % 4 == 0} {
      set name [expr {$index ? "clk_side_${branch}_s[expr {$index / 4}]" : "clk_side_$branch"}]
      set side [add_clock_cell $name clkinv_16 [expr {$x + 10}] [expr {$y + $row}] $feed]
    }
    lassign $group kind members
    set start_x [expr {$x + 10}]
    set start_y [expr {$y + (2 + $index) * $row}]
    lassign [middle $members] end_x end_y
    set count [expr {max(1, [stages_for [distance [list $start_x $start_y] [list $end_x $end_y]]])}]
    # The first long-wire cell stands beside the side cell and carries the
    # branch's name; the others repeat the wire toward the group.
    set long [add_clock_cell clk_side_${branch}_$index clkinv_16 $start_x $start_y $side]
    if {$count > 1} {
      set long [add_chain clk_side_${branch}_${index}_r "" [expr {$count - 1}] $start_x $start_y \
        [expr {$start_x + ($end_x - $start_x) * ($count - 1) / double($count)}] \
        [expr {$start_y + ($end_y - $start_y) * ($count - 1) / double($count)}] $long]
    }
    set odd [expr {($inversions + 1 + $count) % 2}]
    if {$kind eq "sram"} {
      set cell [expr {$odd ? "clkinv_4" : "clkbuf_4"}]
    } else {
      set cell [expr {$odd ? "clkinv_8" : "clkbuf_16"}]
    }
    set end [add_clock_cell clk_end_${branch}_$index $cell $end_x $end_y $long]
    move_loads [lmap member $members {lindex $member 0}] $end
    incr moved [llength $members]
    incr index
  }
  utl::info FLW 935 "$branch: $moved SRAM pins and far sinks take $index side branches."
}

# TREES
# Recursive bisection: at most 20 sinks within 120 um (half perimeter) to a
# leaf, at most 18 clkbuf_16 leaves within 700 um or 10 clkinv_8 leaves
# within 500 um to a level-2 cell, then groups of four, until nine top
# cells or fewer are left. Levels above the leaves are clkinv_16. A clkbuf_8
# leaf reached 0.149 ns clock-pin slew at tt, against the 0.15 ns limit.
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

# The groups of each level, leaves first, until at most nine top cells are
# left; the trunk's hubs drive those (TRUNK STAGES).
proc tree_levels {items l2size l2spread} {
  set levels {}
  while 1 {
    if {![llength $levels]} {
      set groups [bisect $items 20 120]
    } elseif {[llength $levels] == 1} {
      set groups [bisect $items $l2size $l2spread]
    } else {
      set groups [bisect $items 4 1e9]
    }
    lappend levels $groups
    if {[llength $groups] <= 9} break
    set items {}
    foreach group $groups {
      lappend items [list [llength $items] {*}[middle $group]]
    }
  }
  return $levels
}

# Cells from the top level down to level 2, then the leaf cell that makes
# the count of inversions even. inversions: the count from the root mux
# to the top cells' input.
proc level_cells {count inversions} {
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

# Returns the top cells' positions.
proc build_tree {net branch inversions} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set items {}
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set box [[$pin getInst] getBBox]
    lappend items [list $pin [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  # A clkinv_8 leaf loads its driver with 0.022 pF against 0.008 pF for a
  # clkbuf_16, so a level-2 cell takes at most 8 clkinv_8 leaves or 12
  # clkbuf_16 leaves; the leaf cell follows from the level count.
  set levels [tree_levels $items 18 700]
  if {[lindex [level_cells [llength $levels] $inversions] 0] eq "clkinv_8"} {
    set levels [tree_levels $items 10 500]
  }
  set count [llength $levels]
  set cells [level_cells $count $inversions]
  set made 0
  set tops {}
  for {set level 1} {$level <= $count} {incr level} {
    set cell [lindex $cells $level-1]
    set index 0
    foreach group [lindex $levels $level-1] {
      lassign [middle $group] x y
      if {$level == $count} {
        set name clk_top_${branch}_$index
        lappend tops [list $x $y]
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
  return $tops
}

# TRUNK STAGES
# A trunk takes one inverting stage for each started STAGE_SPACING from its
# trunk cell to the centre of its tree's sinks: repeaters evenly along the
# way, then the hubs, each over three top cells, so that no trunk wire is
# longer than STAGE_SPACING. With the last repeater at the centre (trial
# t13) a trunk of 1 to 2 mm hung whole on its trunk cell. The count is
# fixed before the tree is built, since it sets the leaves' polarity.
# Side branches start at the root: hung below the first top cell, the
# correlation tree's SRAM pins were the latest sinks of run r17's tree
# stage (4.96 ns). The stages stand before the branches are balanced
# (post_cts.tcl); repeaters added to balanced trunks in run r06 made the
# correlation gate's sinks 0.4 ns later.
foreach branch [lsort [array names tree_root]] {
  set net $tree_root($branch)
  set driver [$block findInst clk_trunk_$branch]
  set origin [location $driver]
  set groups [side_groups $net]
  foreach group $groups {
    foreach member [lindex $group 1] {
      [lindex $member 0] disconnect
    }
  }
  set sinks {}
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      lassign [$pin getAvgXY] found x y
      lappend sinks [list $pin [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
  }
  set stages [expr {max(1, [stages_for [distance $origin [middle $sinks]]])}]
  set tops [build_tree $net $branch [expr {1 + $stages}]]
  set loads {}
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      lappend loads [list $pin {*}[location [$pin getInst]]]
    }
  }
  if {[llength $groups]} {
    lassign $origin x y
    build_side $branch $groups $net $x $y $row 1
  }
  set centre [middle $loads]
  lassign $origin x0 y0
  lassign $centre cx cy
  set feed $net
  if {$stages > 1} {
    set feed [add_chain clk_trunk_${branch}_ _repeater [expr {$stages - 1}] $x0 $y0 \
      [expr {$x0 + ($cx - $x0) * ($stages - 1) / double($stages)}] \
      [expr {$y0 + ($cy - $y0) * ($stages - 1) / double($stages)}] $feed]
  }
  # Hubs of three: in trial t4 hubs of four over 1,400 um carried 0.47 pF
  # (0.72 ns at ss).
  set hubs [bisect $loads 3 1e9]
  set index 0
  set far 0
  foreach group $hubs {
    lassign [middle $group] hx hy
    set name [expr {$index ? "clk_trunk_${branch}_hub${index}_repeater" : "clk_trunk_${branch}_repeater"}]
    set hub [add_clock_cell $name clkinv_16 $hx $hy $feed]
    foreach load $group {
      lassign $load pin x y
      set far [expr {max($far, [distance $origin [list $x $y]])}]
      move_loads [list $pin] $hub
    }
    incr index
  }
  utl::info FLW 939 [format "clk_trunk_%s: farthest load %.0f um, %d clkinv_16 stages to the loads' centre (%.0f um), %d hubs." \
    $branch $far $stages [distance $origin $centre] $index]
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
# Only the trunk and scan-trunk nets take the rule. With the side-branch
# nets ruled as well (95 nets), the global router of run r19 took an hour
# taking the rule off seven of them by the south macro row's edge
# (GRT-0273), and its antenna repair then stopped with GRT-0183.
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
  if {[regexp {^clk_(trunk|scan)_} [$inst getName]]} {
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
