# NET NAMES
# A Verilog netlist cannot hold a cell and a net of the same name (one module
# has one name space), so sign-off could not read the written netlist. The
# clock scripts name their nets apart from their cells; any net that still
# shares a cell's name takes the suffix _net here, before detailed routing,
# with its wiring unchanged. Run r04 renamed 30 clock nets here.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    if {[$block findNet ${name}_net] ne "NULL"} {
      utl::error FLW 952 "Net $name cannot be renamed: ${name}_net exists."
    }
    $net rename ${name}_net
    incr renamed
  }
}
utl::info FLW 951 "$renamed nets renamed apart from the cells of the same name."

# ANTENNAS
# The flow's own pass (SKIP_ANTENNA_REPAIR in config.mk) runs here
# instead, first with no margin, then with a 30% margin on the ratio, which
# leaves room for the wires that detailed routing moves.
#
# The clock nets that carried a non-default rule before global routing
# (flow/pre_route.tcl lists them: the trunk, hub, side and scan trunk
# stages of flow/cts.tcl and the tree builder's root nets) are set aside as special nets while both passes
# run, so that the repair neither checks nor reroutes them, and are back
# to normal before the database is written.
# The repair's own reroute of a net that it gives a diode does not keep
# the clock layer range: on the tree-stage database of this flow the
# stock pass moved clk_scan_root_net from 55 to 1,635 um of met1 and met2
# guides, clk_trunk_corr_1_repeater_net from 28 to 2,332 um and
# clk_trunk_west_net from 28 to 1,159 um, and with the trunk nets set
# aside every one kept its guides (trials r15a to r15d, runs/r15_trials.rst).
# Their antenna rules are then met after detailed routing, where the
# repair adds diodes to routed nets without routing them globally again.
# The antenna checker lists the nets it checks once per session, at its
# first call, so the nets are set aside before the first pass.
#
# A slew repair here (repair_design with a 20% margin on the global-route
# parasitics, before or after the diodes) was tried in run r05 and stopped
# the stage three times: after the antenna repair with EST-0104
# (inconsistent parasitics state), before it with GRT-0029 on a new repair
# buffer's pin. Slew is left to the flow's own repairs.
set trunk_nets {}
foreach name $::onyx_ruled_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet ${name}_net]
  }
  if {$net eq "NULL"} {
    utl::warn FLW 1024 "Net $name, ruled before global routing, is gone."
    continue
  }
  if {![$net isSpecial]} {
    lappend trunk_nets $net
  }
}
if {[llength $trunk_nets] == 0} {
  utl::error FLW 1026 "No ruled clock net found to set aside for the antenna repair."
}
foreach net $trunk_nets {
  $net setSpecial
}
utl::info FLW 1025 "[llength $trunk_nets] ruled clock nets set aside for the antenna repair."
repair_antennas -iterations 5
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
foreach net $trunk_nets {
  $net clearSpecial
}
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
