# ECO: MENDS ON THE LAST TIMING ROUND'S ROUTED DATABASE
# Run by flow.mk after the two timing rounds of flow/eco_timing.tcl, in a
# session of its own, on their routed result (ONYX_MEND_IN of the eco
# variant) with flow/eco_extract.tcl's extraction of it at the slow,
# typical and fast corners (ONYX_MEND_IN's name with _slow, _typ and _fast
# .spef). Writes ONYX_MEND_OUT, which flow/eco_finish.tcl takes.
#
#   1. Buffer chains. The timing round's wire estimate (flow/eco_timing.tcl,
#      step 2) gives a changed net one lumped load (set_load), which stays
#      on the net under its name whatever repair_design puts in front of
#      it. Where no buffer can drive that load within the limits, every
#      pass of repair_design puts one more buffer between the driver and
#      the net: in run r22 the func round strung 29 buffers within 42 um
#      (load_slew33681, then buf_2 cells wire33706 to wire34797 and the
#      clkbuf_1 wire34798) in front of one net of u_config, which cost
#      2.6 ns of setup at ss, and the last one slewed 1.29 ns into loads
#      300 um away. A chain of CHAIN_LENGTH or more buffers, each driving
#      only the next (antenna diodes aside), that lies within CHAIN_BOX
#      um (half-perimeter of the cells' places) keeps its first buffer
#      alone, which then drives the chain's loads; it takes the smallest
#      of CHAIN_MASTERS whose slew at the loads, on an estimate of the
#      wire (0.2 pF/mm over the half-perimeter of the pins, as in the
#      timing round), stays within CHAIN_SLEW at ss.
#   1c. Core clock balance (flow/clock_balance.tcl): clock tree cells
#      resized on the extraction, so that the latest sinks come earlier and
#      the earliest later, and balancing delay cells in front of the latest
#      sinks taken out; the clock nets that it changed are listed for the
#      check below.
#   1d. The top cell above the latest sink moves toward its late loads
#      (below, step 1d).
#   2. Clock leaves over the slew. A clock net without a non-default rule
#      that has a pin slewing over CLOCK_SLEW at the typical corner, and
#      whose driver is a clock buffer or inverter, has its driver moved to
#      the centre of its loads: in run r22 the clkbuf_16
#      clk_leaf_fit_l1_314 sat at one corner of its 20 flops' box, 136 by
#      174 um, and their clock pins slewed up to 153 ps at tt against
#      sign-off's 150 ps. Its antenna diodes go with the old wire.
#   3. Legalization of the changed cells alone, every other cell locked;
#      the wires of each net whose pins changed or moved are removed, and
#      global and detailed routing run incrementally, as in the timing
#      rounds.
#
# No other net or cell changes; the clock nets' check after the edits stops
# the stage if a clock net other than a moved leaf's or one that the clock
# balance changed has other pins.
# ONYX_MEND_TRIAL=1 stops after the legalization and reports, without
# routing or writing.
set ::mend_dir [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ONYX_MEND_IN).odb
set ::clock_tree_built 1
read_sdc $::env(ONYX_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(ONYX_FLOW)/padding.tcl
set_propagated_clock [all_clocks]
set_thread_count $::env(NUM_CORES)
set scenes {slow typ fast}
foreach scene $scenes {
  read_spef -corner $scene $::env(RESULTS_DIR)/$::env(ONYX_MEND_IN)_$scene.spef
}

set ::block [ord::get_db_block]
set ::dbu [$::block getDbUnitsPerMicron]
set ::CHAIN_LENGTH 3
set ::CHAIN_BOX 100.0
set ::CHAIN_SLEW 0.45
set ::CHAIN_MASTERS {sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_6 sky130_fd_sc_hd__buf_8}
set ::CLOCK_SLEW 0.14
set ::trial [expr {[info exists ::env(ONYX_MEND_TRIAL)] && $::env(ONYX_MEND_TRIAL)}]

proc worst_slack {scene min_max} {
  # The raw call gives seconds.
  return [format %.3f [expr {1e9 * [sta::worst_slack_scene [sta::find_scene $scene] $min_max]}]]
}

proc report_figures {label} {
  set parts {}
  foreach scene $::scenes {
    lappend parts "$scene setup [worst_slack $scene max] hold [worst_slack $scene min]"
  }
  utl::info FLW 1041 "func mode, $label: [join $parts {, }] (ns)"
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set text [sta::redirect_string_end]
  set count [llength [regexp -all -inline -line {\(VIOLATED\)$} $text]]
  utl::info FLW 1042 "$label: $count slew, capacitance and fanout violations at any corner."
  if {$count} {
    puts $text
  }
}

# Slew of a pin at one scene, the later of rise and fall.
proc pin_slew {pin scene} {
  sta::redirect_string_begin
  report_slews -scenes $scene -digits 4 [get_pins $pin]
  set text [sta::redirect_string_end]
  set worst 0.0
  foreach {all value} [regexp -all -inline {[0-9.]+:([0-9.]+)} $text] {
    set worst [expr {max($worst, $value)}]
  }
  return $worst
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc is_diode {inst} {
  return [string match *__diode_* [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
  return [regexp {__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]]
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The cells that a net's input pins belong to, antenna diodes left out.
proc load_cells {net} {
  set cells {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![is_diode [$iterm getInst]]} {
      lappend cells [$iterm getInst]
    }
  }
  return $cells
}

# The buffer that a net drives alone, or NULL.
proc single_buffer_load {net} {
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [llength [$net getBTerms]]} {
    return NULL
  }
  set cells [load_cells $net]
  if {[llength $cells] == 1 && [is_buffer [lindex $cells 0]]} {
    return [lindex $cells 0]
  }
  return NULL
}

proc half_perimeter {points} {
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                 + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::dbu)}]
}

