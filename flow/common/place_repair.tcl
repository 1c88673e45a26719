# ---------------------------------------------------------------------------
# place_repair.tcl  Setup repair of a placed level at the slow corner
# ---------------------------------------------------------------------------

read_db $::env(ODB_FILE)
read_liberty $::env(LIB_FILE)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Placement leaves the static configuration registers behind chains of
# one-drive buffers, 7 ns deep into the road logic; repair sizes them
repair_design
repair_timing -setup -setup_margin 0.1 -sequence "unbuffer,sizeup,swap,buffer"

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts "RESULT repaired wns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts "RESULT repaired tns [format %.2f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
report_design_area
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 3

write_db $::env(OUT_ODB)
