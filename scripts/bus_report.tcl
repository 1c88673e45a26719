# ---------------------------------------------------------------------------
# bus_report.tcl  Length, layers, stations and slack of the top's buses
# ---------------------------------------------------------------------------

set errors 0

proc complain {message} {
  puts "ERROR bus_report: $message"
  incr ::errors
}

proc give_up {message} {
  complain $message
  exit 1
}

foreach name {ODB_FILE SDC_FILE LIB_FILES REPORT_FILE CORNER PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up "$name is not set"
  }
}
set spef ""
if {[info exists ::env(SPEF_FILE)]} {
  set spef $::env(SPEF_FILE)
}
foreach file [list $::env(ODB_FILE) {*}$::env(LIB_FILES) $::env(SDC_FILE) {*}$spef] {
  if {![file readable $file]} {
    give_up "cannot read $file"
  }
}
set corner $::env(CORNER)
set mode [file rootname [file tail $::env(SDC_FILE)]]

# ---------------------------------------------------------------------------
# Buses
# ---------------------------------------------------------------------------
# A bus is a set of anchor pins, one per bit. An anchor that drives its net
# is where the bit starts. An anchor that loads its net is traced back
# through repeaters to its source, and the bit goes on from there only if
# the anchor is a station register. Forward traces pass repeaters and
# station registers and end at destination pins. Pin patterns are
# {instance pin} regular expressions on the database names; PORT stands
# for the top's ports. Instance names keep their escaped brackets, so \M
# ends a register name.
#
# Stages counts the registers of the listed roles on each bit's way:
# source (the bit is launched by a register of the bus), station and
# destination (a receive register or a macro's input register).

set buses {}

proc bus {key label from to args} {
  set bus [dict create key $key label $label from $from to $to \
    anchors {} sources {} stations {} destinations {} stages {} gates 0 scan 0]
  foreach {name value} $args {
    if {![dict exists $bus $name]} {
      give_up "bus $key: unknown field $name"
    }
    dict set bus $name $value
  }
  lappend ::buses $bus
}

foreach quadrant {0 1 2 3} pair {a b a b} {
  bus candidate_q$quadrant "candidate, quadrant $quadrant" "u_quad$quadrant cand" "u_pair_$pair receive registers, line SRAM addr1" \
    anchors      [list [list "^u_quad$quadrant\$" {^cand\[}]] \
    destinations [list [list "^u_pair_$pair/" {^D$}] [list "^u_pair_$pair/u_line/u_macro\$" {^addr1\[}]] \
    stages       {destination}
}

bus records "records" "u_pair_a, u_pair_b receive registers" "record SRAM din0" \
  anchors      {{{^u_record/station_(valid|field)\M} {^D$}}} \
  sources      {{{^u_pair_[ab]/[ab]_\w+_t1\M} {^Q$}}} \
  stations     {{{^u_record/station_(valid|field)\M} {^D$}}} \
  destinations {{{^u_record/u_mem[0-3]/u_macro$} {^din0\[}}} \
  stages       {station} \
  gates        1

bus readout "readout" "record SRAM dout1" "ro_data ports" \
  anchors      {{{^u_record/u_mem[0-3]/u_macro$} {^dout1\[}}} \
  stations     {{{^u_record/(capture|ro_data)\M} {^D$}}} \
  destinations {{PORT {^ro_data\[}}} \
  stages       {station} \
  gates        1

foreach quadrant {0 1 2 3} {
  bus configuration_q$quadrant "configuration, quadrant $quadrant" "u_cfg part registers" "u_quad$quadrant cfg pins" \
    anchors      [list [list "^u_quad$quadrant\$" {^cfg_}]] \
    sources      {{{^u_cfg/(part_sel|g_station[^/]*u_station/part_(we|addr|wdata))\M} {^Q$}}} \
    destinations {{{^u_cfg/g_station[^/]*u_station/back\M} {^D$}}} \
    stages       {source destination}
}

bus scan "scan" "south edge scan ports" "chain ends in the partitions and the top" \
  anchors      {{PORT {^scan_(in|out)\[}}} \
  sources      {{{^u_quad[0-3]$} {^scan_out\[}} {{.} {^Q$}}} \
  destinations {{{^u_quad[0-3]$} {^scan_in\[}} {{.} {^SCD$}}} \
  scan         1

# A pattern given here replaces one bus's anchors, as
# "KEY INSTANCE_PATTERN PIN_PATTERN"
if {[info exists ::env(BUS_ANCHOR_OVERRIDE)] && $::env(BUS_ANCHOR_OVERRIDE) ne ""} {
  lassign $::env(BUS_ANCHOR_OVERRIDE) key instance_pattern pin_pattern
  set index [lsearch -exact [lmap bus $buses {dict get $bus key}] $key]
  if {$index < 0} {
    give_up "BUS_ANCHOR_OVERRIDE names no bus: $key"
  }
  lset buses $index [dict replace [lindex $buses $index] anchors [list [list $instance_pattern $pin_pattern]]]
  puts "bus_report: anchors of $key replaced by {$instance_pattern $pin_pattern}"
}

# ---------------------------------------------------------------------------
# Design, views and constraints
# ---------------------------------------------------------------------------

if {[catch {read_db $::env(ODB_FILE)} message]} {
  give_up "read_db $::env(ODB_FILE): $message"
}
foreach file $::env(LIB_FILES) {
  if {[catch {read_liberty $file} message]} {
    give_up "read_liberty $file: $message"
  }
}

# The constraints count budgets from the mean register arrival once the
# tree is marked as built, which also propagates every clock
set tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT) eq "1"}]
if {$tree_built} {
  set ::clock_tree_built 1
}
if {[catch {read_sdc $::env(SDC_FILE)} message]} {
  give_up "read_sdc $::env(SDC_FILE): $message"
}
if {$tree_built} {
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
}

set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

# Propagated clocks need a tree. Without one, the net at each clock port
# (after its port buffers) loads many register and macro clock pins.
if {$tree_built} {
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} continue
      set net [$bterm getNet]
      for {set depth 0} {$depth < 20} {incr depth} {
        set loads [lmap iterm [$net getITerms] {expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]}}]
        if {[llength $loads] != 1} break
        set inst [[lindex $loads 0] getInst]
        set outputs [lmap iterm [$inst getITerms] {expr {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL" ? $iterm : [continue]}}]
        if {[llength $outputs] != 1} break
        set net [[lindex $outputs 0] getNet]
      }
      set sinks 0
      foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm getIoType] eq "INPUT" && ([$master isBlock] || ([$master isSequential] && [[$iterm getMTerm] getSigType] eq "CLOCK"))} {
          incr sinks
        }
      }
      if {$sinks > 1} {
        give_up "CLOCK_TREE_BUILT is 1, but the net [$net getName] of clock [get_full_name $clock] loads $sinks register and macro clock pins, so there is no tree"
      }
    }
  }
}

