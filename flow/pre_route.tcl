source $::env(ONYX_FLOW)/padding.tcl

# ROUTING RESOURCES
# Global routing keeps a share of each layer free for the detailed router.
# met1 holds the cells' pins and rails, so it keeps the most; met4 carries
# the long north-south wires and most of the free tracks. The placer reads
# the platform's flat 0.2, so these shares are set here, after placement.
# In run r04 a met2 share of 0.45 left three gcells over capacity, all on
# the top edge of u_derand where its port-1 pins meet the edge channel,
# with 49% of met2 in use overall; 0.35 gives those edges a track more.
foreach {layer share} {met1 0.6 met2 0.35 met3 0.35 met4 0.1} {
  set_global_routing_layer_adjustment $layer $share
}

# RULED NETS
# The nets with a non-default rule (the clock trunk's stages from
# flow/cts.tcl and the tree builder's root nets), named before global
# routing, which can take a rule off a net for congestion (GRT-0273).
# flow/post_route.tcl keeps them out of the antenna repair.
set ::onyx_ruled_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend ::onyx_ruled_nets [$net getName]
  }
}
utl::info FLW 1016 "[llength $::onyx_ruled_nets] nets with a non-default rule before global routing."
