# conb_1 abutting some cells (o21ai_0, and3_1) breaks the kit's npc.2 rule.
# A site of padding on each side keeps it apart at every legalization.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
