# ECO: HOLD, SLEW AND CAPACITANCE ON THE ROUTED ECO DATABASE
# Run by flow.mk after flow/eco.tcl, in a session of its own, in rounds:
# each round reads a routed database (ONYX_TIMING_IN of the eco variant)
# and the extractions of it that flow/eco_extract.tcl wrote
# (ONYX_TIMING_IN's name with _slow, _typ and _fast .spef), repairs it in
# one mode (ONYX_TIMING_MODE, func or shift) and writes ONYX_TIMING_OUT.
# flow/eco.tcl repairs hold and slew on placement estimates of the nets
# that it routes anew; once routed, the correlation branch came out later
# than estimated, and scan links from one branch to another missed hold by
# up to 0.187 ns at sign-off, with 71 pins over the slew limit (run r06).
# Each round repairs them against an extraction of the routed wires and
# changes no clock net:
#
#   1. The mode's SDC at the slow, typical and fast corner, each with the
#      extraction of that corner (the kit's OpenRCX rules, max for slow,
#      nom for typical, min for fast).
#   2. repair_design against the SDC's slew, capacitance and fanout
#      limits, with margins. A net that the repair adds or changes has no
#      extraction, and counts as having no wire: in run r07 six clkbuf_1
#      repeaters were sized so and then drove up to 1.2 mm of routed wire
#      (262 fF against 81 fF). Such nets get an estimate of their wire
#      capacitance from their pins' spread, and repair_design runs again,
#      until no net is left without one. A net whose extracted wire still
#      slews past a tightened limit is then split by a repeater, and a
#      macro output pin loaded over 80% of its limit gets a buffer beside
#      it (2b).
#   3. repair_timing for hold with ECO_HOLD_MARGIN at all three corners.
#   4. Legalization of the new and resized cells alone, every other cell
#      locked; the wires of each net whose pins changed or moved are
#      removed, and global and detailed routing run incrementally.
#
# The first round repairs func mode on 6_0_eco.odb. The second repairs
# shift mode on the first one's routed result, whose extraction then also
# shows the first round's new nets with their wires: in run r07 shift-mode
# hold at ff missed by 0.109 ns on 149 rx link reads, since the stage read
# the func SDC alone. The two modes take a session each, because the port
# budgets' helper of either SDC works in a session with one mode only.
# Clock nets are left alone, but for the func round's balance of the core
# clock's branches (1a): repair_design and repair_timing take no clock net,
# and the check after the edits stops the stage if one changed.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ONYX_TIMING_IN).odb
set ::clock_tree_built 1
set sdc [dict get [dict create func $::env(ONYX_SDC_FILE) shift $::env(ONYX_SHIFT_SDC_FILE)] $::env(ONYX_TIMING_MODE)]
read_sdc $sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(ONYX_FLOW)/padding.tcl
set_propagated_clock [all_clocks]
set_thread_count $::env(NUM_CORES)
set scenes {slow typ fast}

set ::block [ord::get_db_block]
# The margin covers the antenna diodes and reroutes of flow/eco_finish.tcl
# that come after this stage, and the difference between these
# extractions and sign-off's.
set ::ECO_HOLD_MARGIN 0.15

proc worst_slack {scene min_max} {
  # The raw call gives seconds.
  return [format %.3f [expr {1e9 * [sta::worst_slack_scene [sta::find_scene $scene] $min_max]}]]
}

proc report_figures {label} {
  set parts {}
  foreach scene $::scenes {
    lappend parts "$scene setup [worst_slack $scene max] hold [worst_slack $scene min]"
  }
  utl::info FLW 991 "$::env(ONYX_TIMING_MODE) mode, $label: [join $parts {, }] (ns)"
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set text [sta::redirect_string_end]
  utl::info FLW 992 "$label: [llength [regexp -all -inline -line {\(VIOLATED\)$} $text]] slew, capacitance and fanout violations at any corner."
}

# 1. EXTRACTIONS, ONE PER CORNER
foreach scene $scenes {
  read_spef -corner $scene $::env(RESULTS_DIR)/$::env(ONYX_TIMING_IN)_$scene.spef
}
report_figures "before, on the extraction"

# Each cell's master and place, each net's pins, and the clock nets.
set cells_before [dict create]
foreach inst [$::block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
}
proc net_pins {net} {
  set ids {}
  foreach iterm [$net getITerms] {
    lappend ids [$iterm getId]
  }
  return [lsort -integer $ids]
}
set nets_before [dict create]
foreach net [$::block getNets] {
  dict set nets_before [$net getName] [net_pins $net]
}

global_route -start_incremental