report_figures "before, on the extraction"

# The nets with a non-default rule and their wire on the thin layers, for
# the check after the stage's detailed route.
source [file join $::mend_dir ruled_nets.tcl]
set ::ruled_thin_before [thin_lengths [ruled_nets]]

# Each cell's master and place, each net's pins, and the clock nets.
proc net_pins {net} {
  set ids {}
  foreach iterm [$net getITerms] {
    lappend ids [$iterm getId]
  }
  return [lsort -integer $ids]
}
set cells_before [dict create]
foreach inst [$::block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
}
set nets_before [dict create]
set clocks_before [dict create]
foreach net [$::block getNets] {
  dict set nets_before [$net getName] [net_pins $net]
  if {[$net getSigType] eq "CLOCK"} {
    dict set clocks_before [$net getName] [net_pins $net]
  }
}

# Guides of the clock nets that the incremental global route lays anew
# stay on met3 and met4, as in flow/eco.tcl. (The thin-layer route of the
# scan clock's ruled root net in the replays of this stage, run record r25,
# came with and without this line: from the root to the scan trunk's first
# repeater it runs 680 um west in the band that the ruled trunk nets of
# the correlation branch and others take from the root.)
set_routing_layers -clock met3-met4
global_route -start_incremental

# 1. BUFFER CHAINS
proc find_chains {} {
  set chains {}
  foreach inst [$::block getInsts] {
    if {![is_buffer $inst]} continue
    set in [input_net $inst]
    if {$in eq "NULL" || [output_net $inst] eq "NULL"} continue
    # A chain starts at a buffer that no buffer drives alone.
    set driver [$in getFirstOutput]
    if {$driver ne "NULL" && [is_buffer [$driver getInst]] && [single_buffer_load $in] ne "NULL"} continue
    set chain [list $inst]
    while {[set next [single_buffer_load [output_net [lindex $chain end]]]] ne "NULL"} {
      lappend chain $next
    }
    if {[llength $chain] < $::CHAIN_LENGTH} continue
    set span [half_perimeter [lmap cell $chain {$cell getLocation}]]
    if {$span <= $::CHAIN_BOX} {
      lappend chains [list $chain $span]
    }
  }
  return $chains
}

