# ---------------------------------------------------------------------------
# eco_antenna.tcl  Diodes for the antenna misses of the previous route
# ---------------------------------------------------------------------------
# Sourced by eco.tcl before the data repair. The router's own antenna round
# after a repair's detailed route stopped on congested guides (DRT-0352, run
# R18), so a round instead reads the antenna report of the route before it
# and puts a diode beside each gate pin that breaks a rule. The diodes are
# new cells, so eco.tcl reroutes their nets with the rest of the round.

# Pins that break a rule, from a check_antennas report: each "Pin:" block
# that holds a "(VIOLATED)" line, with the largest ratio over its required
# ratio in the block. A missing report is an error, an empty one a round with
# nothing to mend.
proc eco_antenna_pins {report} {
  if {![file readable $report]} {
    utl::error FLW 780 "antenna report $report not readable"
  }
  set found [dict create]
  set net ""
  set pin ""
  set ratio ""
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {^Net:\s+(\S+)} $line -> net]} {
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
    } elseif {[regexp {area ratio:\s+(\S+)} $line -> ratio]} {
    } elseif {$pin ne "" && [string match *(VIOLATED)* $line]} {
      if {![regexp {Required ratio:\s+(\S+)} $line -> required] || ![string is double -strict $ratio]} {
        utl::error FLW 784 "antenna report line not understood: $line"
      }
      set factor [expr {$required > 0 ? $ratio / $required : 1e9}]
      set key [list $net $pin]
      if {![dict exists $found $key] || [dict get $found $key] < $factor} {
        dict set found $key $factor
      }
    }
  }
  close $file
  set pins {}
  foreach key [lsort [dict keys $found]] {
    lappend pins [list {*}$key [dict get $found $key]]
  }
  return $pins
}

# Gate areas of the input pins of the kit's cells, from the LEF that the flow
# reads (SC_LEF): a dictionary of master name and pin name.
proc eco_antenna_gate_areas {lef} {
  set areas [dict create]
  set macro ""
  set pin ""
  set file [open $lef]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
      set pin ""
    } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    } elseif {$macro ne "" && $pin ne "" && [regexp {^\s*ANTENNAGATEAREA\s+(\S+)} $line -> area]} {
      dict set areas [list $macro $pin] $area
    }
  }
  close $file
  return $areas
}

# A larger cell of the same function for a gate pin that breaks a rule: the
# kit's cells of one function differ only in the number after the last
# underscore, and a larger one has more gate area on its inputs, which lowers
# every ratio on the net by the same factor. The smallest such cell whose
# gate area on the pin is at least margin times factor times the present one,
# with the same pins; none where no cell of the family has that much (the
# kit's scan flops have the same gate area on SCD in every size).
proc eco_antenna_larger_master {inst pin_name factor margin areas} {
  set master [$inst getMaster]
  set name [$master getName]
  if {![regexp {^(.*_)(\d+)$} $name -> stem size]} { return "" }
  if {![dict exists $areas [list $name $pin_name]]} { return "" }
  set need [expr {[dict get $areas [list $name $pin_name]] * $factor * $margin}]
  set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
  set best ""
  set best_area 0
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set candidate_name [$candidate getName]
      if {[string first $stem $candidate_name] != 0} continue
      set other [string range $candidate_name [string length $stem] end]
      if {![string is integer -strict $other]} continue
      if {$other <= $size} continue
      if {![dict exists $areas [list $candidate_name $pin_name]]} continue
      if {[dict get $areas [list $candidate_name $pin_name]] < $need} continue
      if {[lsort [lmap mterm [$candidate getMTerms] {$mterm getName}]] ne $pins} continue
      set area [expr {[$candidate getWidth] * [$candidate getHeight]}]
      if {$best eq "" || $area < $best_area} {
        set best $candidate
        set best_area $area
      }
    }
  }
  return $best
}

proc eco_antenna_diodes {report diode_master} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $diode_master]
  if {$master eq "NULL"} {
    utl::error FLW 781 "no diode cell $diode_master"
  }
  set diode_pin [lindex [$master getMTerms] 0]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} { set diode_pin $mterm }
  }
  set added 0
  set sized 0
  set areas [eco_antenna_gate_areas $::env(SC_LEF)]
  set ::eco_antenna_count 0
  foreach entry [eco_antenna_pins $report] {
    lassign $entry net_name pin_name factor
    # The report names nets and pins as the database does, brackets escaped
    set net [$block findNet $net_name]
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$net eq "NULL" || $inst eq "NULL"} {
      utl::error FLW 782 "antenna report names $net_name at $pin_name, which the database does not hold"
    }
    # A diode first. A pin whose net has a diode already gets a larger gate
    # instead, where its family has one with the gate area that the ratio
    # asks for and a fifth to spare (net1659 in run R20-ECO5: a buf_2 at
    # 1.35 times its met3 ratio, where a diode had raised the required ratio
    # by 5%). A larger gate moves, so its other nets are routed again as
    # well, and they can break a rule in turn (a buf_4's output net in the
    # study round R20-ECO7a), which a diode does not bring.
    set has_diode 0
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq $diode_master} { set has_diode 1 }
    }
    set larger ""
    if {$has_diode} {
      set larger [eco_antenna_larger_master $inst [string range $pin_name [expr {$slash + 1}] end] \
                    $factor 1.2 $areas]
    }
    if {$larger ne ""} {
      puts [format "eco: %s %s -> %s for a ratio %.2f times the required" $pin_name \
              [[$inst getMaster] getName] [$larger getName] $factor]
      $inst swapMaster $larger
      incr sized
      continue
    }
    # Names that earlier rounds took are skipped
    while {[$block findInst eco_antenna_$::eco_antenna_count] ne "NULL"} {
      incr ::eco_antenna_count
    }
    set diode [odb::dbInst_create $block $master eco_antenna_$::eco_antenna_count]
    if {$diode eq "NULL"} {
      utl::error FLW 783 "diode eco_antenna_$::eco_antenna_count could not be created"
    }
    lassign [$inst getLocation] x y
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm [$diode_pin getName]] connect $net
    incr added
  }
  puts "eco: $added antenna diodes and $sized larger gates from [file tail $report]"
}
