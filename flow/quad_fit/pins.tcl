# ---------------------------------------------------------------------------
# pins.tcl  Pin plan of the quad_fit partition
# ---------------------------------------------------------------------------

source $::env(COMMON_TCL_DIR)/pins.tcl

# Spans along an edge are given as fractions of the die height, so the plan
# follows the outline.
proc span {low high} {
  set height [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] yMax]]
  list [expr {$low * $height}] [expr {$high * $height}]
}

# Segments on the west edge, seg[0] at the south
place_edge_pins west [port_bits seg] {*}[span 0.01 0.99] met3

# East edge, south to north: candidate, clock and test, configuration. The
# clock pin sits near the middle of the edge, where the top's trunk taps it.
place_edge_pins east [port_bits cand] {*}[span 0.01 0.45] met3

set control {}
foreach name {clk rst_n scan_en scan_in scan_out} {
  lappend control {*}[port_bits $name]
}
place_edge_pins east $control {*}[span 0.48 0.52] met3

set configuration {}
foreach name {cfg_sel cfg_we cfg_addr cfg_wdata cfg_rdata} {
  lappend configuration {*}[port_bits $name]
}
place_edge_pins east $configuration {*}[span 0.55 0.99] met3

# Every port must have a pin now, or the placer would move it later.
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIXED FIRM LOCKED COVER}} {
    utl::error FLW 903 "port [$bterm getName] has no pin"
  }
}
