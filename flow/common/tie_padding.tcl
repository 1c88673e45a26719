# ---------------------------------------------------------------------------
# tie_padding.tcl  Space beside tie cells before legalization
# ---------------------------------------------------------------------------

# conb_1 abutting o21ai_0 or and3_1 breaks the kit's npc.2 rule.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
