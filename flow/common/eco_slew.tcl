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
proc eco_slew_misses {read_margin} {
  # The misses are read from the pins' slacks, not from -violators: that
  # list left out u_config/_2403_/Y in run R20-ECO5, 270.2 fF against a
  # limit of 270.1 fF, which the report prints as a slack of -0.00 pF. A pin
  # counts as a miss when its slack is below read_margin percent of its
  # limit. The pins come in order of slack, so the list is read until the
  # slack passes the largest threshold; a list that ends before that point
  # stops the round.
  set nets [dict create]
  set lines 0
  set clock_lines 0
  foreach check {-max_slew -max_capacitance} {
    set count 2000
    while 1 {
      sta::redirect_string_begin
      report_check_types $check -max_count $count -digits 6 -no_line_splits
      set text [sta::redirect_string_end]
      set rows {}
      foreach line [split $text \n] {
        if {![regexp {\((VIOLATED|MET)\)\s*$} $line]} continue
        if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\((VIOLATED|MET)\)\s*$} $line -> name limit value slack]} {
          utl::error FLW 782 "slew report line not understood: $line"
        }
        lappend rows [list $name $limit $slack]
      }
      set largest 0.0
      foreach row $rows { set largest [expr {max($largest, [lindex $row 1])}] }
      set last [lindex $rows end 2]
      if {[llength $rows] < $count || $last >= $largest * $read_margin / 100.0} break
      if {$count >= 512000} {
        utl::error FLW 785 "$check: the $count worst pins do not reach a slack of $read_margin% of the limit"
      }
      set count [expr {$count * 4}]
    }
    foreach row $rows {
      lassign $row name limit slack
      if {$slack >= $limit * $read_margin / 100.0 && $slack >= 0} continue
      incr lines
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
  }
  if {$clock_lines} {
    utl::warn FLW 784 "$clock_lines slew or capacitance misses on clock nets left to the clock tree"
  }
  utl::info FLW 780 "$lines slew or capacitance misses on [dict size $nets] nets after repair_design"
  return $nets
}

proc eco_slew_buffers {max_length margin {read_margin 0}} {
  set nets [eco_slew_misses $read_margin]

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
