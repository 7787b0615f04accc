# ECO ON THE ROUTED DATABASE
# Run by flow.mk (make flow-eco) in a session of its own, on the final
# database of the base flow (6_final.odb) with the base flow's extraction
# (6_final.spef), at the slow, typical and fast corners. It mends what
# sign-off reads only on the routed design and what the flow's repairs at
# placement and global route could not see:
#
#   1. Clock nets that the global router laid on met1 and met2. The
#      platform's clock layer range (met3 to met4) is set at the floorplan
#      and is not in force at global route, so long trunk and branch wires
#      ran on the thin layers (run r05: the correlation gate's trunk net,
#      953 um of 3.0 mm on met1 and met2). Every clock net longer than
#      CLOCK_REROUTE_SPAN is routed again with clock layers met3 to met4.
#      Nets with a non-default rule (the trunk, hub, scan-trunk and
#      tree-root nets that flow/pre_route.tcl lists) are left on their base route:
#      the base flow lays them on met3 and met4 and keeps them out of the
#      antenna repair at global route, and routing them again here only
#      lengthened them (run r15: clk_trunk_west_net went from 1,030 to
#      2,318 um of wire over an 828 um span, and the 639 sinks of the west
#      trunk came 0.24 ns later at ss, which set the skew).
#   2. Clock nets with a pin whose slew at the typical corner is over
#      CLOCK_SLEW lose their antenna diodes and are routed again, but for
#      the nets with a non-default rule, which are reported. A long clock
#      wire into a single SRAM clock pin is treated the same way, since that
#      pin's small gate area breaks the antenna rule on met4 (run r05:
#      clk_sram_hist0_clk1_net).
#   3. repair_design against the SDC's slew, capacitance and fanout limits,
#      with margins, first on the extraction (for the routed wires), then
#      on placement estimates (for the nets that the edits made).
#   4. repair_timing for setup, then for hold with ECO_HOLD_MARGIN, at all
#      three corners (sign-off times hold at tt as well as ss and ff).
#   5. Legalization of the new and resized cells alone, every other cell
#      locked; the wires of each net whose pins changed or moved are
#      removed, and global and detailed routing run incrementally, with
#      antenna repair after each detailed route.
#   6. Fill cells, supply connections, and the database written as
#      6_1_fill.odb of the eco variant, from which the flow's final report
#      and GDS steps make 6_final.odb and 6_final.gds.
#
# ONYX_ECO_TRIAL=1 stops after step 5's legalization and reports, without
# routing or writing.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ONYX_ECO_ODB)
set ::clock_tree_built 1
read_sdc $::env(ONYX_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(ONYX_FLOW)/padding.tcl
set_propagated_clock [all_clocks]
read_spef $::env(ONYX_ECO_SPEF)

set ::block [ord::get_db_block]
set ::dbu [$::block getDbUnitsPerMicron]
set ::CLOCK_REROUTE_SPAN 200.0
set ::CLOCK_SLEW 0.13
set ::SRAM_CLOCK_SPAN 300.0
set ::ECO_HOLD_MARGIN 0.15
set ::trial [expr {[info exists ::env(ONYX_ECO_TRIAL)] && $::env(ONYX_ECO_TRIAL)}]

# FIGURES
proc worst_slack {scene min_max} {
  # The raw call gives seconds.
  return [format %.3f [expr {1e9 * [sta::worst_slack_scene [sta::find_scene $scene] $min_max]}]]
}

proc report_figures {label} {
  set parts {}
  foreach scene {slow typ fast} {
    lappend parts "$scene setup [worst_slack $scene max] hold [worst_slack $scene min]"
  }
  utl::info FLW 971 "$label: [join $parts {, }] (ns)"
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set text [sta::redirect_string_end]
  utl::info FLW 972 "$label: [llength [regexp -all -inline -line {\(VIOLATED\)$} $text]] slew, capacitance and fanout violations at any corner."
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

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

# Length of a net's routed wire on each layer, in um.
proc wire_lengths {net} {
  set lengths [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set last ""
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
        || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
      set layer [[$decoder getLayer] getName]
      set last ""
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne ""} {
        dict incr lengths $layer [expr {abs([lindex $point 0] - [lindex $last 0])
                                       + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getLayer] getName]
    }
  }
  set out [dict create]
  dict for {name length} $lengths {
    dict set out $name [microns $length]
  }
  return $out
}

proc net_span {net} {
  set box [$net getTermBBox]
  return [microns [expr {[$box dx] + [$box dy]}]]
}

# SNAPSHOT
# Each cell's master and place, and each net's pins, before the edits: a
# net whose pins changed or whose cells moved loses its wire afterwards.
proc snapshot {} {
  set cells [dict create]
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
  }
  set nets [dict create]
  foreach net [$::block getNets] {
    set sum 0
    set count 0
    foreach iterm [$net getITerms] {
      incr sum [$iterm getId]
      incr count
    }
    dict set nets [$net getName] "$count $sum"
  }
  return [list $cells $nets]
}