# Estimated wire capacitance of a net without extraction, as in the timing
# rounds: 0.2 pF/mm over the half-perimeter of its pins.
proc estimate_wire {net} {
  set points {}
  foreach iterm [$net getITerms] {
    lappend points [[$iterm getInst] getLocation]
  }
  set span [half_perimeter $points]
  set_load [expr {2e-4 * $span}] [get_nets [$net getName]]
  return $span
}

proc worst_load_slew {net scene} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set worst [expr {max($worst, [pin_slew [pin_name $iterm] $scene])}]
    }
  }
  return $worst
}

set removed_total 0
foreach entry [find_chains] {
  lassign $entry chain span
  set head [lindex $chain 0]
  set rest [lrange $chain 1 end]
  set names [lmap cell $rest {$cell getName}]
  set head_name [$head getName]
  set last_net [[output_net [lindex $chain end]] getName]
  # The chain's cells after the first go by hand: remove_buffers, with the
  # incremental global route started, joins the routes of the two nets of
  # each buffer and stops on pieces that meet no pin (GRT-0703). The loads
  # of the last net move to the first buffer's output net; the other
  # buffers and their nets are destroyed, and every net that lost or
  # gained a pin is routed again in step 3.
  set head_net [output_net $head]
  set last [$::block findNet $last_net]
  foreach iterm [$last getITerms] {
    if {[$iterm isOutputSignal]} continue
    $iterm disconnect
    $iterm connect $head_net
  }
  foreach bterm [$last getBTerms] {
    $bterm disconnect
    $bterm connect $head_net
  }
  foreach cell $rest {
    set nets [list [input_net $cell] [output_net $cell]]
    odb::dbInst_destroy $cell
    foreach chain_net $nets {
      if {$chain_net ne $head_net && [$::block findNet [$chain_net getName]] ne "NULL"
          && [llength [$chain_net getITerms]] == 0 && [llength [$chain_net getBTerms]] == 0} {
        odb::dbNet_destroy $chain_net
      }
    }
  }
  foreach name $names {
    if {[$::block findInst $name] ne "NULL"} {
      utl::error FLW 1044 "Buffer $name of the chain at $head_name was not removed."
    }
  }
  incr removed_total [llength $names]
  set head [$::block findInst $head_name]
  set net [output_net $head]
  set wire [estimate_wire $net]
  set slew 0.0
  foreach master $::CHAIN_MASTERS {
    replace_cell $head_name $master
    set slew [worst_load_slew $net slow]
    if {$slew <= $::CHAIN_SLEW} break
  }
  utl::info FLW 1045 "Chain of [llength $chain] buffers within [format %.1f $span] um from $head_name to net $last_net: [llength $names] removed; $head_name, now [[$head getMaster] getName], drives [llength [load_cells $net]] loads on net [$net getName] over an estimated [format %.0f $wire] um, slew [format %.3f $slew] ns at ss."
}
utl::info FLW 1046 "$removed_total chained buffers removed."
report_figures "after the chains, on the extraction and wire estimates"


# 1b. DATA NETS OVER THE SLEW ON THE EXTRACTION
# The timing rounds judge the nets that they change on wire estimates, and
# some come out over the SDC's slew limit once routed: on run r22's last
# round, a scan flop's output net in u_lane2 at 0.76 ns and scan_out[0] at
# 0.80 ns at ss, 1,128 um from its repeater (against 0.75 ns). Each
# non-clock net with a pin over SLEW_TARGET on the extraction gets its
# driver resized to the smallest stronger cell of its kind that brings the
# net within SLEW_TARGET; resizing keeps the net's extracted wire. A net
# that no size mends gets a buf_8 repeater halfway to its loads, and both
# halves a wire estimate.
set ::SLEW_TARGET 0.70

proc slow_pins {limit} {
  set_max_transition $limit [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set_max_transition 0.75 [current_design]
  set pins {}
  foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $text] {
    lappend pins $pin
  }
  return [lsort -unique $pins]
}