# 1a. CORE CLOCK BRANCHES ON THE EXTRACTION (func round)
# The tree stage balances the branches on placement estimates, and routed
# they drift: in run r10 the fit and west branches came out up to 0.44 ns
# later than estimated, and the middle and east taps 0.03 to 0.07 ns
# earlier, so the skew at ss grew from 0.268 to 0.746 ns. On the
# extraction at ss, a branch that came out late loses delay cells in front
# of its first cell, and the others are padded up to the latest branch
# (flow/clock_branches.tcl). The edits touch only the short nets between
# the root mux and the branches' first cells, which are routed again with
# the round's other changes; the shift round's extraction then judges them.
# The step is off unless ONYX_ROUTED_BALANCE is 1: on a copy of run r11
# (trial r11b) it took the skew at ss from 1.090 to 0.574 ns by its own
# reckoning, but the routed result was 1.081 ns (r11 without it: 0.779),
# with the padded cluster branch 0.2 to 0.5 ns later than reckoned.
if {$::env(ONYX_TIMING_MODE) eq "func" && [info exists ::env(ONYX_ROUTED_BALANCE)] && $::env(ONYX_ROUTED_BALANCE)} {
  source $::env(ONYX_FLOW)/clock_branches.tcl
  balance_routed_branches
  report_figures "after the routed clock balance"
  if {[info exists ::env(ONYX_BALANCE_TRIAL)]} {
    exit 0
  }
}

# The clock nets after the balance: the repairs below change none.
set clocks_before [dict create]
foreach net [$::block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    dict set clocks_before [$net getName] [net_pins $net]
  }
}

# 2. SLEW, CAPACITANCE AND FANOUT
# A net whose pins differ from the extracted database's gets a wire
# capacitance from the half-perimeter of its pins at 0.2 pF/mm, the figure
# of the repeaters' routed nets in run r07 (262 fF on about 1.2 mm).
proc pin_names {net} {
  set names {}
  foreach iterm [$net getITerms] {
    lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $names]
}
set extracted [dict create]
foreach net [$::block getNets] {
  dict set extracted [$net getName] [pin_names $net]
}
set estimated [dict create]

proc estimate_wires {} {
  set dbu [$::block getDbUnitsPerMicron]
  set count 0
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set name [$net getName]
    set pins [pin_names $net]
    if {[dict exists $::extracted $name] && [dict get $::extracted $name] eq $pins} continue
    if {[dict exists $::estimated $name] && [dict get $::estimated $name] eq $pins} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [$box xMin]
      lappend ys [$box yMin]
    }
    if {[llength $xs] < 2} continue
    set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                           [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
    set_load [expr {2e-4 * $span}] [get_nets $name]
    dict set ::estimated $name $pins
    incr count
  }
  return $count
}

proc repair_electrical {} {
  repair_design -slew_margin 10 -cap_margin 15
  for {set pass 1} {$pass <= 4} {incr pass} {
    set count [estimate_wires]
    utl::info FLW 1001 "Pass $pass: $count changed nets given a wire estimate."
    if {$count == 0} break
    repair_design -slew_margin 10 -cap_margin 15
  }
}
repair_electrical

# 2a. LONG ROUTED NETS
# repair_design sizes the driver of an extracted net that misses the slew
# limit, and then judges it on its own Steiner estimate, which does not see
# the routed wire's resistance (run r08: 41 data-net pins left over the
# limit at ss). Each non-clock net with a pin still over the tightened limit
# on the extraction gets a repeater on the way to the centroid of its far
# loads, which then drives those loads: halfway, but at most SPLIT_REACH
# from the driver. In run r10 a repeater halfway along a 0.9 mm net left
# the driver (a scan flop of the correlation unit) 430 um of wire, which
# slewed 0.80 to 0.85 ns at ss once routed, after the last round; a buf_8
# drives the longer rest of the wire with a steeper edge than the driver
# does.
set ::SPLIT_SLEW_LIMIT 0.62
set ::SPLIT_REACH 250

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

