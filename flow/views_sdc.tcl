# CONSTRAINTS OF ONE MODE
# The port budgets refer to a register at the mean clock arrival, which the
# SDC finds on the extracted design. write_sdc resolves it to a pin.
source [file join [file dirname [info script]] strict_sdc.tcl]
foreach lib $::env(ONYX_VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(ONYX_VIEWS_ODB)
read_spef $::env(ONYX_VIEWS_SPEF)

set ::clock_tree_built 1
read_sdc $::env(ONYX_VIEWS_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(ONYX_VIEWS_OUT)
