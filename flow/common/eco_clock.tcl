# ---------------------------------------------------------------------------
# eco_clock.tcl  Clock repairs of a round on the routed database
# ---------------------------------------------------------------------------
# Sourced by eco.tcl after the parasitics are read and before the data
# repair. Each procedure returns the names of the nets whose wires must be
# routed again; cells that they add are found by eco.tcl as new cells.

# Far sinks of a leaf net. The tree builder can give one leaf net sinks at
# both ends of a gated clock's spread: clkbuf_3_4__f_u_config/scale_clk
# drove four registers 650 um west of it (run R18-ECO2), whose clock then
# switched in 302 ps at tt against 150 ps. A sink farther than max_um from
# its leaf buffer moves to the nearest net of the same tree and level whose
# buffer is at most half as far, so that it keeps the same number of
# buffers to the root. The tree builder names those nets clknet_leaf_N_TREE
# (the last level) and clknet_L_N__leaf_TREE (level L); a register can hang
# on either. Macros stay where the level's tree script put them.
# A far sink with no such nearer net is reported, and listed in
# ::eco_far_sinks by leaf net name ({iterm x y distance} each) for the
# level's own repairs (ECO_LEVEL_TCL).
proc eco_clock_far_sinks {max_um} {
  set block [ord::get_db_block]
  set limit [ord::microns_to_dbu $max_um]
  set leaves [dict create]
  foreach net [$block getNets] {
    set name [$net getName]
    if {[regexp {^clknet_leaf_\d+_(.+)$} $name -> tree]} {
      set level leaf
    } elseif {![regexp {^clknet_(\d+)_\d+__leaf_(.+)$} $name -> level tree]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match *clkbuf* [[[$driver getInst] getMaster] getName]]} continue
    dict lappend leaves "$tree $level" [list $net [[$driver getInst] getLocation]]
  }
  set rewire {}
  set moved 0
  set ::eco_far_sinks [dict create]
  dict for {tree nets} $leaves {
    foreach entry $nets {
      lassign $entry net location
      lassign $location x y
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
        lassign [$inst getLocation] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$distance <= $limit} continue
        set best ""
        set best_distance $distance
        foreach other $nets {
          lassign $other other_net other_location
          if {$other_net eq $net} continue
          lassign $other_location ox oy
          set d [expr {abs($sx - $ox) + abs($sy - $oy)}]
          if {$d < $best_distance} {
            set best $other_net
            set best_distance $d
          }
        }
        if {$best eq "" || 2 * $best_distance > $distance} {
          utl::warn FLW 770 [format "%s: %.0f um from its leaf buffer, and no nearer leaf of %s" \
            [$inst getName] [ord::dbu_to_microns $distance] $tree]
          dict lappend ::eco_far_sinks [$net getName] [list $iterm $sx $sy $distance]
          continue
        }
        $iterm disconnect
        $iterm connect $best
        lappend rewire [$net getName] [$best getName]
        incr moved
        utl::info FLW 771 [format "%s moved from %s (%.0f um) to %s (%.0f um)" [$inst getName] \
          [$net getName] [ord::dbu_to_microns $distance] [$best getName] [ord::dbu_to_microns $best_distance]]
      }
    }
  }
  puts "eco: $moved clock sinks moved to nearer leaf nets"
  return [lsort -unique $rewire]
}

# Clock pins of the register that a traced pin is on; none for ports,
# clock gates and combinational cells
proc eco_register_clock_pins {pin} {
  if {[$pin is_top_level_port]} {
    return {}
  }
  set cell [get_cells -of_objects $pin]
  set master [[sta::sta_to_db_inst $cell] getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match *dlclkp* [$master getName]]} {
    return {}
  }
  return [get_pins -of_objects $cell -filter "is_clock == 1"]
}

# Port registers clocked early. Sign-off bounds each port register's clock
# arrival to within limit_ns of the mean of its clock's port registers (run
# R18-ECO2: u_config/inverse_store[8][26] 0.367 ns early against 0.30).
# Registers whose data comes from an input port, or whose output reaches an
# output port, through logic only, are the port registers here. One earlier
# than its clock's mean by more than target_ns gets a clock buffer
# (buffer_cell) of its own in front of its clock pin. Late ones are reported
# only. Inputs that match skip_ports (reset and test controls, which reach
# every register) are left out of the trace. A target of "none" reports
# without buffering.
proc eco_clock_port_skew {target_ns limit_ns buffer_cell skip_ports} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    set skip 0
    foreach pattern $skip_ports {
      if {[string match $pattern $name]} { set skip 1 }
    }
    if {!$skip} { lappend inputs $port }
  }
  set pins {}
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat -trace_arcs enabled] \
                      [get_fanin -to [all_outputs] -startpoints_only -flat -trace_arcs enabled]] {
    lappend pins {*}[eco_register_clock_pins $pin]
  }
  set arrivals [dict create]
  set objects [dict create]
  foreach pin [lsort -unique $pins] {
    set clocks [lsort -unique [lmap clock [get_property $pin clocks] {get_full_name $clock}]]
    if {[llength $clocks] != 1} continue
    # The latest arrival is the slow corner's, where sign-off's port skew
    # binds. Before run R20 this was the mean of the earliest and latest,
    # that is of the fast and slow corners together.
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $late]} continue
    dict set arrivals [lindex $clocks 0] [get_full_name $pin] $late
    dict set objects [get_full_name $pin] $pin
  }
  if {![dict size $arrivals]} {
    utl::error FLW 772 "no clocked port register found"
  }
  set buffered 0
  dict for {clock by_pin} $arrivals {
    set values [dict values $by_pin]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    puts [format "eco: clock %s, %d port registers, clock arrival mean %.3f ns, %.3f to %.3f" $clock \
      [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    dict for {name value} $by_pin {
      if {$value > $mean + $limit_ns} {
        utl::warn FLW 773 [format "%s clocked %.3f ns after the port registers' mean" $name [expr {$value - $mean}]]
      }
      if {$target_ns eq "none"} {
        if {$value < $mean - $limit_ns} {
          utl::warn FLW 775 [format "%s clocked %.3f ns before the port registers' mean" $name [expr {$mean - $value}]]
        }
        continue
      }
      if {$value >= $mean - $target_ns} continue
      set pin [dict get $objects $name]
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      lassign [$inst getLocation] x y
      insert_buffer -buffer_cell $buffer_cell -load_pins $pin \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco_port_clock_$buffered -net_name eco_port_clock_net_$buffered
      incr buffered
      utl::info FLW 774 [format "%s clocked %.3f ns before the mean: own %s" $name [expr {$mean - $value}] $buffer_cell]
    }
  }
  puts "eco: $buffered early port registers given a clock buffer"
  return {}
}