proc pin_location {object} {
  if {[string match *dbBTerm* $object]} {
    set box [$object getBBox]
  } else {
    set box [[$object getInst] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc split_net {net index} {
  set dbu [$::block getDbUnitsPerMicron]
  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [pin_location $iterm]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver $bterm
    } else {
      lappend loads [list [$bterm getName] [pin_location $bterm]]
    }
  }
  if {$driver eq {} || [llength $loads] == 0} {
    return 0
  }
  lassign [pin_location $driver] dx dy
  set far_distance 0
  foreach load $loads {
    lassign [lindex $load 1] x y
    set far_distance [expr {max($far_distance, abs($x - $dx) + abs($y - $dy))}]
  }
  set far {}
  set sx 0.0
  set sy 0.0
  foreach load $loads {
    lassign [lindex $load 1] x y
    if {abs($x - $dx) + abs($y - $dy) >= 0.5 * $far_distance} {
      lappend far [lindex $load 0]
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
  }
  set count [llength $far]
  set cx [expr {$sx / $count}]
  set cy [expr {$sy / $count}]
  set reach [expr {abs($cx - $dx) + abs($cy - $dy)}]
  set share 0.5
  if {$reach > 0} {
    set share [expr {min(0.5, $::SPLIT_REACH * $dbu / $reach)}]
  }
  # A place on an SRAM is legalized past its far edge: in run r11 the
  # repeater of a correlation flop on the bottom row landed 427 um away,
  # beyond the SRAM above it, where the 250 um rule had put it on the
  # SRAM. The place moves back toward the driver until it clears every
  # macro by 10 um.
  while 1 {
    set x [expr {$dx + ($cx - $dx) * $share}]
    set y [expr {$dy + ($cy - $dy) * $share}]
    if {$share <= 0 || ![on_macro $x $y [expr {10 * $dbu}]]} break
    set share [expr {max(0.0, $share - 0.02)}]
  }
  set x [expr {$x / $dbu}]
  set y [expr {$y / $dbu}]
  # Each load is found by its own name: a Tcl list of names hands get_pins
  # the escaped brackets of names such as u_config/select\[40\]$_DFF_P_,
  # which then match nothing (run r11: 41 and 45 nets of the two rounds
  # were left unsplit, each with an RSZ-3015 warning, and counted as split).
  set pins {}
  foreach load $far {
    set pin [sta::find_pin $load]
    if {$pin eq "" || $pin eq "NULL"} {
      set pin [get_ports -quiet $load]
    }
    if {$pin eq "" || $pin eq "NULL"} {
      utl::error FLW 1021 "Slew split of [$net getName]: load $load not found."
    }
    lappend pins $pin
  }
  set name slew_split_$::env(ONYX_TIMING_MODE)_$index
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins $pins \
    -location [list $x $y] -buffer_name $name -net_name ${name}_net
  return 1
}

# Whether a point (in database units) lies within margin of a macro.
proc on_macro {x y margin} {
  foreach inst $::macros {
    set box [$inst getBBox]
    if {$x > [$box xMin] - $margin && $x < [$box xMax] + $margin &&
        $y > [$box yMin] - $margin && $y < [$box yMax] + $margin} {
      return 1
    }
  }
  return 0
}
set ::macros {}
foreach inst [$::block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend ::macros $inst
  }
}

proc split_long_nets {} {
  set nets [dict create]
  foreach pin [slow_pins $::SPLIT_SLEW_LIMIT] {
    set object [get_pins -quiet $pin]
    if {[llength $object] == 1} {
      set net [get_nets -quiet -of_objects $object]
      if {$net eq {}} continue
      set net [sta::sta_to_db_net $net]
    } elseif {[set port [$::block findBTerm $pin]] ne "NULL"} {
      set net [$port getNet]
    } else {
      utl::error FLW 1003 "Slew report names $pin, which is neither one cell pin nor one port."
    }
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getSigType] eq "CLOCK"} {
      utl::warn FLW 1004 "Clock net [$net getName] over $::SPLIT_SLEW_LIMIT ns at $pin; left to the clock stages."
      continue
    }
    dict set nets [$net getName] $net
  }
  set count 0
  dict for {name net} $nets {
    incr count [split_net $net $count]
  }
  utl::info FLW 1005 "$count routed nets over $::SPLIT_SLEW_LIMIT ns split by a repeater."
  return $count
}
if {[split_long_nets]} {
  repair_electrical
}

# 2b. MACRO OUTPUT LOAD
# The SRAM views limit each output pin to 27.56 fF (max_capacitance).
# repair_design cannot resize a macro, and judges a net on its own
# estimate, not on the routed wire: in run r15 the net of
# u_hist3/u_macro/dout1[25] (108 um of wire to one scan flop and a diode)
# read 30.1 fF at ss at sign-off while this stage left it alone. Each
# macro output pin whose extracted load at any corner is over
# MACRO_LOAD_SHARE of its limit takes a buf_4 beside the pin, just
# outside the macro, which then drives the net's loads, diodes included.
set ::MACRO_LOAD_SHARE 0.8

