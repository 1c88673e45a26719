# ---------------------------------------------------------------------------
# antenna_repair.tcl  Antenna diodes after global routing
# ---------------------------------------------------------------------------

source $::env(COMMON_TCL_DIR)/slack_report.tcl

# The 30% ratio margin leaves room for the wire that detailed routing adds
# to each net, since every repair after it costs another detailed route.
# A level may set fewer rounds than five (ANTENNA_GRT_ITERATIONS).
set rounds 5
if {[info exists ::env(ANTENNA_GRT_ITERATIONS)]} {
  set rounds $::env(ANTENNA_GRT_ITERATIONS)
}
repair_antennas -iterations $rounds -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
global_connect

estimate_parasitics -global_routing
report_corner_slack grt
