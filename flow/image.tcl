# LAYOUT PICTURES
# IMAGE_MODE is placement (cells with the placement-density map), routed
# (cells and signal wires) or congestion (the RUDY routing-demand estimate,
# which the viewer computes from the nets; its map of the global router's
# own usage stays empty in a session that only reads the database). The
# supply nets are dropped from the session's copy, because their straps
# would hide the rest.
read_db $::env(IMAGE_ODB)
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
}
set mode [expr {[info exists ::env(IMAGE_MODE)] ? $::env(IMAGE_MODE) : "placement"}]
set options [list \
  -display_option {Instances/Physical/* false} \
  -display_option {{Misc/Instances/Names} false} \
  -display_option {Tracks/* false}]
switch $mode {
  placement {
    lappend options -display_option {{Heat Maps/Placement Density} true}
  }
  routed {
  }
  congestion {
    lappend options -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} \
      -display_option {Nets/* false} -display_option {Instances/* false}
  }
  default {
    utl::error FLW 950 "IMAGE_MODE $mode is none of placement, routed, congestion."
  }
}
save_image -width 800 {*}$options $::env(IMAGE_PNG)