proc worst_net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set worst [expr {max($worst, [pin_slew [pin_name $iterm] slow])}]
  }
  foreach bterm [$net getBTerms] {
    sta::redirect_string_begin
    report_slews -scenes slow -digits 4 [get_ports [$bterm getName]]
    set text [sta::redirect_string_end]
    foreach {all value} [regexp -all -inline {[0-9.]+:([0-9.]+)} $text] {
      set worst [expr {max($worst, $value)}]
    }
  }
  return $worst
}

# The stronger cells of an instance's kind: same name up to the drive
# suffix, larger drive.
proc stronger_masters {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_([0-9]+)$} $name -> base drive]} {
    return {}
  }
  set found {}
  foreach cell [get_lib_cells */${base}_*] {
    set cell_name [get_name $cell]
    set suffix [string range $cell_name [expr {[string length $base] + 1}] end]
    if {[string is integer -strict $suffix] && $suffix > $drive} {
      set size $suffix
      lappend found [list $size $cell_name]
    }
  }
  return [lmap entry [lsort -integer -index 0 -unique $found] {lindex $entry 1}]
}

proc pin_object {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "" || $pin eq "NULL"} {
    set pin [get_ports -quiet $name]
  }
  return $pin
}

set slew_nets [dict create]
foreach pin [slow_pins $::SLEW_TARGET] {
  set object [get_pins -quiet $pin]
  if {[llength $object] == 1} {
    set net [sta::sta_to_db_net [get_nets -of_objects $object]]
  } elseif {[set port [$::block findBTerm $pin]] ne "NULL"} {
    set net [$port getNet]
  } else {
    utl::error FLW 1057 "Slew report names $pin, which is neither one cell pin nor one port."
  }
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  dict set slew_nets [$net getName] $net
}
set resized 0
set repeated 0
dict for {name net} $slew_nets {
  set before [worst_net_slew $net]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getType] eq "BLOCK"} {
    utl::warn FLW 1058 "$name: slew [format %.3f $before] ns at ss, but a port or macro drives it; left."
    continue
  }
  set inst [$driver getInst]
  set inst_name [$inst getName]
  set old_master [[$inst getMaster] getName]
  set after $before
  foreach master [stronger_masters $inst] {
    replace_cell $inst_name $master
    set after [worst_net_slew $net]
    if {$after <= $::SLEW_TARGET} break
  }
  if {$after <= $::SLEW_TARGET} {
    incr resized
    utl::info FLW 1059 "$name: slew [format %.3f $before] ns at ss; driver $inst_name resized from $old_master to [[$inst getMaster] getName], [format %.3f $after] ns on the extraction."
    continue
  }
  replace_cell $inst_name $old_master
  # A repeater halfway between the driver and the centre of the loads.
  set sx 0.0
  set sy 0.0
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend loads [pin_object [pin_name $iterm]]
      set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
      set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend loads [pin_object [$bterm getName]]
    set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
    set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set count [llength $loads]
  lassign [$inst getLocation] dx dy
  set x [expr {($dx + $sx / $count) / 2.0 / $::dbu}]
  set y [expr {($dy + $sy / $count) / 2.0 / $::dbu}]
  set repeater slew_mend_$repeated
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins $loads \
    -location [list $x $y] -buffer_name $repeater -net_name ${repeater}_net
  set far [$::block findNet ${repeater}_net]
  foreach half [list $net $far] {
    if {[$half getWire] ne "NULL"} {
      odb::dbWire_destroy [$half getWire]
    }
    estimate_wire $half
  }
  incr repeated
  utl::info FLW 1060 "$name: slew [format %.3f $before] ns at ss, over $::SLEW_TARGET ns with every size of $old_master; repeater $repeater at ([format %.1f $x], [format %.1f $y]), estimated [format %.3f [worst_net_slew $net]] and [format %.3f [worst_net_slew $far]] ns."
}
utl::info FLW 1061 "[dict size $slew_nets] data nets over $::SLEW_TARGET ns at ss: $resized drivers resized, $repeated repeaters."
report_figures "after the data-net slew, on the extraction and wire estimates"

