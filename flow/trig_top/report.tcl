# ---------------------------------------------------------------------------
# report.tcl  Timing, area and congestion of the placed top
# ---------------------------------------------------------------------------

# Run through ORFS ('make run'), which provides the settings of config.mk.
# REPORT_SDC names the mode's constraints, GROUTE=1 adds one global route.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/[expr {[info exists ::env(REPORT_ODB)] ? $::env(REPORT_ODB) : "3_place.odb"}]
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set mode [file rootname [file tail $::env(REPORT_SDC)]]
set report_dir $::env(REPORTS_DIR)
set routed [expr {[info exists ::env(GROUTE)] && $::env(GROUTE)}]

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

if {$routed} {
  source $::env(FASTROUTE_TCL)
  global_route -congestion_iterations 30 -allow_congestion -verbose \
    -congestion_report_file $report_dir/trig_top_${mode}_congestion.rpt
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# ---------------------------------------------------------------------------
# Timing
# ---------------------------------------------------------------------------

proc figure {name value} {
  puts [format "trig_top %-6s %-28s %s" $::mode $name $value]
}

foreach corner {slow fast} {
  figure "setup_wns_${corner}_ns" [format %.3f [sta::worst_slack -corner $corner -max]]
  figure "setup_tns_${corner}_ns" [format %.3f [sta::total_negative_slack -corner $corner -max]]
  figure "hold_wns_${corner}_ns"  [format %.3f [sta::worst_slack -corner $corner -min]]
}
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $report_dir/trig_top_${mode}_setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 \
  > $report_dir/trig_top_${mode}_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $report_dir/trig_top_${mode}_electrical.rpt
check_setup -verbose > $report_dir/trig_top_${mode}_check_setup.rpt

# Worst endpoints at the slow corner, one line each
set paths [find_timing_paths -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1]
foreach path $paths {
  figure "path" [format "%.3f %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $size}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $size}]
  }
}
figure "placed_cells" $cells
figure "cell_area_um2" [format %.0f $cell_area]
figure "macro_area_um2" [format %.0f $macro_area]
# check_placement stops with an error on the first illegal cell
if {[catch {check_placement -verbose -report_file_name $report_dir/trig_top_check_placement.rpt} message]} {
  figure "placement" "illegal: $message"
} else {
  figure "placement" "legal"
}

set overlaps 0
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      incr overlaps
    }
  }
}
figure "macro_overlaps" $overlaps

# The overflow lines are in the global router's own report, above in the log