# ---------------------------------------------------------------------------
# State of the database and parasitics
# ---------------------------------------------------------------------------
# Routed: signal nets carry wires. Globally routed: they carry guides only.
# Placed: neither, and lengths are the Steiner trees of the placement
# estimate.

set wired 0
set guided 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  if {[$net getWire] ne "NULL"} {
    incr wired
  } elseif {[llength [$net getGuides]]} {
    incr guided
  }
}
if {$wired} {
  set state routed
} elseif {$guided} {
  set state global
} else {
  set state placed
}

source $::env(PLATFORM_DIR)/setRC.tcl
if {$spef ne ""} {
  if {$state eq "placed"} {
    give_up "SPEF_FILE is given for a database that has no routing"
  }
  if {[catch {read_spef $spef} message]} {
    give_up "read_spef $spef: $message"
  }
  set parasitics "extracted ([file tail $spef])"
} elseif {$state eq "placed"} {
  estimate_parasitics -placement
  set parasitics "placement estimate"
} else {
  if {[catch {estimate_parasitics -global_routing} message]} {
    give_up "estimate_parasitics -global_routing: $message"
  }
  set parasitics "global route estimate"
}

# The placement estimate routes every net as a Steiner tree with the
# signal wire's capacitance per unit length, so its length follows from the
# wire capacitance
set scene [sta::cmd_scene]
set signal_capacitance [est::wire_signal_capacitance $scene]
if {$state eq "placed" && $signal_capacitance <= 0} {
  give_up "the signal wire has no capacitance per length, so no Steiner length can be read"
}
puts "bus_report: $state database, parasitics from the $parasitics, mode $mode, corner $corner"

# ---------------------------------------------------------------------------
# Pins and cells
# ---------------------------------------------------------------------------
# A pin is an odb ITerm or BTerm.

proc is_port {pin} {
  return [string match "*_p_odb__dbBTerm" $pin]
}

proc pin_name {pin} {
  if {[is_port $pin]} {
    return [$pin getName]
  }
  return "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
}

