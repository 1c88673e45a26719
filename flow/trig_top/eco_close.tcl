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
# o21ai_4 had been sized up by a round). A driver that is a port or a macro
# is reported and left as it is, and a net whose driver is the largest of
# its family is split (eco_close_split, below). A second pass mends what
# the first pass's repair brings.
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
      eco_close_split [sta::sta_to_db_net $net] $::env(ECO_CLOSE_SPLIT_BUFFER)
      continue
    }
    puts "eco: slew or capacitance miss on $name: [$inst getName] [[$inst getMaster] getName] -> [$larger getName]"
    $inst swapMaster $larger
    incr sized
  }
  puts "eco: $sized drivers of slew or capacitance misses sized up"
}

# A net whose driver has no larger size is split halfway along: the sinks
# (diodes too) farther from the driver than half the distance to the
# farthest one move to a new buffer (ECO_CLOSE_SPLIT_BUFFER) placed at that
# halfway point, so that each half carries about half the wire's resistance
# and capacitance. On T13, net10675 ran from wire10676, a buf_16 repeater,
# about 900 um to u_pair_a/u_line/u_macro/addr0[5], with 53 antenna diodes
# (195 fF and 2.3 kOhm of wire segments in sign-off's extraction at ss):
# 0.789 ns at the pin at ss against the SDC's 0.75 ns.
proc eco_close_split {net buffer_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_name]
  if {$master eq "NULL"} {
    utl::error FLW 793 "no buffer cell $buffer_name"
  }
  set driver [$net getFirstOutput]
  lassign [eco_close_pin_xy $driver] dx dy
  set sinks {}
  set reach 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [eco_close_pin_xy $iterm] sx sy
    set distance [expr {abs($sx - $dx) + abs($sy - $dy)}]
    lappend sinks [list $iterm $distance]
    if {$distance > $reach} {
      set reach $distance
      set fx $sx
      set fy $sy
    }
  }
  if {$reach == 0} {
    puts "eco: slew or capacitance miss on [$net getName]: no sink away from the driver, left as it is"
    return
  }
  set count 0
  while {[$block findInst eco_split_$count] ne "NULL" || [$block findNet eco_split_${count}_far] ne "NULL"} {
    incr count
  }
  set buffer [odb::dbInst_create $block $master eco_split_$count]
  set far_net [odb::dbNet_create $block eco_split_${count}_far]
  if {$buffer eq "NULL" || $far_net eq "NULL"} {
    utl::error FLW 794 "buffer eco_split_$count could not be created"
  }
  $buffer setLocation [expr {($dx + $fx) / 2}] [expr {($dy + $fy) / 2}]
  $buffer setPlacementStatus PLACED
  set moved 0
  foreach sink $sinks {
    if {[lindex $sink 1] * 2 <= $reach} continue
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $far_net
    incr moved
  }
  eco_close_connect_buffer $buffer $net $far_net
  puts [format "eco: slew or capacitance miss on %s: %s has no larger size; %d of %d sinks beyond %.0f um moved to buffer %s" \
          [$net getName] [[$driver getInst] getName] $moved [llength $sinks] \
          [expr {[ord::dbu_to_microns $reach] / 2.0}] [$buffer getName]]
}

# A pin's location: the middle of its shapes, or else its cell's origin
proc eco_close_pin_xy {iterm} {
  set xy [$iterm getAvgXY]
  if {[lindex $xy 0]} {
    return [lrange $xy 1 2]
  }
  return [[$iterm getInst] getLocation]
}

