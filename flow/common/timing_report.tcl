# ---------------------------------------------------------------------------
# timing_report.tcl  Setup timing of a placed level at one corner
# ---------------------------------------------------------------------------

read_db $::env(ODB_FILE)
read_liberty $::env(LIB_FILE)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set tag "$::env(MODE) $::env(CORNER)"
puts "RESULT $tag wns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts "RESULT $tag tns [format %.2f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts "RESULT $tag hold_wns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
report_design_area

report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 3
