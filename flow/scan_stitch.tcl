set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A second pass would take the functional nets on scan_out for tie nets.
if {[llength [[[$block findBTerm {scan_in[0]}] getNet] getITerms]]} {
  utl::error FLW 930 "The scan chains are stitched already."
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# CLOCK DOMAINS
# The root muxes are the cells whose select is scan_mode, and each domain takes
# the name of the functional clock on its A0 input. Gated regions belong to the
# root above their gate.
set domain_of [dict create]
set domains {}
foreach select [[[$block findBTerm scan_mode] getNet] getITerms] {
  set root [$select getInst]
  set domain [[[$root findITerm A0] getNet] getName]
  lappend domains $domain
  set pending [list [[$root findITerm X] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach sink [$net getITerms] {
      if {[$sink isOutputSignal]} continue
      set inst [$sink getInst]
      set master [$inst getMaster]
      if {[$master getType] eq "BLOCK"} continue
      if {[$master findMTerm SCD] ne "NULL"} {
        dict set domain_of $inst $domain
      } elseif {[$master findMTerm GCLK] ne "NULL"} {
        lappend pending [[$inst findITerm GCLK] getNet]
      } elseif {[regexp {__(clk)?buf_} [$master getName]]} {
        lappend pending [[$inst findITerm X] getNet]
      } else {
        utl::error FLW 931 "Clock $domain reaches [$inst getName] ([$master getName]), which the stitcher cannot follow."
      }
    }
  }
}
if {![llength $domains]} {
  utl::error FLW 932 "No clock mux has its select on scan_mode."
}

# SCAN FLOPS
# Every cell with a scan data pin is a chain member. Clock gates have a scan
# enable but no scan data, so they stay out.
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
  if {![dict exists $domain_of $inst]} {
    utl::error FLW 933 "[$inst getName] is on none of the clock roots ([join $domains {, }])."
  }
  lappend flops $inst
}

# SYNCHRONIZERS
# Each first stage is followed in its chain by its own second stage, so that it
# feeds nothing else and never ends a chain.
# Placement's repairs can put a buffer between the two stages, so the
# search passes through buffers and delay cells.
set follower [dict create]
foreach inst $flops {
  if {![string match sync_bit* [[$inst getModule] getName]]} continue
  if {![string match */stage1* [$inst getName]]} continue
  set todo [list [[$inst findITerm Q] getNet]]
  while {[llength $todo] && ![dict exists $follower $inst]} {
    set todo [lassign $todo net]
    foreach sink [$net getITerms] {
      set cell [$sink getInst]
      set pin [[$sink getMTerm] getName]
      if {$pin eq "D" && [dict exists $domain_of $cell]} {
        dict set follower $inst $cell
      } elseif {$pin eq "A" && [regexp {__(buf|clkbuf|clkdlybuf|dlygate|dlymetal)} [[$cell getMaster] getName]]} {
        lappend todo [[$cell findITerm X] getNet]
      }
    }
  }
  if {![dict exists $follower $inst]} {
    utl::error FLW 934 "Synchronizer stage [$inst getName] drives no second stage."
  }
}
set second_stages [dict values $follower]

# ORDER
# Domains run west to east by their mean x. Within a domain the flops are taken
# in columns, alternately up and down. Columns of 20 to 30 um gave the least
# chain wire, and narrower ones zigzag.
set column [expr {20 * $dbu}]
set members [dict create]
set sum_x [dict create]
foreach inst $flops {
  if {$inst in $second_stages} continue
  set domain [dict get $domain_of $inst]
  lassign [center $inst] x y
  set strip [expr {$x / $column}]
  dict lappend members $domain [list $strip [expr {$strip % 2 ? -$y : $y}] $inst]
  dict incr sum_x $domain $x
}
set by_x {}
dict for {domain list} $members {
  lappend by_x [list [expr {[dict get $sum_x $domain] / [llength $list]}] $domain]
}
set order {}
foreach pair [lsort -integer -index 0 $by_x] {
  set sorted [lsort -integer -index 1 [dict get $members [lindex $pair 1]]]
  foreach entry [lsort -integer -index 0 $sorted] {
    set inst [lindex $entry 2]
    lappend order $inst
    if {[dict exists $follower $inst]} {
      lappend order [dict get $follower $inst]
    }
  }
}

# CHAINS
# Chains are cut to equal lengths, one flop longer where a cut would fall
# between the stages of a synchronizer.
set count 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_in\[*\]} [$bterm getName]]} {
    incr count
  }
}
set total [llength $order]
set chains {}
set start 0
for {set index 0} {$index < $count} {incr index} {
  set end [expr {($index + 1) * $total / $count}]
  if {[dict exists $follower [lindex $order $end-1]]} {
    incr end
  }
  lappend chains [lrange $order $start $end-1]
  set start $end
}