proc loaded_macro_pins {} {
  set pins {}
  foreach inst $::macros {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set name [$inst getName]/[[$iterm getMTerm] getName]
      set pin [sta::find_pin $name]
      if {$pin eq "" || $pin eq "NULL"} {
        utl::error FLW 1027 "Macro output pin $name not found in the timing graph."
      }
      dict set pins $name $iterm
    }
  }
  # The SDC sets no capacitance limit, so a design limit at the share of
  # the SRAMs' 27.56 fF lists every pin over it; only macro pins are kept,
  # and the limit is lifted again after (1 pF, over every cell's own).
  set_max_capacitance [expr {$::MACRO_LOAD_SHARE * 0.02756}] [current_design]
  sta::redirect_string_begin
  report_check_types -max_capacitance -violators
  set text [sta::redirect_string_end]
  set_max_capacitance 1.0 [current_design]
  set loaded {}
  foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $text] {
    if {[dict exists $pins $pin]} {
      dict set loaded $pin [dict get $pins $pin]
    }
  }
  return $loaded
}

proc buffer_macro_pin {iterm index} {
  set dbu [$::block getDbUnitsPerMicron]
  set macro [[$iterm getInst] getBBox]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set gap [expr {10 * $dbu}]
  set edges [list [expr {$y - [$macro yMin]}] [expr {[$macro yMax] - $y}] \
                  [expr {$x - [$macro xMin]}] [expr {[$macro xMax] - $x}]]
  switch [lsearch -exact $edges [tcl::mathfunc::min {*}$edges]] {
    0 { set y [expr {[$macro yMin] - $gap}] }
    1 { set y [expr {[$macro yMax] + $gap}] }
    2 { set x [expr {[$macro xMin] - $gap}] }
    3 { set x [expr {[$macro xMax] + $gap}] }
  }
  set loads {}
  foreach load [[$iterm getNet] getITerms] {
    if {![$load isInputSignal]} continue
    set name [[$load getInst] getName]/[[$load getMTerm] getName]
    set pin [sta::find_pin $name]
    if {$pin eq "" || $pin eq "NULL"} {
      utl::error FLW 1028 "Macro pin buffer: load $name not found."
    }
    lappend loads $pin
  }
  if {[llength $loads] == 0} {
    return 0
  }
  set name macro_load_$::env(ONYX_TIMING_MODE)_$index
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -load_pins $loads \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name $name -net_name ${name}_net
  return 1
}

set count 0
dict for {name iterm} [loaded_macro_pins] {
  utl::info FLW 1029 "$name: load over [expr {round(100 * $::MACRO_LOAD_SHARE)}]% of 27.56 fF on the extraction."
  incr count [buffer_macro_pin $iterm $count]
}
utl::info FLW 1030 "$count macro output pins given a buffer."
if {$count} {
  repair_electrical
}

# 3. HOLD
# The hold buffers' own nets are estimated and repaired in turn (a trial on
# the clock-tree database: 9 violations before the hold repair, 22 after).
repair_timing -hold -hold_margin $::ECO_HOLD_MARGIN
repair_electrical
report_figures "after the repairs, on the extraction and wire estimates"
report_check_types -max_slew -max_capacitance -max_fanout -violators

set changed_clocks 0
dict for {name pins} $clocks_before {
  set net [$::block findNet $name]
  if {$net eq "NULL" || [net_pins $net] ne $pins} {
    utl::warn FLW 993 "Clock net $name changed in the repair."
    incr changed_clocks
  }
}
if {$changed_clocks} {
  utl::error FLW 994 "$changed_clocks clock nets changed; this stage leaves the clock tree alone."
}

# 4. LEGALIZATION OF NEW AND RESIZED CELLS ALONE
set locked {}
foreach inst [$::block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} continue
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

set new_cells 0
set changed_cells 0
set touched [dict create]
foreach inst [$::block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name]} {
    lassign [dict get $cells_before $name] master x y status
    lassign [$inst getLocation] nx ny
    if {$master eq [[$inst getMaster] getName] && $x == $nx && $y == $ny} continue
    incr changed_cells
  } else {
    incr new_cells
  }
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
utl::info FLW 995 "$new_cells new cells, $changed_cells resized or moved; [dict size $touched] nets to route again."

dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Nets with a non-default rule (the clock trunk's) are laid anew as well:
# a detailed route that leaves them in place can break them (run r06: four
# trunk nets came out open after the antenna repair's reroute, see
# flow/eco_finish.tcl).
proc clear_ndr_wires {} {
  set count 0
  foreach net [$::block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  utl::info FLW 998 "Wires of $count nets with a non-default rule removed for routing anew."
}

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_$::env(ONYX_TIMING_OUT).rpt
clear_ndr_wires

set route_args [list -output_drc $::env(REPORTS_DIR)/$::env(ONYX_TIMING_OUT)_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log -or_seed $::env(OR_SEED) \
  -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5]
detailed_route {*}$route_args
if {![design_is_routed]} {
  utl::error FLW 996 "The timing ECO left nets unrouted."
}
orfs_write_db $::env(RESULTS_DIR)/$::env(ONYX_TIMING_OUT).odb
