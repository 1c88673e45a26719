# ---------------------------------------------------------------------------
# cts.tcl  Timing repair of quad_fit on its clock tree
# ---------------------------------------------------------------------------

source $::env(COMMON_TCL_DIR)/slack_report.tcl

# Port budgets on the tree
# The constraints take the registers' mean clock arrival as the port
# reference only once the tree is marked as built, so they are read again.
set ::clock_tree_built 1
source $::env(LEVEL_SDC_FILE)
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
report_corner_slack cts_unrepaired

# Clock root at the pin
# The tree builder puts the root buffers near the middle of their sinks, so
# the port net crossed half the block: 0.21 pF behind the port's buf_2
# model gave a slew of 1.57 ns at the pin, over the kit's 1.5 ns limit (run
# R14's global route). The cells that the port drives move beside its pin;
# the buffers' own nets are the longer ones now, on clkbuf_16 drivers.
set block [ord::get_db_block]
set clk_bterm [$block findBTerm clk]
set clk_box [[lindex [$clk_bterm getBPins] 0] getBBox]
set pin_x [expr {([$clk_box xMin] + [$clk_box xMax]) / 2}]
set pin_y [expr {([$clk_box yMin] + [$clk_box yMax]) / 2}]
set die [$block getDieArea]
set offset 0
foreach iterm [[$clk_bterm getNet] getITerms] {
  set inst [$iterm getInst]
  # Keep 20 um inside the core edge, since the pin is on the east edge
  set x [expr {min($pin_x, [$die xMax] - 20000)}]
  $inst setLocation [expr {$x - 10000}] [expr {$pin_y + $offset}]
  incr offset 2720
  puts "clock root [$inst getName] moved beside pin clk"
}

# Clock gates
# The tree builder leaves a gate's few registers on the gate's own output,
# and sdlclkp_1 gave them a 323 ps transition and 0.45 ns of port register
# skew at the configuration read data (run R16). The largest gate drives
# them instead.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__sdlclkp_1"} {
    replace_cell [$inst getName] sky130_fd_sc_hd__sdlclkp_4
    puts "clock gate [$inst getName] sized to sdlclkp_4"
  }
}
estimate_parasitics -placement

# Slew, capacitance and fanout, then setup and hold
# This is the last repair before routing, so it keeps margins for the routed
# wires: 20% on slew and capacitance, and on setup the 0.6 ns that global
# routing took from the worst paths (run R14 read -1.53 ns at global route
# where this stage had read +0.04 ns with a 0.1 ns margin).
repair_design -slew_margin 20 -cap_margin 20 -match_cell_footprint -verbose
repair_timing_helper -setup_margin 0.6

# Legalization
source $::env(COMMON_TCL_DIR)/tie_padding.tcl
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_corner_slack cts