# A new buffer's signal input on net in, its output on net out
proc eco_close_connect_buffer {buffer in out} {
  foreach mterm [[$buffer getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    if {[$mterm getIoType] eq "INPUT"} {
      [$buffer findITerm [$mterm getName]] connect $in
    } else {
      [$buffer findITerm [$mterm getName]] connect $out
    }
  }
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

# Partition inputs: hold against flat timing
# The top times the partitions by their Liberty views, and at ff those views
# read hold at the configuration inputs up to 0.105 ns better than flat
# timing of both netlists does (T13: u_quad2/cfg_we +0.092 ns in the top's
# sign-off, -0.004 ns flat; at every cfg_* pin of the four partitions the
# view reads 0.073 to 0.105 ns better, at rst_n 0.091 to 0.096, while at the
# seg and scan_in pins it reads 0.21 to 0.30 ns worse). So each partition
# input whose name begins with one of ECO_CLOSE_PARTITION_HOLD_PINS (a
# comma-separated list) and whose
# hold slack over the loaded corners is below ECO_CLOSE_PARTITION_HOLD gets
# a delay cell (ECO_CLOSE_DELAY_CELL) in front of it, placed
# ECO_CLOSE_DELAY_OFFSET um outside the partition's nearest edge. These are
# configuration paths with about 10.5 ns of setup slack at ss. A pass that
# finds the slack above the figure adds nothing.
proc eco_close_partition_hold {threshold prefixes cell_name offset_um} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell_name]
  if {$master eq "NULL"} {
    utl::error FLW 795 "no delay cell $cell_name"
  }
  set offset [ord::microns_to_dbu $offset_um]
  set low {}
  set unread 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins [$inst getName]/*] {
      if {[get_property $pin direction] ne "input"} continue
      set name [get_full_name $pin]
      set port [string range $name [expr {[string last / $name] + 1}] end]
      set listed 0
      foreach prefix [split $prefixes ,] {
        if {[string first $prefix $port] == 0} { set listed 1 }
      }
      if {!$listed} continue
      # An input that the partition does not read (cfg_wdata[16] to [31]:
      # no partition register is wider than 16 bits) ends no path
      set paths [find_timing_paths -path_delay min -to $pin -group_path_count 1]
      if {![llength $paths]} {
        incr unread
        continue
      }
      set slack [get_property [lindex $paths 0] slack]
      if {$slack < $threshold} {
        lappend low [list $inst $port $slack]
      }
    }
  }
  set count 0
  foreach entry $low {
    lassign $entry inst port slack
    set iterm [$inst findITerm $port]
    set net [$iterm getNet]
    if {$iterm eq "NULL" || $net eq "NULL"} {
      utl::error FLW 797 "[$inst getName]/$port is not connected in the database"
    }
    lassign [eco_close_pin_xy $iterm] x y
    set box [$inst getBBox]
    set gaps [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] \
                   [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
    set side [lsearch -exact $gaps [lindex [lsort -integer $gaps] 0]]
    switch $side {
      0 { set x [expr {[$box xMin] - $offset}] }
      1 { set x [expr {[$box xMax] + $offset}] }
      2 { set y [expr {[$box yMin] - $offset}] }
      3 { set y [expr {[$box yMax] + $offset}] }
    }
    while {[$block findInst eco_hold_$count] ne "NULL" || [$block findNet eco_hold_${count}_pin] ne "NULL"} {
      incr count
    }
    set cell [odb::dbInst_create $block $master eco_hold_$count]
    set pin_net [odb::dbNet_create $block eco_hold_${count}_pin]
    if {$cell eq "NULL" || $pin_net eq "NULL"} {
      utl::error FLW 798 "delay cell eco_hold_$count could not be created"
    }
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    $iterm disconnect
    $iterm connect $pin_net
    eco_close_connect_buffer $cell $net $pin_net
    puts [format "eco: %s/%s hold slack %.3f ns: delay cell %s" [$inst getName] $port $slack [$cell getName]]
  }
  puts "eco: [llength $low] partition inputs given a delay cell for hold below $threshold ns ($unread listed inputs end no path)"
}

eco_close_partition_hold $::env(ECO_CLOSE_PARTITION_HOLD) $::env(ECO_CLOSE_PARTITION_HOLD_PINS) \
  $::env(ECO_CLOSE_DELAY_CELL) $::env(ECO_CLOSE_DELAY_OFFSET)