# A port drives its net when it is an input; a cell pin when it is an output
proc is_driver {pin} {
  set direction [$pin getIoType]
  if {[is_port $pin]} {
    return [expr {$direction eq "INPUT"}]
  }
  return [expr {$direction eq "OUTPUT"}]
}

proc matches {pin patterns} {
  foreach pattern $patterns {
    lassign $pattern instance_pattern pin_pattern
    if {[is_port $pin]} {
      if {$instance_pattern eq "PORT" && [regexp -- $pin_pattern [$pin getName]]} {
        return 1
      }
    } elseif {$instance_pattern ne "PORT" && [regexp -- $instance_pattern [[$pin getInst] getName]]
              && [regexp -- $pin_pattern [[$pin getMTerm] getName]]} {
      return 1
    }
  }
  return 0
}

# Repeaters are the library's buffers and inverters
set repeater_masters [dict create]
proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  if {![dict exists $::repeater_masters $master]} {
    set cells [get_lib_cells -quiet */$master]
    set repeater 0
    if {[llength $cells]} {
      set cell [lindex $cells 0]
      set repeater [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
    }
    dict set ::repeater_masters $master $repeater
  }
  return [dict get $::repeater_masters $master]
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master isSequential]}]
}

proc signal_pins {inst io_type} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm getIoType] eq $io_type && [$iterm getNet] ne "NULL"} {
      lappend found $iterm
    }
  }
  return $found
}

proc sta_pin {pin} {
  set found [sta::find_pin [pin_name $pin]]
  if {$found eq "NULL" || $found eq ""} {
    give_up "timing graph has no pin [pin_name $pin]"
  }
  return $found
}

# ---------------------------------------------------------------------------
# Wire of one net: length by layer and extent
# ---------------------------------------------------------------------------

set net_cache [dict create]

