# ---------------------------------------------------------------------------
# eco_close.tcl  The top's own steps in a closing pass (ECO_LEVEL_TCL)
# ---------------------------------------------------------------------------
# Sourced by eco.tcl in each pass of the closing repair (close_rounds.sh),
# in place of eco_level.tcl, which it sources first: the same clock repairs
# and repair_timing guard as in the rounds. Then the drivers of slew and
# capacitance misses are sized up, and the antenna misses that a diode
# cannot mend are taken off the report that eco.tcl gives to
# eco_antenna_diodes, and mended by a buffer instead.
#
# A diode mends a gate's antenna ratio only on the metal piece that joins
# it at or below the layer that breaks the rule. On the top, after round 7
# of run T12, u_cfg/part_back[111] (the Q of a station register that feeds
# the next one's SCD beside it, and _0771_/B of the configuration read path
# 207 um east) held eight diodes from the router and from rounds 1 to 7, and
# the SCD pin still read a met1 side area ratio of 896 against 400: the
# router ran the east branch as one 203 um met1 wire from the SCD pin's own
# access, and every diode joined the net through met2. So a pin that breaks
# a rule on a net that holds a diode already, and whose cell has no larger
# size with more gate area (the scan flops' SCD is the same in every size),
# is isolated: the sinks farther than ECO_CLOSE_ISOLATE_REACH from the
# net's driver move to a new buffer (ECO_CLOSE_ISOLATE_BUFFER) placed at
# the driver, so that the long wire is driven by that buffer's output
# diffusion and the pin keeps only the short local wires. eco.tcl routes
# both nets again, since the buffer is a new cell, and the pass's timing
# repair sees the buffer on the parasitics estimated from the placement.
# The pin lookup and diode count below repeat those of eco_antenna_diodes
# (flow/common/eco_antenna.tcl), which is left as the partition's
# signed-off rounds read it.

source [file join [file dirname [info script]] eco_level.tcl]
source $::env(COMMON_TCL_DIR)/eco_antenna.tcl

# The "Net:" blocks of a check_antennas report whose net is not in skip,
# written to path
proc eco_close_filter_report {report path skip} {
  set in [open $report]
  set out [open $path w]
  set keep 1
  while {[gets $in line] >= 0} {
    if {[regexp {^Net:\s+(\S+)} $line -> net]} {
      set keep [expr {$net ni $skip}]
    }
    if {$keep} { puts $out $line }
  }
  close $in
  close $out
}

proc eco_close_isolate {report reach_um buffer_name diode_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_name]
  if {$master eq "NULL"} {
    utl::error FLW 790 "no buffer cell $buffer_name"
  }
  set reach [ord::microns_to_dbu $reach_um]
  set areas [eco_antenna_gate_areas $::env(SC_LEF)]
  set isolated {}
  set count 0
  foreach entry [eco_antenna_pins $report] {
    lassign $entry net_name pin_name factor
    if {$net_name in $isolated} continue
    set net [$block findNet $net_name]
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$net eq "NULL" || $inst eq "NULL"} {
      utl::error FLW 791 "antenna report names $net_name at $pin_name, which the database does not hold"
    }
    # Only where the diode step would not help: a diode on the net already,
    # and no larger gate in the pin's family
    set diodes 0
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq $diode_name} { incr diodes }
    }
    if {!$diodes} continue
    if {[eco_antenna_larger_master $inst [string range $pin_name [expr {$slash + 1}] end] \
           $factor 1.2 $areas] ne ""} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      puts "eco: $pin_name on $net_name: no driving cell pin, left to the diode step"
      continue
    }
    lassign [[$driver getInst] getLocation] dx dy
    set far {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set sink [$iterm getInst]
      if {[[$sink getMaster] getName] eq $diode_name} continue
      lassign [$sink getLocation] sx sy
      if {abs($sx - $dx) + abs($sy - $dy) > $reach} { lappend far $iterm }
    }
    if {![llength $far]} {
      puts "eco: $pin_name on $net_name: no sink farther than $reach_um um from the driver, left to the diode step"
      continue
    }
    # Names that the database holds already are skipped
    # The net is not named as the buffer: the SPEF's name map then gives
    # both one name, and its reader takes the net's nodes for the cell's
    # pins (STA-1652, eco_isolate_0:6 in a trial of this pass on T12)
    while {[$block findInst eco_isolate_$count] ne "NULL" || [$block findNet eco_isolate_${count}_far] ne "NULL"} {
      incr count
    }
    set buffer [odb::dbInst_create $block $master eco_isolate_$count]
    set far_net [odb::dbNet_create $block eco_isolate_${count}_far]
    if {$buffer eq "NULL" || $far_net eq "NULL"} {
      utl::error FLW 792 "buffer eco_isolate_$count could not be created"
    }
    $buffer setLocation $dx $dy
    $buffer setPlacementStatus PLACED
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $far_net
    }
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ne "SIGNAL"} continue
      if {[$mterm getIoType] eq "INPUT"} {
        [$buffer findITerm [$mterm getName]] connect $net
      } else {
        [$buffer findITerm [$mterm getName]] connect $far_net
      }
    }
    puts [format "eco: %s on %s (%d diodes, %.2f times the required ratio): %d sinks beyond %s um moved to buffer %s" \
            $pin_name $net_name $diodes $factor [llength $far] $reach_um [$buffer getName]]
    lappend isolated $net_name
  }
  puts "eco: [llength $isolated] antenna nets isolated by a buffer"
  return $isolated
}

