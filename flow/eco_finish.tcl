# ECO: ANTENNAS AND FILL
# Run by flow.mk after flow/eco_mend.tcl, in a session of its own, on its
# routed database (ONYX_FINISH_IN of the eco variant). Rerouted nets can break
# antenna rules again, and the ECO removed the diodes of the clock nets
# that it routed anew, so antennas are checked and repaired with a detailed
# route after each repair, as the flow's own routing stage does; then fill
# cells and supply connections. Writes 6_1_fill.odb, from which the flow's
# final report and GDS steps make 6_final.odb and 6_final.gds.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ONYX_FINISH_IN).odb 6_1_fill.sdc
source $::env(ONYX_FLOW)/padding.tcl
set_thread_count $::env(NUM_CORES)
# The ECO database has none; a routed database of the base flow has them.
remove_fillers

# The antenna repair names each new diode ANTENNA_<n>, counting on from
# the number of diodes in the design, and stops with a segmentation fault
# when that name is taken (run r06: flow/eco.tcl had removed 956 diodes
# from the middle of the numbering). The diodes are numbered 1 to N again
# first, through temporary names, so that the names after N are free.
set block [ord::get_db_block]
set diodes {}
foreach inst [$block getInsts] {
  if {[regexp {^ANTENNA_[0-9]+$} [$inst getName]]} {
    lappend diodes [list [string range [$inst getName] 8 end] $inst]
  }
}
set diodes [lsort -integer -index 0 $diodes]
foreach entry $diodes {
  [lindex $entry 1] rename ANTENNA_renumber_[lindex $entry 0]
}
set index 0
foreach entry $diodes {
  [lindex $entry 1] rename ANTENNA_[incr index]
}
utl::info FLW 983 "$index antenna diodes numbered ANTENNA_1 to ANTENNA_$index."

set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_antenna_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log -or_seed $::env(OR_SEED) \
  -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5]

# The detailed route after an antenna repair reroutes parts of the nets
# with a non-default rule (the clock trunk's) and can leave them open: in
# run r06, four of the 35 such nets, none of which had been given a diode,
# came out in two to four pieces, each missing a met3 or met4 segment
# between a pin's via stack and the trunk wire (a replay of the mend stage's
# result of run r24 with their wires kept gave 26 of 42 such nets in
# pieces). Their wires are removed before each such route, so that the
# router lays them anew along their guides. Laid anew, a net can come out
# off its guide on the thin layers: in run r24 the correlation branch's
# first trunk net, about 770 um, came out with 719 um on met1 and met2
# against 42 um after the mend stage (1,355 against 321 ohm), and every
# correlation sink came 0.089 ns later at ss. Each detailed route is
# therefore followed by route_and_check (flow/ruled_nets.tcl), which lays
# anew the nets with a rule that came out open or further on the thin
# layers than on the stage's input.
source $::env(ONYX_FLOW)/ruled_nets.tcl
proc clear_ndr_wires {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  utl::info FLW 989 "Wires of $count nets with a non-default rule removed for routing anew."
}

# The rule is off every net while the repair runs, and back on before the
# detailed route. In run r12 the repair's incremental global route stopped
# with GRT-0183 (heap underflow in 3D maze routing) on a data net across
# the SRAM u_hist4, right after it had dropped the rule of two clock nets
# for congestion; on a copy of that database it went through with the rule
# off all 54 nets that carried one (and failed the same way with
# -allow_congestion). Left off for the detailed route as well (commit
# 2787ff5), the rule's wires came out open on six trunk nets and broke
# met3 and met4 minimum area (r12 resumed at that commit).
set ruled {}
set ruled_list {}
foreach net [$block getNets] {
  if {[set rule [$net getNonDefaultRule]] ne "NULL"} {
    lappend ruled $net $rule
    lappend ruled_list $net
  }
}
proc set_rules {ruled on} {
  foreach {net rule} $ruled {
    $net setNonDefaultRule [expr {$on ? $rule : "NULL"}]
  }
}
set thin_before [thin_lengths $ruled_list]
set open [open_nets $ruled_list]
if {[llength $open]} {
  utl::error FLW 1080 "[llength $open] nets with a non-default rule are open on the stage's input: [lmap net $open {$net getName}]."
}

# The repair's incremental global route keeps clock nets' guides on met3
# and met4, as the ECO's other stages do (flow/eco.tcl).
set_routing_layers -clock met3-met4
set rounds 0
while {[set violations [check_antennas]] && $rounds < 5} {
  incr rounds
  utl::info FLW 981 "Antenna round $rounds: $violations nets break a rule."
  set_rules $ruled 0
  repair_antennas
  set_rules $ruled 1
  clear_ndr_wires
  route_and_check $route_args $ruled_list $thin_before
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  utl::error FLW 982 "Nets are unrouted after the antenna repair."
}

filler_placement $::env(FILL_CELLS)
check_placement

# global_connect passes over dont_touch cells, which the database no longer
# needs once routed (run r10: the scan clock trunk's three cells were left
# on no supply net, and sign-off's grid and IR checks failed on them).
set kept 0
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    incr kept
  }
}
utl::info FLW 1015 "dont_touch cleared on $kept cells before the supply connection."
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
