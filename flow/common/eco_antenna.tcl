# ---------------------------------------------------------------------------
# eco_antenna.tcl  Diodes for the antenna misses of the previous route
# ---------------------------------------------------------------------------
# Sourced by eco.tcl before the data repair. The router's own antenna round
# after a repair's detailed route stopped on congested guides (DRT-0352, run
# R18), so a round instead reads the antenna report of the route before it
# and puts a diode beside each gate pin that breaks a rule. The diodes are
# new cells, so eco.tcl reroutes their nets with the rest of the round.

# Pins that break a rule, from a check_antennas report: each "Pin:" block
# that holds a "(VIOLATED)" line. A missing report is an error, an empty one
# a round with nothing to mend.
proc eco_antenna_pins {report} {
  if {![file readable $report]} {
    utl::error FLW 780 "antenna report $report not readable"
  }
  set pins {}
  set net ""
  set pin ""
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {^Net:\s+(\S+)} $line -> net]} {
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
    } elseif {$pin ne "" && [string match *(VIOLATED)* $line]} {
      lappend pins [list $net $pin]
      set pin ""
    }
  }
  close $file
  return [lsort -unique $pins]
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
  set ::eco_antenna_count 0
  foreach entry [eco_antenna_pins $report] {
    lassign $entry net_name pin_name
    # The report names nets and pins as the database does, brackets escaped
    set net [$block findNet $net_name]
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$net eq "NULL" || $inst eq "NULL"} {
      utl::error FLW 782 "antenna report names $net_name at $pin_name, which the database does not hold"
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
  puts "eco: $added antenna diodes from [file tail $report]"
}