proc net_wire {net} {
  set name [$net getName]
  if {[dict exists $::net_cache $name]} {
    return [dict get $::net_cache $name]
  }
  set layers [dict create]
  set extent {}
  if {$::state eq "routed"} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      complain "net $name has no routed wire"
    } else {
      # One iterator, path and shape serve every net: deleting them after
      # a net crashed the next net's walk (T09's routed database)
      if {![info exists ::wire_iterator]} {
        set ::wire_iterator [odb::dbWirePathItr]
        set ::wire_path [odb::dbWirePath]
        set ::wire_shape [odb::dbWirePathShape]
      }
      set iterator $::wire_iterator
      set path $::wire_path
      set shape $::wire_shape
      $iterator begin $wire
      while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $shape]} {
          set box [odb::dbWirePathShape_shape_get $shape]
          if {[$box isVia]} continue
          set width  [expr {[$box xMax] - [$box xMin]}]
          set height [expr {[$box yMax] - [$box yMin]}]
          # A segment's rectangle carries half a width of extension at
          # each end, so its length is the long side less the short one
          set length [expr {(max($width, $height) - min($width, $height)) / $::dbu}]
          set layer [[odb::dbWirePathShape_layer_get $shape] getName]
          if {![dict exists $layers $layer]} {
            dict set layers $layer 0.0
          }
          dict set layers $layer [expr {[dict get $layers $layer] + $length}]
          set extent [grow $extent [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  } elseif {$::state eq "global"} {
    set guides [$net getGuides]
    if {![llength $guides]} {
      complain "net $name has no global route"
    }
    # Guides span whole gcells, so a guide of n gcells stands for n - 1
    # gcell pitches of wire between gcell centres. Vias count nothing.
    foreach guide $guides {
      set box [$guide getBox]
      set width  [expr {[$box xMax] - [$box xMin]}]
      set height [expr {[$box yMax] - [$box yMin]}]
      set layer [[$guide getLayer] getName]
      if {![dict exists $layers $layer]} {
        dict set layers $layer 0.0
      }
      dict set layers $layer [expr {[dict get $layers $layer] + (max($width, $height) - min($width, $height)) / $::dbu}]
      set extent [grow $extent [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  } else {
    set sta_net [sta::find_net $name]
    if {$sta_net eq "NULL" || $sta_net eq ""} {
      give_up "timing graph has no net $name"
    }
    set capacitance [$sta_net wire_capacitance $::scene max]
    dict set layers placement [expr {$capacitance / $::signal_capacitance * 1e6}]
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] valid x y
      if {$valid} {
        set extent [grow $extent $x $y $x $y]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set extent [grow $extent [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set length 0.0
  dict for {layer value} $layers {
    set length [expr {$length + $value}]
  }
  set result [dict create length $length layers $layers extent $extent]
  dict set ::net_cache $name $result
  return $result
}

proc grow {extent x_min y_min x_max y_max} {
  if {![llength $extent]} {
    return [list $x_min $y_min $x_max $y_max]
  }
  lassign $extent a b c d
  return [list [expr {min($a, $x_min)}] [expr {min($b, $y_min)}] [expr {max($c, $x_max)}] [expr {max($d, $y_max)}]]
}

# ---------------------------------------------------------------------------
# Tracing one bit
# ---------------------------------------------------------------------------
# The bit's record: nets (the wire it uses), ends {pin stages length},
# checked (pins whose slack counts), repeaters, sources.

proc add_net {net} {
  dict set ::bit nets [$net getName] $net
}

# Pins on a net that the bit goes on to. Clock pins never, scan pins only
# on the scan bus.
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set mterm [[$iterm getMTerm] getName]
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || $mterm in {CLK CLK_N}} continue
    if {!$::bus_scan && $mterm in {SCD SCE}} continue
    lappend loads $iterm
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads $bterm
    }
  }
  return $loads
}

# Whether a gate's output reaches a station or destination through
# repeaters alone, so that the gate belongs to the bus
proc reaches_bus {net depth} {
  if {$depth > 64} {
    return 0
  }
  foreach load [net_loads $net] {
    if {[matches $load $::bus_stations] || [matches $load $::bus_destinations]} {
      return 1
    }
    if {![is_port $load] && [is_repeater [$load getInst]]} {
      foreach output [signal_pins [$load getInst] OUTPUT] {
        if {[reaches_bus [$output getNet] [expr {$depth + 1}]]} {
          return 1
        }
      }
    }
  }
  return 0
}

proc trace_forward {net stages length depth} {
  if {$depth > 64} {
    complain "$::bit_name: more than 64 nets in a row from [$net getName]"
    return
  }
  add_net $net
  set length [expr {$length + [dict get [net_wire $net] length]}]
  foreach load [net_loads $net] {
    if {[matches $load $::bus_destinations]} {
      set reached $stages
      if {"destination" in $::bus_stages && ([is_port $load] || [is_register [$load getInst]] || [[[$load getInst] getMaster] isBlock])} {
        incr reached
      }
      dict lappend ::bit ends [list $load $reached $length]
      dict lappend ::bit checked $load
      continue
    }
    if {[is_port $load]} continue
    set inst [$load getInst]
    if {[matches $load $::bus_stations]} {
      if {![is_register $inst]} {
        complain "$::bit_name: station pin [pin_name $load] is not on a register"
        continue
      }
      dict lappend ::bit checked $load
      dict set ::bit registers [$inst getName] 1
      set next [expr {$stages + ("station" in $::bus_stages)}]
      foreach output [signal_pins $inst OUTPUT] {
        dict lappend ::bit starts $output
        trace_forward [$output getNet] $next $length [expr {$depth + 1}]
      }
    } elseif {[is_repeater $inst]} {
      dict set ::bit repeaters [$inst getName] 1
      foreach output [signal_pins $inst OUTPUT] {
        trace_forward [$output getNet] $stages $length [expr {$depth + 1}]
      }
    } elseif {$::bus_gates && ![is_register $inst] && ![[$inst getMaster] isBlock]} {
      foreach output [signal_pins $inst OUTPUT] {
        if {[reaches_bus [$output getNet] 0]} {
          trace_forward [$output getNet] $stages $length [expr {$depth + 1}]
        }
      }
    }
  }
}

# From a loaded anchor back through repeaters to the pin that drives it.
# Returns {source length}.
proc trace_back {pin} {
  set length 0.0
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$pin getNet]
    add_net $net
    set length [expr {$length + [dict get [net_wire $net] length]}]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set driver $bterm
      }
    }
    if {$driver eq ""} {
      complain "$::bit_name: net [$net getName] has no driver"
      return [list "" $length]
    }
    if {[is_port $driver] || ![is_repeater [$driver getInst]]} {
      return [list $driver $length]
    }
    dict set ::bit repeaters [[$driver getInst] getName] 1
    set inputs [signal_pins [$driver getInst] INPUT]
    if {[llength $inputs] != 1} {
      complain "$::bit_name: repeater [[$driver getInst] getName] has [llength $inputs] connected inputs"
      return [list "" $length]
    }
    set pin [lindex $inputs 0]
  }
  complain "$::bit_name: more than 64 repeaters in a row"
  return [list "" $length]
}

