# ECO: EXTRACTION OF ONE CORNER
# Run by flow.mk three times side by side, one session per corner, on the
# routed ECO database (6_0_eco.odb of the eco variant), before
# flow/eco_timing.tcl reads the three results. Environment:
#   ONYX_EXTRACT_ODB    the routed database
#   ONYX_EXTRACT_RULES  the kit's OpenRCX rules of the corner
#                       (rules.openrcx.sky130A.max/nom/min.calibre for the
#                       slow, typical and fast corner)
#   ONYX_EXTRACT_SPEF   the SPEF to write
# The extraction runs in a session of its own, not in the session that
# routes afterwards: the extraction rewrites the database's wires in an
# order that the detailed router then misreads (the first run of
# flow/eco_timing.tcl extracted in its own session and its detailed route
# stopped with DRT-1010, "unsupported non-orthogonal wire", on 44 wires
# that had no slanted segment).
#
# The tech LEF gives the cut layers no resistance, so an extraction
# without these values counts no via resistance. They are the kit's
# nominal contact resistances per cut, in ohms, from the sky130A Magic
# technology file (extract section, "contact" lines: mcon 9300, m2c 4500,
# m3c 3410, via3 3410, via4 380 milliohms).
set cut_ohms {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}
read_db $::env(ONYX_EXTRACT_ODB)
set tech [ord::get_db_tech]
dict for {layer ohms} $cut_ohms {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ONYX_EXTRACT_RULES)
write_spef $::env(ONYX_EXTRACT_SPEF)
