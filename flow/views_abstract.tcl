# ABSTRACT
read_db $::env(ONYX_VIEWS_ODB)
write_abstract_lef -bloat_occupied_layers $::env(ONYX_VIEWS_LEF)

# NETLISTS
# Masters without a signal pin (fill, tap and decap cells) are left out of
# the logical netlist. The LVS netlist keeps every instance.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(ONYX_VIEWS_NETLIST)
write_verilog -include_pwr_gnd $::env(ONYX_VIEWS_LVS_NETLIST)
