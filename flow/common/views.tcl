# ---------------------------------------------------------------------------
# views.tcl  Timing view, parasitics and abstract of a level
# ---------------------------------------------------------------------------
# One corner per session: with several corners loaded, every view would get
# the slow corner's clock-to-output.

set level   $::env(LEVEL)
set corner  $::env(CORNER)
set out_dir $::env(VIEWS_DIR)

read_db $::env(ODB_FILE)
read_liberty $::env(LIB_FILE)

# The top adds its own driver at each partition pin, and write_timing_model
# would count the SDC's driving cell, the clock's too, into every arc, so it
# is skipped here.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(SDC_FILE)
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell

# The top applies its own derates to the partition's arcs.
unset_timing_derate

# Parasitics
# A routed level is extracted with the rules of this corner (RCX_RULES) and
# timed on its built tree. A placed one has only estimates and ideal clocks.
if {[info exists ::env(RCX_RULES)]} {
  source [file dirname [info script]]/kit_rc.tcl
  set_kit_cut_resistance
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(SPEF_FILE)
  read_spef $::env(SPEF_FILE)
  set_propagated_clock [all_clocks]
  puts "wrote $::env(SPEF_FILE)"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${level}_${corner} -cell_name $level $out_dir/${level}_${corner}.lib
puts "wrote $out_dir/${level}_${corner}.lib"

if {[info exists ::env(LEF_FILE)]} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF_FILE)
  puts "wrote $::env(LEF_FILE)"
}