proc trace_bit {anchor} {
  set ::bit [dict create nets {} ends {} checked {} starts {} repeaters {} registers {} source "" unused 0]
  set net [$anchor getNet]
  if {$net eq "NULL"} {
    dict set ::bit unused 1
    return $::bit
  }

  # A driving anchor starts the bit
  if {[is_driver $anchor]} {
    dict set ::bit source $anchor
    dict lappend ::bit starts $anchor
    if {![llength [net_loads $net]]} {
      dict set ::bit unused 1
      return $::bit
    }
    set stages [expr {"source" in $::bus_stages && ![is_port $anchor] && [is_register [$anchor getInst]]}]
    if {![is_port $anchor] && [is_register [$anchor getInst]]} {
      dict set ::bit registers [[$anchor getInst] getName] 1
    }
    trace_forward $net $stages 0.0 0
    return $::bit
  }

  # A loaded anchor is reached from its source
  lassign [trace_back $anchor] source back_length
  if {$source eq ""} {
    return $::bit
  }
  dict set ::bit source $source
  dict lappend ::bit starts $source
  if {![matches $source $::bus_sources]} {
    complain "$::bit_name: driven by [pin_name $source], which is no source of the bus"
    return $::bit
  }
  dict lappend ::bit checked $anchor
  set stages [expr {"source" in $::bus_stages && ![is_port $source] && [is_register [$source getInst]]}]
  if {![is_port $source] && [is_register [$source getInst]]} {
    dict set ::bit registers [[$source getInst] getName] 1
  }
  if {![matches $anchor $::bus_stations]} {
    dict lappend ::bit ends [list $anchor $stages $back_length]
    return $::bit
  }
  set inst [$anchor getInst]
  if {![is_register $inst]} {
    complain "$::bit_name: station pin [pin_name $anchor] is not on a register"
    return $::bit
  }
  dict set ::bit registers [$inst getName] 1
  set stages [expr {$stages + ("station" in $::bus_stages)}]
  foreach output [signal_pins $inst OUTPUT] {
    dict lappend ::bit starts $output
    trace_forward [$output getNet] $stages $back_length 0
  }
  return $::bit
}

# ---------------------------------------------------------------------------
# Anchors
# ---------------------------------------------------------------------------

proc find_anchors {patterns} {
  set found {}
  foreach pattern $patterns {
    lassign $pattern instance_pattern pin_pattern
    if {$instance_pattern eq "PORT"} {
      foreach bterm [$::block getBTerms] {
        if {[regexp -- $pin_pattern [$bterm getName]]} {
          lappend found $bterm
        }
      }
      continue
    }
    foreach inst [$::block getInsts] {
      if {![regexp -- $instance_pattern [$inst getName]]} continue
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {[regexp -- $pin_pattern [[$iterm getMTerm] getName]]} {
          lappend found $iterm
        }
      }
    }
  }
  return $found
}

# ---------------------------------------------------------------------------
# Measurement of each bus
# ---------------------------------------------------------------------------

proc format_number {value digits} {
  set text [format "%.${digits}f" $value]
  regexp {^(-?)(\d+)(.*)$} $text -> sign whole rest
  while {[regexp {^(\d+)(\d{3})} $whole -> head tail]} {
    set whole "$head,$tail"
  }
  return "$sign$whole$rest"
}

proc slack_of {pin} {
  set value [get_property [sta_pin $pin] slack_max]
  if {$value eq "INF" || $value eq "" || abs($value) > 1e20} {
    return ""
  }
  return $value
}

# Launch time of a source pin. A clock-to-output earlier than its clock
# edge means that the view's arcs and the clock model disagree.
proc arrival_of {pin} {
  set sta_pin [sta_pin $pin]
  set times {}
  foreach edge {rise fall} {
    set value [get_property $sta_pin arrival_max_$edge]
    if {$value ne "" && $value ne "INF" && $value ne "-INF" && abs($value) < 1e20} {
      lappend times $value
    }
  }
  if {![llength $times]} {
    return ""
  }
  return [tcl::mathfunc::min {*}$times]
}

# Timing endpoints of a bus that a pin fans out to through logic, such as
# the receive registers behind the candidate's offset subtractor
proc fanout_ends {pin} {
  set found {}
  foreach end [get_fanout -from [sta_pin $pin] -endpoints_only -flat -trace_arcs enabled] {
    if {[$end is_top_level_port]} {
      set odb_pin [$::block findBTerm [get_full_name $end]]
    } else {
      set odb_pin [sta::sta_to_db_pin $end]
    }
    if {$odb_pin eq "NULL" || $odb_pin eq ""} continue
    if {[matches $odb_pin $::bus_stations] || [matches $odb_pin $::bus_destinations]} {
      lappend found $odb_pin
    }
  }
  return $found
}

