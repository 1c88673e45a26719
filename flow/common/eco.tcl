# ---------------------------------------------------------------------------
# eco.tcl  Timing repair on the routed database
# ---------------------------------------------------------------------------

# One round: ECO_ODB in the results folder is repaired and written as
# ECO_OUTPUT, on the parasitics that eco_extract.tcl wrote for ECO_STAGE.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_ODB) 5_route.sdc
# The platform's cells that no repair may use, as the flow's own stages set
# them: without this a round's repair put a probe_p_8 (metal shapes on every
# layer) on a wire of the top, and its route shorted to the cell's inside in
# sign-off's LVS (run T11-ECO7, net9830 at wire9831).
set_dont_use $::env(DONT_USE_CELLS)

set ::clock_tree_built 1
source $::env(LEVEL_SDC_FILE)
set_propagated_clock [all_clocks]

# Parasitics extracted in a session of their own (eco_extract.tcl)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_STAGE)_$corner.spef
}

# Cells before the repair
set block [ord::get_db_block]
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair
# Parasitics of the nets that the repair changes are estimated from the
# placement until they are routed again. The incremental global route needs
# the layer reserves of the first one: without them its gcells read as
# overflowed, and it rips up every net that crosses them.
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# Clock repairs first (eco_clock.tcl): early port registers, then sinks far
# from their leaf buffers
source $::env(COMMON_TCL_DIR)/eco_clock.tcl
eco_clock_port_skew $::env(ECO_PORT_SKEW_TARGET) $::env(ECO_PORT_SKEW_LIMIT) $::env(ECO_CLOCK_BUFFER) \
  $::env(ECO_SKEW_SKIP_PORTS)
set clock_rewire [eco_clock_far_sinks $::env(ECO_CLOCK_SINK_DISTANCE)]
# The level's own repairs (ECO_LEVEL_TCL), which add the nets that they
# change to clock_rewire
if {[info exists ::env(ECO_LEVEL_TCL)] && $::env(ECO_LEVEL_TCL) ne ""} {
  source $::env(ECO_LEVEL_TCL)
}

# Diodes for the antenna misses that the route before this round left
source $::env(COMMON_TCL_DIR)/eco_antenna.tcl
eco_antenna_diodes $::env(ECO_ANTENNA_REPORT) sky130_fd_sc_hd__diode_2
# Rounds past the level's repair rounds (ECO_TIMING_REPAIR = 0) only place
# the clock repairs and diodes, so that they reroute few nets besides
# Without a parasitics source the repair plans new and changed nets on wire
# load models (EST-0027), that is with almost no wire. With ECO_ESTIMATE =
# placement they are estimated from the placement instead, and the other
# nets keep their extracted parasitics. On the top (run T10) repair_timing
# then stopped with GRT-0703 after 300 iterations, so the top repairs
# without a source. With ECO_SLEW_LENGTH, the nets that still miss slew or
# capacitance after repair_design are buffered with that wire length limit
# in um (eco_slew.tcl).
# A sizing round (ECO_TIMING_REPAIR = size) repairs setup by cell sizes and
# pin swaps only, and hold: the nets keep their routed wires and extracted
# parasitics, so the repair reads what the next extraction will. On T10 the
# first round's wire buffers (planned without wire) drove routed wires of
# 180 fF at 3.3 ns from a buf_1.
# A design round (ECO_TIMING_REPAIR = design) mends slew and capacitance
# with the new nets estimated from the placement, buffers what is left as
# ECO_SLEW_LENGTH says, and then repairs setup by sizes only, and hold: on
# the top the first round's repair_design, planned with no wire, left wire
# buffers that drove 1 mm routed wires from a buf_1 (run T10-ECO4).
proc eco_repair_design {} {
  repair_design -slew_margin 10 -cap_margin 10 -match_cell_footprint -verbose
  if {[info exists ::env(ECO_SLEW_LENGTH)] && $::env(ECO_SLEW_LENGTH) ne ""} {
    source $::env(COMMON_TCL_DIR)/eco_slew.tcl
    puts "eco: [eco_slew_buffers $::env(ECO_SLEW_LENGTH) 10 1] nets buffered after repair_design"
  }
}
if {$::env(ECO_TIMING_REPAIR) eq "design"} {
  est::set_parasitics_src placement
  eco_repair_design
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 \
    -skip_buffering -skip_gate_cloning -skip_buffer_removal -match_cell_footprint -verbose
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -match_cell_footprint -verbose
} elseif {$::env(ECO_TIMING_REPAIR) eq "size"} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 \
    -skip_buffering -skip_gate_cloning -skip_buffer_removal -match_cell_footprint -verbose
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -match_cell_footprint -verbose
} elseif {$::env(ECO_TIMING_REPAIR)} {
  if {[info exists ::env(ECO_ESTIMATE)] && $::env(ECO_ESTIMATE) eq "placement"} {
    est::set_parasitics_src placement
  }
  eco_repair_design
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 \
    -match_cell_footprint -verbose
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -match_cell_footprint -verbose
} else {
  puts "eco: no timing repair in this round"
}

# Legalization of the new and resized cells only. Tie cells stay movable as
# well: the router's antenna diodes can abut one (run T10,
# u_record/u_mem2/u_macro_33), and detailed_placement restores the padding of
# tie_padding.tcl only around a cell that it may move.
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} continue
  if {[dict exists $before $name] &&
      [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend kept $inst
    }
  }
}
source $::env(COMMON_TCL_DIR)/tie_padding.tcl
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of every net whose pins changed or moved
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq
      [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
foreach name $clock_rewire {
  dict set touched $name [$block findNet $name]
}
set rewired 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rewired
  }
}
puts "eco: [dict size $touched] nets touched, $rewired wires removed"
global_route -end_incremental -allow_congestion

# Detailed routing keeps the wires that nets still have and routes the rest,
# and with no wires left it starts over on the whole block (run R17), so
# that stops here.
set nets 0
set wired 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getITermCount] + [$net getBTermCount] < 2} continue
  incr nets
  if {[$net getWire] ne "NULL"} { incr wired }
}
puts "eco: $wired of $nets signal nets keep their wires"
if {$wired < 0.9 * $nets} {
  utl::error FLW 740 "the repair left $wired of $nets signal nets with wires; detailed routing would start over"
}

# Routing, fill and supplies
set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

# No antenna repair here: the diodes' incremental global route gave guides
# that detailed routing refused (DRT-0352 Input route guides are congested,
# run R18), after the hour that the repair and first route had taken. The
# antenna check reports what the rerouted nets left, and the next round puts
# diodes there (eco_antenna.tcl).
check_antennas -report_file $::env(REPORTS_DIR)/$::env(ECO_STAGE)_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
