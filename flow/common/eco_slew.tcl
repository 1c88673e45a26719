# ---------------------------------------------------------------------------
# eco_slew.tcl  Buffering of the nets that still miss slew after repair_design
# ---------------------------------------------------------------------------

# repair_design finds the misses on the extracted parasitics but plans its
# buffers on a Steiner tree of the pins. Around the partition's
# configuration store the routed wires run 3 to 7 times the pins' bounding
# box (u_config/_1482_ in run R18-ECO5: 539 um box, 3,489 um routed, 677 fF
# extracted), so the plan shows no miss and the net is left as it was. Each
# net that still misses is buffered here on its own with a wire length
# limit, which the plan keeps whatever RC it assumes: max_length, or half the
# net's box where that is shorter, so that every such net gets a buffer.
# The nets that are not buffered keep their extracted parasitics; the new
# ones are estimated from the placement until they are routed.
proc eco_slew_buffers {max_length margin} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -max_count 100000 -no_line_splits
  set text [sta::redirect_string_end]

  # Every VIOLATED line names a pin or port; one that is not understood
  # stops the round rather than leave its net unrepaired.
  set nets [dict create]
  set lines 0
  set clock_lines 0
  foreach line [split $text \n] {
    if {![string match {*(VIOLATED)*} $line]} continue
    incr lines
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
      utl::error FLW 782 "slew report line not understood: $line"
    }
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } else {
      # A port: its net by the database, since get_nets takes no port
      set bterm [[ord::get_db_block] findBTerm $name]
      set net [expr {$bterm eq "NULL" ? "" : [get_nets -quiet [[$bterm getNet] getName]]}]
    }
    if {$net eq ""} {
      utl::error FLW 783 "no net found for $name in the slew report"
    }
    # Clock nets are the tree's: a data buffer does not go there.
    if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
      incr clock_lines
      continue
    }
    dict set nets [get_full_name $net] $net
  }
  if {$clock_lines} {
    utl::warn FLW 784 "$clock_lines slew or capacitance misses on clock nets left to the clock tree"
  }
  utl::info FLW 780 "$lines slew or capacitance misses on [dict size $nets] nets after repair_design"

  est::set_parasitics_src placement
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  dict for {name net} $nets {
    set box [[sta::sta_to_db_net $net] getTermBBox]
    set limit [expr {min($max_length, 0.5 * ([$box dx] + [$box dy]) / $dbu)}]
    utl::info FLW 781 [format "%s: %.0f fF, buffered every %.0f um" \
      $name [expr {[$net wire_capacitance [sta::cmd_scene] max] * 1e15}] $limit]
    rsz::repair_net_cmd $net [expr {$limit * 1e-6}] $margin $margin
  }
  return [dict size $nets]
}
