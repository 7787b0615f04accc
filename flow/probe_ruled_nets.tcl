# PROBE OF THE CHECKS IN flow/ruled_nets.tcl
# Not part of the build. Shows the checks on a routed database and on two
# bad inputs made from it in memory (nothing is written):
#   openroad -no_init -no_splash -exit flow/probe_ruled_nets.tcl
# with PROBE_ODB the routed database to read and, optionally, PROBE_BEFORE
# an earlier routed database of the same netlist whose thin-layer lengths
# are the reference (as a stage's input is for route_and_check).
# Bad input 1: the first load of the first net with a rule is moved 40 um
# east, so that its pin leaves the wire; the check must report that net
# (and the moved cell's own output net, if it carries a rule) open.
# Bad input 2 (with PROBE_BEFORE): nets that have over RULED_THIN_GROWTH um
# more wire on the thin layers than on PROBE_BEFORE are listed; on run
# r24's final database against its mend stage's result this must list
# clk_trunk_corr_net (719 against 42 um).
source [file join [file dirname [file normalize [info script]]] ruled_nets.tcl]

# Nets with a rule in a database: those of the design's block, or of
# the block of another database read beside it.
proc rule_nets_of {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}
set thin_before {}
if {[info exists ::env(PROBE_BEFORE)]} {
  set before_db [odb::dbDatabase_create]
  odb::read_db $before_db $::env(PROBE_BEFORE)
  foreach net [rule_nets_of [[$before_db getChip] getBlock]] {
    dict set thin_before [$net getName] [thin_length $net]
  }
}
read_db $::env(PROBE_ODB)
set nets [ruled_nets]
puts "[llength $nets] nets with a non-default rule."
set open [open_nets $nets]
puts "Open as read: [llength $open] [lmap net $open {$net getName}]"
if {[llength $thin_before]} {
  set grown {}
  foreach net $nets {
    set name [$net getName]
    if {[dict exists $thin_before $name]
        && [thin_length $net] > [dict get $thin_before $name] + $::RULED_THIN_GROWTH} {
      lappend grown [format "%s %.0f um (before %.0f um)" $name [thin_length $net] [dict get $thin_before $name]]
    }
  }
  puts "Grown on the thin layers: [llength $grown] [join $grown {; }]"
}
set net [lindex $nets 0]
foreach iterm [$net getITerms] {
  if {[$iterm isInputSignal]} {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 40 * [[ord::get_db_block] getDbUnitsPerMicron]}] $y
    break
  }
}
set open [open_nets $nets]
puts "Open with [$inst getName] moved 40 um: [llength $open] [lmap net $open {$net getName}]"