report_figures "before"

remove_fillers
set_routing_layers -clock met3-met4
global_route -start_incremental
lassign [snapshot] ::cells_before ::nets_before

# 1. CLOCK NETS ON THE THIN LAYERS
set ::reroute {}
set thin_total 0.0
set ::ruled_kept {}
proc is_ruled {net} {
  return [expr {[$net getNonDefaultRule] ne "NULL"}]
}
foreach net [$::block getNets] {
  if {[$net getSigType] ne "CLOCK" || [net_span $net] < $::CLOCK_REROUTE_SPAN} continue
  set lengths [wire_lengths $net]
  set thin 0.0
  foreach layer {met1 met2} {
    if {[dict exists $lengths $layer]} {
      set thin [expr {$thin + [dict get $lengths $layer]}]
    }
  }
  if {$thin > 0.1 * [net_span $net]} {
    if {[is_ruled $net]} {
      lappend ::ruled_kept [$net getName]
      utl::info FLW 1031 "[$net getName]: [format %.0f $thin] um of [format %.0f [net_span $net]] um span on met1 and met2, but it carries a non-default rule; kept on its base route."
      continue
    }
    lappend ::reroute $net
    set thin_total [expr {$thin_total + $thin}]
  }
}
utl::info FLW 973 "[llength $::reroute] clock nets longer than $::CLOCK_REROUTE_SPAN um with [format %.0f $thin_total] um on met1 and met2 are routed again on met3 and met4."

# 2. CLOCK SLEW AND LONG SRAM CLOCK WIRES
# The scan clock trunk's cells are dont_touch (flow/cts.tcl), and odb
# refuses to disconnect their pins (ODB-0370). Their flag is cleared for
# the move alone.
proc move_pin {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $kept
}

proc is_diode {iterm} {
  return [string match *__diode_* [[[$iterm getInst] getMaster] getName]]
}

# Input pins of a net; with cells set, antenna diodes left out.
proc load_iterms {net {cells_only 0}} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && !($cells_only && [is_diode $iterm])} {
      lappend loads $iterm
    }
  }
  return $loads
}

# The antenna diodes of a net that is routed again were placed for its old
# wire; they go, and the antenna repair after detailed routing puts back
# what the new wire needs. In run r05 the SRAM clock nets carried up to 93
# diodes each, from the margin pass on their long wires into the SRAMs'
# small clock-pin gates.
set ::diodes_removed 0
proc remove_diodes {net} {
  foreach iterm [$net getITerms] {
    if {[is_diode $iterm]} {
      odb::dbInst_destroy [$iterm getInst]
      incr ::diodes_removed
    }
  }
}

proc is_sram_clock {iterm} {
  return [expr {[[[$iterm getInst] getMaster] getType] eq "BLOCK"}]
}

# Clock nets over the slew are routed again on met3 and met4 without their
# diodes, which adds no stage, and nets with a rule keep their base route.
# No repeater is added: the side branches repeat their long wires at the
# tree stage (flow/cts.tcl), and a repeater on a balanced branch only makes
# its sinks later.
set chosen {}
foreach net [$::block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads [load_iterms $net]
  if {[llength $loads] == 0} continue
  set worst 0.0
  set worst_pin ""
  foreach load $loads {
    set slew [pin_slew [pin_name $load] typ]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [pin_name $load]
    }
  }
  set sinks [load_iterms $net 1]
  if {$worst > $::CLOCK_SLEW} {
    lappend chosen [list [$net getName] "slew [format %.3f $worst] ns at $worst_pin at tt"]
  } elseif {[llength $sinks] == 1 && [is_sram_clock [lindex $sinks 0]]
            && [net_span $net] > $::SRAM_CLOCK_SPAN} {
    lappend chosen [list [$net getName] "[format %.0f [net_span $net]] um of wire into SRAM pin [pin_name [lindex $sinks 0]]"]
  }
}