# 2. CLOCK LEAVES OVER THE SLEW
# Sign-off judges the clock slew at the clock pins of registers and
# macros, not inside the tree: only nets that reach such pins are taken,
# and only those pins are read.
proc is_sink {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] || [$master getType] eq "BLOCK"}]
}
proc is_clock_driver {inst} {
  return [regexp {__(clkbuf|clkinv|buf|inv)_[0-9]+$} [[$inst getMaster] getName]]
}

# 1c. CORE CLOCK BALANCE
# flow/clock_balance.tcl resizes clock tree cells on the extraction and
# takes out balancing delay cells that make the latest sinks; it returns
# the nets that it changed, which the clock nets' check below passes.
source [file join $::mend_dir clock_branches.tcl]
source [file join $::mend_dir clock_balance.tcl]
set balanced_nets [clock_balance]
report_figures "after the clock balance, on the extraction and wire estimates"
set moved {}
foreach net [$::block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] ne "NULL"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set worst 0.0
  set worst_pin ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![is_sink [$iterm getInst]]} continue
    set slew [pin_slew [pin_name $iterm] typ]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [pin_name $iterm]
    }
  }
  if {$worst <= $::CLOCK_SLEW} continue
  set inst [$driver getInst]
  if {![is_clock_driver $inst]} {
    utl::warn FLW 1047 "[$net getName]: slew [format %.3f $worst] ns at $worst_pin at tt, but its driver [$inst getName] is no buffer or inverter; left."
    continue
  }
  set sx 0.0
  set sy 0.0
  set cells [load_cells $net]
  foreach cell $cells {
    set box [$cell getBBox]
    set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
    set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set count [llength $cells]
  set master [$inst getMaster]
  set x [expr {round($sx / $count - [$master getWidth] / 2.0)}]
  set y [expr {round($sy / $count - [$master getHeight] / 2.0)}]
  lassign [$inst getLocation] old_x old_y
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_diode [$iterm getInst]]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  $inst setLocation $x $y
  lappend moved [$inst getName]
  utl::info FLW 1048 "[$net getName]: slew [format %.3f $worst] ns at $worst_pin at tt; driver [$inst getName] moved from ([expr {$old_x / double($::dbu)}], [expr {$old_y / double($::dbu)}]) to the centre of its $count loads ([expr {$x / double($::dbu)}], [expr {$y / double($::dbu)}]) before legalization."
}
utl::info FLW 1049 "[llength $moved] clock leaf drivers moved."

