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

# Gate areas of the kit's cell pins (eco_antenna_gate_areas)
source [file dirname [info script]]/eco_antenna.tcl

# The abstract that write_abstract_lef gives has no antenna figures, so the
# top's antenna check and repair could not judge a net into a partition
# input (sign-off's note on T11-ECO7: "not checked, for want of
# ANTENNAGATEAREA in the LEF: the inputs of quad_fit"). Each input pin gets
# the gate area of the cells that it drives inside the level. An input pin
# that the abstract does not hold stops the view.
proc views_antenna_gate_areas {lef_file cell_lef} {
  set areas [eco_antenna_gate_areas $cell_lef]
  set gate [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" && [$bterm getSigType] ne "CLOCK"} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set sum 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set key [list [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]]
      if {[dict exists $areas $key]} { set sum [expr {$sum + [dict get $areas $key]}] }
    }
    if {$sum > 0} { dict set gate [$bterm getName] $sum }
  }
  set file [open $lef_file]
  set text [read $file]
  close $file
  set out {}
  set pin ""
  set added 0
  foreach line [split $text \n] {
    lappend out $line
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} continue
    if {$pin ne "" && [regexp {^\s*DIRECTION\s+INPUT\s*;} $line] && [dict exists $gate $pin]} {
      lappend out [format "    ANTENNAGATEAREA %.4f ;" [dict get $gate $pin]]
      dict unset gate $pin
      incr added
    }
  }
  if {[dict size $gate]} {
    utl::error FLW 790 "[dict size $gate] input pins not found in $lef_file, as [lindex [dict keys $gate] 0]"
  }
  set file [open $lef_file w]
  puts -nonewline $file [join $out \n]
  close $file
  puts "wrote antenna gate areas on $added input pins of $lef_file"
}

if {[info exists ::env(LEF_FILE)]} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF_FILE)
  views_antenna_gate_areas $::env(LEF_FILE) $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
  puts "wrote $::env(LEF_FILE)"
}