foreach entry $chosen {
  lassign $entry name reason
  set net [$::block findNet $name]
  if {[is_ruled $net]} {
    lappend ::ruled_kept [$net getName]
    utl::info FLW 1032 "[$net getName]: $reason, but it carries a non-default rule; kept on its base route with its diodes."
    continue
  }
  lappend ::reroute $net
  utl::info FLW 984 "[$net getName]: $reason; routed again on met3 and met4 without its diodes."
}
utl::info FLW 1033 "[llength [lsort -unique $::ruled_kept]] clock nets with a non-default rule kept on their base route."
set ::reroute [lsort -unique $::reroute]
foreach net $::reroute {
  remove_diodes $net
}
utl::info FLW 976 "$::diodes_removed antenna diodes removed from the clock nets that are routed again."

# 3. SLEW, CAPACITANCE AND FANOUT, ON THE EXTRACTION
# The misses of the routed wires are repaired while the extraction stands
# for them.
repair_design -slew_margin 10 -cap_margin 15

# From here on every net takes the placement estimate. The extraction
# holds only for nets that no edit touched, and nets without parasitics
# count as having no wire: in the first run of this stage, repairs on that
# mix (EST-0027) left buffers driving 218 fF against a 101 fF limit and hold
# misses of up to 0.96 ns once routed. Placement estimates read before the
# extraction, so that only touched nets would be estimated, stop
# repair_design with EST-0104 (inconsistent parasitics state). Placement
# estimates see fewer slew misses than the extraction (928 against 1,720
# on the r05 database), since routed wires run longer than estimated.
estimate_parasitics -placement
report_figures "after the clock edits, on placement estimates"

# 3b. The same repair on placement estimates sizes the buffers that the
# first pass added with no wire on their outputs.
repair_design -slew_margin 10 -cap_margin 15

# 4. SETUP AND HOLD
# Hold takes a larger margin than the flow's 0.1 ns, since the repair reads
# placement estimates of wires that are already routed.
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin $::ECO_HOLD_MARGIN

# 5. LEGALIZATION OF NEW AND RESIZED CELLS ALONE
set locked {}
foreach inst [$::block getInsts] {
  set name [$inst getName]
  if {![dict exists $::cells_before $name]} continue
  lassign [dict get $::cells_before $name] master x y status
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
  if {[dict exists $::cells_before $name]} {
    lassign [dict get $::cells_before $name] master x y status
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
  set name [$net getName]
  if {[$net isSpecial]} continue
  set sum 0
  set count 0
  foreach iterm [$net getITerms] {
    incr sum [$iterm getId]
    incr count
  }
  if {![dict exists $::nets_before $name] || [dict get $::nets_before $name] ne "$count $sum"} {
    dict set touched $name $net
  }
}
foreach net $::reroute {
  dict set touched [$net getName] $net
}
utl::info FLW 977 "$new_cells new cells, $changed_cells resized or moved; [dict size $touched] nets to route again."

report_figures "after the edits, on placement estimates"

if {$::trial} {
  utl::info FLW 978 "Trial: stopped before routing."
  exit
}

# Wires of the touched nets go; a net whose cells did not move is made
# dirty for the global router by reconnecting its driver.
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
foreach net $::reroute {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    move_pin $driver $net
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log -or_seed $::env(OR_SEED) \
  -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5]
detailed_route {*}$route_args
if {![design_is_routed]} {
  utl::error FLW 979 "The ECO left nets unrouted."
}

# The routed database goes to flow/eco_finish.tcl, which repairs antennas
# and fills in a session of its own: repair_antennas in this session, after
# antenna diodes had been removed, stopped with a segmentation fault in
# its diode placement (run r06, first attempt).
orfs_write_db $::env(RESULTS_DIR)/6_0_eco.odb

# Clock nets that still run on the thin layers, for the run record. In run
# r06 the session stopped after writing the database with a Tcl error that
# named one of these lengths as a command; the report now runs in a
# procedure of its own and an error in it is reported, not raised.
proc report_thin_clock_wires {nets} {
  set count 0
  foreach net $nets {
    set lengths [wire_lengths $net]
    set thin 0.0
    foreach layer {met1 met2} {
      if {[dict exists $lengths $layer]} {
        set thin [expr {$thin + [dict get $lengths $layer]}]
      }
    }
    if {$thin > 0.1 * [net_span $net]} {
      set rounded [format %.0f $thin]
      utl::warn FLW 980 "[$net getName] still runs $rounded um on met1 and met2."
      incr count
    }
  }
  return $count
}
if {[catch {report_thin_clock_wires $::reroute} result]} {
  utl::warn FLW 987 "The report of clock wires on met1 and met2 stopped: $result"
} else {
  utl::info FLW 988 "$result of [llength $::reroute] rerouted clock nets run over 10% of their span on met1 and met2."
}
