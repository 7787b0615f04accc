source $::env(ONYX_FLOW)/padding.tcl

# ROUTING RESOURCES
# Global routing keeps a share of each layer free for the detailed router.
# met1 holds the cells' pins and rails, so it keeps the most; met4 carries
# the long north-south wires and most of the free tracks. The placer reads
# the platform's flat 0.2, so these shares are set here, after placement.
foreach {layer share} {met1 0.6 met2 0.45 met3 0.35 met4 0.1} {
  set_global_routing_layer_adjustment $layer $share
}