# A macro input whose view has no arc or check at it
proc is_unread {pin} {
  if {[is_port $pin] || ![[[$pin getInst] getMaster] isBlock]} {
    return 0
  }
  foreach vertex [[sta_pin $pin] vertices] {
    foreach direction {in out} {
      set edges [$vertex ${direction}_edge_iterator]
      while {[$edges has_next]} {
        if {[[$edges next] role] ne "wire"} {
          $edges finish
          return 0
        }
      }
      $edges finish
    }
  }
  return 1
}

proc constant_of {pin} {
  set value [sta::pin_sim_logic_value [sta_pin $pin]]
  return [expr {$value in {0 1} ? $value : ""}]
}

set rows {}
foreach bus $buses {
  set key [dict get $bus key]
  set ::bus_sources      [dict get $bus sources]
  set ::bus_stations     [dict get $bus stations]
  set ::bus_destinations [dict get $bus destinations]
  set ::bus_stages       [dict get $bus stages]
  set ::bus_gates        [dict get $bus gates]
  set ::bus_scan         [dict get $bus scan]
  set errors_before $errors

  set anchors [find_anchors [dict get $bus anchors]]
  if {![llength $anchors]} {
    complain "bus $key matches no pin ([dict get $bus anchors])"
    lappend rows [dict create bus $bus failed "matches no pin"]
    continue
  }

  set bits 0
  set unused 0
  set tied 0
  set unread 0
  set lengths {}
  set repeater_counts {}
  set stage_counts {}
  set bus_nets [dict create]
  set bus_registers [dict create]
  set worst ""
  set worst_pin ""
  set worst_start ""
  set worst_object ""
  set earliest ""
  set earliest_pin ""
  foreach anchor $anchors {
    set ::bit_name "bus $key bit [pin_name $anchor]"
    set bit [trace_bit $anchor]
    if {[dict get $bit unused]} {
      incr unused
      continue
    }
    set ends [dict get $bit ends]
    if {![llength $ends]} {
      complain "$::bit_name reaches no destination"
      continue
    }
    incr bits
    lappend lengths [tcl::mathfunc::max {*}[lmap end $ends {lindex $end 2}]]
    lappend stage_counts {*}[lmap end $ends {lindex $end 1}]
    lappend repeater_counts [dict size [dict get $bit repeaters]]
    set bus_nets [dict merge $bus_nets [dict get $bit nets]]
    set bus_registers [dict merge $bus_registers [dict get $bit registers]]

    # Slack of the bit: its end pins and every pin that it passes. A bit
    # held constant by the mode, or ending only on macro pins that the
    # macro's view does not time, has none.
    if {[constant_of $anchor] ne ""} {
      incr tied
      continue
    }
    set end_pins [lmap end $ends {lindex $end 0}]
    set unread_pins [lmap pin $end_pins {expr {[is_unread $pin] ? $pin : [continue]}}]
    if {[llength $unread_pins] == [llength $end_pins]} {
      incr unread
      continue
    }
    set checked [lsort -unique [dict get $bit checked]]
    foreach pin $checked {
      if {$pin in $unread_pins} continue
      set slack [slack_of $pin]
      if {$slack eq ""} {
        if {$pin in $end_pins && [constant_of $pin] eq ""} {
          complain "$::bit_name: no setup check constrains [pin_name $pin]"
        }
        continue
      }
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_pin [string map {\\ {}} [pin_name $pin]]
        set worst_start ""
        set worst_object $pin
      }
    }

    # Endpoints behind logic can also be reached from other buses, so only
    # the paths from this bit count there
    foreach start [dict get $bit starts] {
      set behind {}
      foreach pin [fanout_ends $start] {
        if {$pin ni $checked} {
          lappend behind [sta_pin $pin]
        }
      }
      if {![llength $behind]} continue
      set paths [find_timing_paths -path_delay max -through [sta_pin $start] -to $behind -group_path_count 1]
      if {![llength $paths]} continue
      set slack [get_property [lindex $paths 0] slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_pin [get_full_name [get_property [lindex $paths 0] endpoint]]
        set worst_start [get_full_name [get_property [lindex $paths 0] startpoint]]
        set worst_object ""
      }
    }
    set source [dict get $bit source]
    if {$source ne ""} {
      set arrival [arrival_of $source]
      if {$arrival ne "" && ($earliest eq "" || $arrival < $earliest)} {
        set earliest $arrival
        set earliest_pin [string map {\\ {}} [pin_name $source]]
      }
    }
  }

  if {!$bits} {
    complain "bus $key: none of its [llength $anchors] pins carries a connected bit"
    lappend rows [dict create bus $bus failed "no connected bit"]
    continue
  }
  if {$worst eq ""} {
    complain "bus $key: no path through it is constrained, so it has no slack"
  }
  set arrival_fault ""
  if {$earliest ne "" && $earliest < 0} {
    set arrival_fault [format "launched %.3f ns before its clock edge at %s" $earliest $earliest_pin]
    complain "bus $key: $arrival_fault, so its slack is not valid"
  }

  # Wire of the whole bus, each net once
  set layers [dict create]
  set extent {}
  set total 0.0
  dict for {name net} $bus_nets {
    set wire [net_wire $net]
    dict for {layer value} [dict get $wire layers] {
      dict set layers $layer [expr {([dict exists $layers $layer] ? [dict get $layers $layer] : 0.0) + $value}]
      set total [expr {$total + $value}]
    }
    set box [dict get $wire extent]
    if {[llength $box]} {
      set extent [grow $extent {*}$box]
    }
  }

  # Start of the worst path, for the report
  if {$worst_object ne ""} {
    if {[catch {find_timing_paths -path_delay max -to [sta_pin $worst_object] -group_path_count 1} paths] || ![llength $paths]} {
      complain "bus $key: no path ends at $worst_pin, although it has a slack"
    } else {
      set worst_start [get_full_name [get_property [lindex $paths 0] startpoint]]
    }
  }

  lappend rows [dict create bus $bus failed "" bits $bits unused $unused tied $tied unread $unread anchors [llength $anchors] \
    length_mean [expr {[tcl::mathop::+ {*}$lengths] / double($bits)}] length_max [tcl::mathfunc::max {*}$lengths] \
    total $total layers $layers extent $extent \
    repeaters_mean [expr {[tcl::mathop::+ {*}$repeater_counts] / double($bits)}] \
    repeaters_max [tcl::mathfunc::max {*}$repeater_counts] \
    stages_min [tcl::mathfunc::min {*}$stage_counts] stages_max [tcl::mathfunc::max {*}$stage_counts] \
    registers [dict keys $bus_registers] \
    slack $worst slack_pin $worst_pin slack_start $worst_start arrival_fault $arrival_fault errors [expr {$errors - $errors_before}]]
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