# Slew and capacitance misses on the extracted parasitics, mended by the
# next size of the driving cell. The sizing repair of the rounds does not
# judge slew: after T12's seven rounds u_pair_b/_27516_, a nor2_1, drove
# 26 fF at 0.766 ns against the SDC's 0.75 ns (sign-off of T12; the load
# o21ai_4 had been sized up by a round). A driver that is a port, a macro
# or the largest of its family is reported and left as it is. A second pass
# mends what the first pass's repair brings.
proc eco_close_next_size {inst} {
  set master [$inst getMaster]
  if {![regexp {^(.*_)(\d+)$} [$master getName] -> stem size]} { return "" }
  set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
  set best ""
  set best_size 0
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      if {[string first $stem $name] != 0} continue
      set other [string range $name [string length $stem] end]
      if {![string is integer -strict $other] || $other <= $size} continue
      if {[lsort [lmap mterm [$candidate getMTerms] {$mterm getName}]] ne $pins} continue
      if {$best eq "" || $other < $best_size} {
        set best $candidate
        set best_size $other
      }
    }
  }
  return $best
}

proc eco_close_slew_sizes {} {
  set sized 0
  dict for {name net} [eco_slew_misses 0] {
    set driver [[sta::sta_to_db_net $net] getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
      puts "eco: slew or capacitance miss on $name: driven by a port or macro, left as it is"
      continue
    }
    set inst [$driver getInst]
    set larger [eco_close_next_size $inst]
    if {$larger eq ""} {
      puts "eco: slew or capacitance miss on $name: [[$inst getMaster] getName] has no larger size, left as it is"
      continue
    }
    puts "eco: slew or capacitance miss on $name: [$inst getName] [[$inst getMaster] getName] -> [$larger getName]"
    $inst swapMaster $larger
    incr sized
  }
  puts "eco: $sized drivers of slew or capacitance misses sized up"
}

source $::env(COMMON_TCL_DIR)/eco_slew.tcl
eco_close_slew_sizes

set isolated [eco_close_isolate $::env(ECO_ANTENNA_REPORT) $::env(ECO_CLOSE_ISOLATE_REACH) \
                $::env(ECO_CLOSE_ISOLATE_BUFFER) sky130_fd_sc_hd__diode_2]
# eco.tcl reads ECO_ANTENNA_REPORT after this file: the diode step gets the
# report without the isolated nets
set filtered $::env(REPORTS_DIR)/$::env(ECO_STAGE)_antennas_for_diodes.log
eco_close_filter_report $::env(ECO_ANTENNA_REPORT) $filtered $isolated
set ::env(ECO_ANTENNA_REPORT) $filtered

# Notch outputs: hold against the assembly's reference
# Flat timing counts the partitions' registers in the mean clock arrival
# that the output budgets refer to, so its reference register is clocked
# later than the top's own. On T12-ECO9 at ff that reference was clocked
# at 2.028 ns against 1.74 ns here, and veto[13] missed hold by 0.031 ns
# in flat timing while the top's sign-off read +0.26 ns. The repair below
# therefore sees the notch outputs' min output delay ECO_CLOSE_NOTCH_HOLD
# below the SDC's (a negative min output delay raises the hold
# requirement). Setup at these ports keeps about 5 ns at ss. Sign-off reads
# the SDC as written.
set_output_delay {*}$clk_outside -min [expr {-$::env(ECO_CLOSE_NOTCH_HOLD)}] $notch_outputs
puts "eco: notch outputs repaired for hold $::env(ECO_CLOSE_NOTCH_HOLD) ns beyond the SDC's min output delay"
