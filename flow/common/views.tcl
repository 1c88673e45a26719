# ---------------------------------------------------------------------------
# views.tcl  Timing view and abstract of a placed level
# ---------------------------------------------------------------------------
# One corner per session: with several corners loaded, every view would get
# the slow corner's clock-to-output.

set level   $::env(LEVEL)
set corner  $::env(CORNER)
set out_dir $::env(VIEWS_DIR)

read_db $::env(ODB_FILE)
read_liberty $::env(LIB_FILE)

# The top adds its own driver at each partition pin, and write_timing_model
# would count the SDC's driving cell into every arc, so it is skipped here.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(SDC_FILE)
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell

# The top applies its own derates to the partition's arcs.
unset_timing_derate

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${level}_${corner} -cell_name $level $out_dir/${level}_${corner}.lib
puts "wrote $out_dir/${level}_${corner}.lib"

if {[info exists ::env(LEF_FILE)]} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF_FILE)
  puts "wrote $::env(LEF_FILE)"
}