proc cell_text {row column} {
  set bus [dict get $row bus]
  switch -- $column {
    bus  { return [dict get $bus label] }
    from { return [dict get $bus from] }
    to   { return [dict get $bus to] }
  }
  if {[dict get $row failed] ne ""} {
    return [expr {$column eq "bits" ? "error: [dict get $row failed]" : "--"}]
  }
  switch -- $column {
    bits {
      set text "[dict get $row bits] of [dict get $row anchors]"
      set notes {}
      if {[dict get $row unused]} { lappend notes "[dict get $row unused] unused" }
      if {[dict get $row tied]} { lappend notes "[dict get $row tied] tied" }
      if {[dict get $row unread]} { lappend notes "[dict get $row unread] unread" }
      if {[llength $notes]} { append text " ([join $notes {, }])" }
      return $text
    }
    extent {
      lassign [dict get $row extent] x_min y_min x_max y_max
      return [format "x %s to %s, y %s to %s" [format_number [expr {$x_min / $::dbu}] 0] \
        [format_number [expr {$x_max / $::dbu}] 0] [format_number [expr {$y_min / $::dbu}] 0] \
        [format_number [expr {$y_max / $::dbu}] 0]]
    }
    layers {
      if {$::state eq "placed"} {
        return "not routed"
      }
      set total [dict get $row total]
      set parts {}
      foreach layer [lsort [dict keys [dict get $row layers]]] {
        set share [expr {$total > 0 ? 100.0 * [dict get $row layers $layer] / $total : 0}]
        if {$share >= 0.5} {
          lappend parts [format "%s %.0f%%" $layer $share]
        }
      }
      return [join $parts ", "]
    }
    length {
      return "[format_number [dict get $row length_mean] 0] / [format_number [dict get $row length_max] 0]"
    }
    repeaters {
      return "[format %.1f [dict get $row repeaters_mean]] / [dict get $row repeaters_max]"
    }
    stations {
      set low [dict get $row stages_min]
      set high [dict get $row stages_max]
      return [expr {$low == $high ? $low : "$low to $high"}]
    }
    slack {
      if {[dict get $row arrival_fault] ne ""} {
        return "not valid"
      }
      if {[dict get $row slack] eq ""} {
        return "unconstrained"
      }
      return [format %.3f [dict get $row slack]]
    }
  }
}

