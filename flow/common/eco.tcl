# ---------------------------------------------------------------------------
# eco.tcl  Timing repair on the routed database
# ---------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_routed.odb 5_route.sdc

set ::clock_tree_built 1
source $::env(LEVEL_SDC_FILE)
set_propagated_clock [all_clocks]

# Parasitics extracted in a session of their own (eco_extract.tcl)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_routed_$corner.spef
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
repair_design -slew_margin 10 -cap_margin 10 -match_cell_footprint -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 \
  -match_cell_footprint -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -match_cell_footprint -verbose

# Legalization of the new and resized cells only
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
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
# antenna check reports what the rerouted nets left.
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/5_route_eco.odb