# 1d. THE LATEST TOP CELL TOWARD ITS LATE LOADS
# A top cell (clk_top_*) stands at the middle of its level-2 loads, placed
# so at the tree stage. Routed, the core clock's latest sinks lay below
# one of them: on run r24's last timing round, clk_top_corr_5 drove four
# level-2 cells over 714 um (half-perimeter) and the latest sink below two
# of them (clk_leaf_corr_l2_21 and _l2_20, 3.929 and 3.880 ns reckoned
# after the balance) was 0.12 ns later than below the other two. The top
# cell above the latest reckoned sink moves to the middle of those of its
# loads whose latest sink lies within TOP_WINDOW of its own latest, when
# they are not all of them; it is legalized and its nets routed again with
# the stage's other changes. On that database (trial t7, run record r25)
# the correlation branch's latest sink came from 4.006 to 3.783 ns at ss
# on the stage's routed result, and the level-2 cells it moved away from
# stayed below it.
set ::TOP_WINDOW 0.10
set top_latest -1e9
set top_name ""
foreach name [dict keys $::cb_parent] {
  if {![string match clk_top_* $name]} continue
  set late [lindex [cb_range [cb_sinks $name]] 1]
  if {$late > $top_latest} {
    set top_latest $late
    set top_name $name
  }
}
if {$top_name ne ""} {
  set inst [$::block findInst $top_name]
  set net [output_net $inst]
  set late_cells {}
  foreach child [dict get $::cb_children $top_name] {
    set late [lindex [cb_range [cb_sinks $child]] 1]
    utl::info FLW 1089 [format "%s: load %s, latest sink %.3f ns (reckoned)." $top_name $child $late]
    if {$late >= $top_latest - $::TOP_WINDOW} {
      lappend late_cells [$::block findInst $child]
    }
  }
  if {[llength $late_cells] < [llength [dict get $::cb_children $top_name]]} {
    set sx 0.0
    set sy 0.0
    foreach cell $late_cells {
      set box [$cell getBBox]
      set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
      set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set master [$inst getMaster]
    set x [expr {round($sx / [llength $late_cells] - [$master getWidth] / 2.0)}]
    set y [expr {round($sy / [llength $late_cells] - [$master getHeight] / 2.0)}]
    lassign [$inst getLocation] old_x old_y
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_diode [$iterm getInst]]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    $inst setLocation $x $y
    lappend moved $top_name
    utl::info FLW 1090 [format "%s (latest sink %.3f ns reckoned) moved from (%.1f, %.1f) to the middle of its %d late loads (%.1f, %.1f) before legalization." \
      $top_name $top_latest [expr {$old_x / double($::dbu)}] [expr {$old_y / double($::dbu)}] [llength $late_cells] \
      [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
  }
}

set changed_clocks 0
dict for {name pins} $clocks_before {
  if {$name in $balanced_nets} continue
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    incr changed_clocks
    utl::warn FLW 1050 "Clock net $name is gone."
    continue
  }
  set driver [$net getFirstOutput]
  set moved_leaf [expr {$driver ne "NULL" && [[$driver getInst] getName] in $moved}]
  if {[net_pins $net] ne $pins && !$moved_leaf} {
    incr changed_clocks
    utl::warn FLW 1050 "Clock net $name changed its pins."
  }
}
if {$changed_clocks} {
  utl::error FLW 1051 "$changed_clocks clock nets changed; this stage changes only the pins of moved clock leaves (their diodes) and the nets of the clock balance."
}

# 3. LEGALIZATION OF THE CHANGED CELLS ALONE
set locked {}
foreach inst [$::block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || $name in $moved} continue
  lassign [dict get $cells_before $name] master x y status
  if {$master eq [[$inst getMaster] getName] && $status eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach name $moved {
  lassign [[$::block findInst $name] getLocation] x y
  utl::info FLW 1052 "$name legalized at ([expr {$x / double($::dbu)}], [expr {$y / double($::dbu)}])."
}

set touched [dict create]
set changed_cells 0
foreach inst [$::block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} continue
  lassign [dict get $cells_before $name] master x y status
  lassign [$inst getLocation] nx ny
  if {$master eq [[$inst getMaster] getName] && $x == $nx && $y == $ny} continue
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$::block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
utl::info FLW 1053 "$changed_cells cells resized or moved; [dict size $touched] nets to route again."
report_figures "after the mends, on the extraction and wire estimates"
report_checks -path_delay max -group_path_count 3 -format end -scenes slow
if {$::trial} {
  utl::info FLW 1054 "Trial: stopped before routing."
  exit 0
}

dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Nets with a non-default rule (the clock trunk's) are laid anew, as in the
# timing rounds (flow/eco_timing.tcl, step 4), and checked after the route
# against their wires on the stage's input (flow/ruled_nets.tcl).
proc clear_ndr_wires {} {
  set count 0
  foreach net [$::block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  utl::info FLW 1055 "Wires of $count nets with a non-default rule removed for routing anew."
}

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_$::env(ONYX_MEND_OUT).rpt
clear_ndr_wires

set route_args [list -output_drc $::env(REPORTS_DIR)/$::env(ONYX_MEND_OUT)_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log -or_seed $::env(OR_SEED) \
  -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5]
route_and_check $route_args [ruled_nets] $::ruled_thin_before
if {![design_is_routed]} {
  utl::error FLW 1056 "The mend left nets unrouted."
}
orfs_write_db $::env(RESULTS_DIR)/$::env(ONYX_MEND_OUT).odb
