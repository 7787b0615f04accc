# TIMING MODEL OF ONE CORNER
# Only this corner's Liberty is read. With several corners loaded,
# write_timing_model takes the delays of the first for every corner.
source [file join [file dirname [info script]] strict_sdc.tcl]
foreach lib $::env(ONYX_VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(ONYX_VIEWS_ODB)
read_spef $::env(ONYX_VIEWS_SPEF)

# The SDC is the func copy without a driving cell on the clock ports and
# without the output load, which write_timing_model would otherwise count
# into its arcs.
set ::clock_tree_built 1
read_sdc $::env(ONYX_VIEWS_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name $::env(ONYX_VIEWS_LIBRARY) -cell_name onyx_clu $::env(ONYX_VIEWS_OUT)
