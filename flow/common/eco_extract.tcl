# ---------------------------------------------------------------------------
# eco_extract.tcl  Extracted parasitics of a routed database
# ---------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_ODB) 5_route.sdc
source $::env(COMMON_TCL_DIR)/slack_report.tcl

set ::clock_tree_built 1
source $::env(LEVEL_SDC_FILE)
set_propagated_clock [all_clocks]

# Slow and fast
# Extraction reorders the wires of every net, and detailed routing can no
# longer read some of them (DRT-1010), so it runs in a session of its own
# that writes no database. Each flow corner takes the rules of its own
# corner, slow the maximum and fast the minimum RC, with the kit's via
# resistances.
source $::env(COMMON_TCL_DIR)/kit_rc.tcl
set_kit_cut_resistance
set rcx_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
define_process_corner -ext_model_index 0 X
foreach {corner rules} {slow max fast min} {
  extract_parasitics -ext_model_file $rcx_dir/rules.openrcx.sky130A.$rules.calibre
  write_spef $::env(RESULTS_DIR)/$::env(ECO_STAGE)_$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_STAGE)_$corner.spef
}
report_corner_slack $::env(ECO_STAGE)
