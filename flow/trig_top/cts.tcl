# ---------------------------------------------------------------------------
# cts.tcl  SRAM clocks, port budgets and repair on the top's tree
# ---------------------------------------------------------------------------

source $::env(COMMON_TCL_DIR)/slack_report.tcl

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ---------------------------------------------------------------------------

# Each pin joins the leaf net of the nearest buffer of its own clock's tree,
# so that the macro is clocked with the registers around it. The tree is
# walked from the port through its buffers; a leaf net drives a register.
proc leaf_nets {port} {
  set leaves {}
  set pending [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set driver [$net getFirstOutput]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {__(clkbuf|buf|clkdlybuf|dlygate)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } else {
        set leaf 1
      }
    }
    if {$leaf && $driver ne "NULL"} {
      lappend leaves [list $net [[$driver getInst] getLocation]]
    } elseif {$leaf} {
      set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
      lappend leaves [list $net [list [$box xMin] [$box yMin]]]
    }
  }
  return $leaves
}

set leaves [leaf_nets clk]
if {![llength $leaves]} {
  utl::error FLW 742 "the clock tree has no leaf buffers"
}
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance Inf
  foreach leaf $leaves {
    lassign $leaf net location
    lassign $location x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  utl::info FLW 743 [format "%s/%s on %s, %.0f um from its buffer" $inst_name $pin_name [$best getName] \
    [ord::dbu_to_microns $best_distance]]
}

# ---------------------------------------------------------------------------
# Clock roots at their pins
# ---------------------------------------------------------------------------

# The tree builder puts the root buffers of the macro and register trees,
# and the first delay buffer, near the middle of their sinks, so the clk
# port net ran up the spine: 0.57 pF behind the port's buf_2 model, 4.3 ns
# of slew and 3.2 ns of delay at the slow corner. The cells that each clock
# port drives move beside its pin, 20 um inside the core on the south edge.
foreach port {clk pclk} {
  set bterm [$block findBTerm $port]
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {[[$block getCoreArea] yMin] + [ord::microns_to_dbu 20]}]
  set offset 0
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    $inst setLocation [expr {$pin_x - [ord::microns_to_dbu 10]}] [expr {$pin_y + $offset}]
    incr offset [ord::microns_to_dbu 5.44]
    utl::info FLW 744 "clock root [$inst getName] moved beside pin $port"
  }
}

# ---------------------------------------------------------------------------
# Port budgets on the tree
# ---------------------------------------------------------------------------

# The constraints count the port budgets from the registers' mean clock
# arrival only once the tree is marked as built, so they are read again.
set ::clock_tree_built 1
source $::env(LEVEL_SDC_FILE)
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
report_corner_slack cts_unrepaired

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

# Last repair before routing: margins for the routed wires, 20% on slew and
# capacitance and TOP_CTS_SETUP_MARGIN on setup
repair_design -slew_margin 20 -cap_margin 20 -match_cell_footprint -verbose
repair_timing_helper -setup_margin $::env(TOP_CTS_SETUP_MARGIN)

source $::env(COMMON_TCL_DIR)/tie_padding.tcl
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_corner_slack cts