# STITCH
set lockup [[ord::get_db] findMaster sky130_fd_sc_hd__dlxtn_1]
set latches {}
for {set index 0} {$index < $count} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set previous ""
  set number 0
  foreach flop [lindex $chains $index] {

    # The latch is transparent while the launching clock is low, so the next
    # domain takes the bit half a period later and skew between the two trees
    # cannot race it.
    if {$previous ne "" && [dict get $domain_of $flop] ne [dict get $domain_of $previous]} {
      set name "scan_lockup_${index}_$number"
      set latch [odb::dbInst_create $block $lockup $name]
      $latch setLocation {*}[$previous getLocation]
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $net
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      set net [odb::dbNet_create $block "${name}_q"]
      [$latch findITerm Q] connect $net
      dict set latches $name [list $index [dict get $domain_of $previous] [dict get $domain_of $flop]]
      incr number
    }

    [$flop findITerm SCD] connect $net
    set output [$flop findITerm Q]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_link_[$flop getName]"]
      $output connect $net
    }
    set previous $flop
  }

  # The RTL ties scan_out low. Its tie cell goes, and the port moves onto the
  # output net of the last flop.
  if {[llength [$net getBTerms]]} {
    utl::error FLW 935 "Chain $index ends on [$previous getName], whose output is already a port."
  }
  set port [$block findBTerm "scan_out\[$index\]"]
  set tied [$port getNet]
  foreach iterm [$tied getITerms] {
    set tie [$iterm getInst]
    $iterm disconnect
    set used 0
    foreach pin [$tie getITerms] {
      if {[$pin getSigType] eq "SIGNAL" && [$pin getNet] ne "NULL"} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $tie
    }
  }
  $port disconnect
  $port connect $net
  odb::dbNet_destroy $tied
}

# SCAN ENABLE
# The flops take scan_en from buffers of their own, at most 16 to a buffer
# within a 60 um square, and the resizer builds the tree above. With all
# 16,762 pins on one net, repair_design estimated the whole net again for
# every repeater it added and had not finished after 40 minutes.
set scan_en [[$block findBTerm scan_en] getNet]
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
set square [expr {60 * $dbu}]
set group_size 16
set groups [dict create]
foreach flop $order {
  lassign [center $flop] x y
  dict lappend groups "[expr {$x / $square}] [expr {$y / $square}]" $flop
}
set buffers 0
dict for {key members} $groups {
  for {set first 0} {$first < [llength $members]} {incr first $group_size} {
    set buffer [odb::dbInst_create $block $buffer_master "scan_en_buffer_$buffers"]
    set net [odb::dbNet_create $block "scan_en_$buffers"]
    [$buffer findITerm A] connect $scan_en
    [$buffer findITerm X] connect $net
    set group [lrange $members $first [expr {$first + $group_size - 1}]]
    set x_total 0
    set y_total 0
    foreach flop $group {
      [$flop findITerm SCE] connect $net
      lassign [center $flop] x y
      incr x_total $x
      incr y_total $y
    }
    $buffer setLocation [expr {$x_total / [llength $group]}] [expr {$y_total / [llength $group]}]
    $buffer setPlacementStatus PLACED
    incr buffers
  }
}

# SUMMARY
set records {}
puts [format "%-6s %7s %7s  %-8s %s" chain flops latches wire_mm domains]
for {set index 0} {$index < $count} {incr index} {
  set chain [lindex $chains $index]
  lassign [[$block findBTerm "scan_in\[$index\]"] getFirstPinLocation] found x y
  set wire 0
  set sequence {}
  set names {}
  foreach flop $chain {
    lassign [center $flop] next_x next_y
    set wire [expr {$wire + abs($next_x - $x) + abs($next_y - $y)}]
    lassign [list $next_x $next_y] x y
    set domain [dict get $domain_of $flop]
    if {[lindex $sequence end] ne $domain} {
      lappend sequence $domain
    }
    lappend names [$flop getName]
  }
  lassign [[$block findBTerm "scan_out\[$index\]"] getFirstPinLocation] found out_x out_y
  set wire [expr {($wire + abs($out_x - $x) + abs($out_y - $y)) / 1000.0 / $dbu}]
  set own [dict keys [dict filter $latches script {name data} {expr {[lindex $data 0] == $index}}]]
  puts [format "%-6d %7d %7d  %8.1f %s" $index [llength $chain] [llength $own] $wire [join $sequence " > "]]
  lappend records [list $index [llength $chain] $own $sequence $names]
}
dict for {name data} $latches {
  lassign $data index from to
  puts "lockup $name in chain $index, $from to $to"
}
utl::info FLW 936 "[llength $flops] flops stitched into $count chains with [dict size $latches] lockup latches and $buffers scan enable buffers."

# CHAIN FILE
proc quoted {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}
set chains_file [file join $::env(RESULTS_DIR) scan_chains.json]
set stream [open $chains_file w]
puts $stream "{\n  \"generator\": \"flow/scan_stitch.tcl\",\n  \"chains\": \["
foreach record $records {
  lassign $record index length own sequence names
  puts $stream "    {\"scan_in\": [quoted scan_in\[$index\]], \"scan_out\": [quoted scan_out\[$index\]], \"length\": $length,"
  puts $stream "     \"domains\": \[[join [lmap item $sequence {quoted $item}] {, }]\],"
  puts $stream "     \"lockup_latches\": \[[join [lmap item $own {quoted $item}] {, }]\],"
  puts $stream "     \"flops\": \[[join [lmap item $names {quoted $item}] {, }]\]}[expr {$index < $count - 1 ? {,} : {}}]"
}
puts $stream "  \]\n}"
close $stream