set length_kind [dict get {routed "routed wire" global "global route guides" placed "Steiner estimate"} $state]
set columns [list \
  bus       "Bus" \
  bits      "Bits" \
  from      "From" \
  to        "To" \
  extent    "Extent (um)" \
  layers    "Layers" \
  length    "Length mean / max (um), $length_kind" \
  repeaters "Repeaters mean / max" \
  stations  "Stations" \
  slack     "Worst slack (ns)"]

set table {}
foreach row $rows {
  set cells {}
  foreach {column title} $columns {
    lappend cells [cell_text $row $column]
  }
  lappend table $cells
}
set titles [dict values $columns]
set widths {}
foreach title $titles index [lsearch -all $titles *] {
  set width [string length $title]
  foreach cells $table {
    set width [expr {max($width, [string length [lindex $cells $index]])}]
  }
  lappend widths $width
}
proc table_line {cells widths} {
  set parts {}
  foreach cell $cells width $widths {
    lappend parts [format "%-${width}s" $cell]
  }
  return [string trimright [join $parts "  "]]
}
set rule [table_line [lmap width $widths {string repeat = $width}] $widths]

set lines {}
lappend lines ".. generated by scripts/bus_report.tcl from [file normalize $::env(ODB_FILE)]; do not edit"
lappend lines ""
lappend lines "Database: [file tail $::env(ODB_FILE)], $state. Parasitics: $parasitics. Mode: $mode. Corner: $corner."
lappend lines "Constraints: [file tail $::env(SDC_FILE)]. Clocks: [expr {$tree_built ? "propagated" : "ideal"}]."
lappend lines "Views: [join [lmap file $::env(LIB_FILES) {file tail $file}] {, }]."
if {$errors} {
  lappend lines ""
  lappend lines "This report is not complete: the script found $errors errors, listed in its log."
}
lappend lines ""
lappend lines $rule
lappend lines [table_line $titles $widths]
lappend lines $rule
foreach cells $table {
  lappend lines [table_line $cells $widths]
}
lappend lines $rule
lappend lines ""
lappend lines "Worst endpoint of each bus, the start of its path, and the bus's total wire (each net once):"
lappend lines ""
foreach row $rows {
  set label [dict get $row bus label]
  if {[dict get $row failed] ne ""} {
    lappend lines "- $label: [dict get $row failed]"
  } elseif {[dict get $row arrival_fault] ne ""} {
    lappend lines "- $label: [dict get $row arrival_fault]; [format_number [dict get $row total] 0] um"
  } elseif {[dict get $row slack] eq ""} {
    lappend lines "- $label: unconstrained; [format_number [dict get $row total] 0] um"
  } else {
    set text "- $label: [format %.3f [dict get $row slack]] ns at ``[dict get $row slack_pin]``"
    if {[dict get $row slack_start] ne ""} {
      append text " from ``[dict get $row slack_start]``"
    }
    lappend lines "$text; [format_number [dict get $row total] 0] um"
  }
}

# Registers that launch or hold the bits of more than one bus
set users [dict create]
foreach row $rows {
  if {[dict get $row failed] ne ""} continue
  foreach name [dict get $row registers] {
    dict incr users $name
  }
}
lappend lines ""
lappend lines "Registers that launch or hold the bits of each bus (sources and stations), and how many of them serve another bus too:"
lappend lines ""
foreach row $rows {
  if {[dict get $row failed] ne "" || ![llength [dict get $row registers]]} continue
  set own [dict get $row registers]
  set common [llength [lmap name $own {expr {[dict get $users $name] > 1 ? $name : [continue]}}]]
  lappend lines "- [dict get $row bus label]: [llength $own] registers, $common of them also on another bus"
}

set channel [open $::env(REPORT_FILE) w]
puts $channel [join $lines \n]
close $channel

foreach row $rows {
  set key [dict get $row bus key]
  if {[dict get $row failed] ne ""} {
    puts "RESULT bus $key failed [dict get $row failed]"
    continue
  }
  puts [format "RESULT bus %-17s bits %3d length_mean_um %7.0f length_max_um %7.0f stations %s slack_ns %s" \
    $key [dict get $row bits] [dict get $row length_mean] [dict get $row length_max] \
    [cell_text $row stations] [cell_text $row slack]]
}
puts "bus_report: wrote $::env(REPORT_FILE)"

if {$errors} {
  puts "bus_report: $errors errors"
  exit 1
}
