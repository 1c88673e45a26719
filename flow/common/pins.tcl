# ---------------------------------------------------------------------------
# pins.tcl  Block pins placed in order along an edge
# ---------------------------------------------------------------------------

# Bit names of a port or bus, lowest index first
proc port_bits {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set bit [$bterm getName]
    if {$bit eq $name} {
      return [list $bit]
    }
    if {[regexp "^[string map {[ \\[ ] \\]} $name]\\\[(\\d+)\\\]\$" $bit -> index]} {
      lappend bits [list $index $bit]
    }
  }
  if {![llength $bits]} {
    utl::error FLW 901 "no port matches $name"
  }
  return [lmap pair [lsort -integer -index 0 $bits] {lindex $pair 1}]
}

# Places the pins in the order given, evenly on the layer's tracks between
# 'from' and 'to' (um along the edge, either direction), centred in that
# range. West and east edges take a horizontal layer, south and north a
# vertical one. Pins are 1.2 um long, for the layer's minimum area.
proc place_edge_pins {edge pins from to layer} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$edge in {west east}} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]

  set low [ord::microns_to_dbu [expr {min($from, $to)}]]
  set high [ord::microns_to_dbu [expr {max($from, $to)}]]
  set count [llength $pins]
  set step [expr {$count > 1 ? ($high - $low) / ($count - 1) / $pitch : 0}]
  if {$count > 1 && $step < 1} {
    utl::error FLW 904 "$count pins do not fit between $from and $to um on $layer"
  }
  set first [expr {($low + $high - $step * $pitch * ($count - 1)) / 2}]
  set index [expr {int(round(double($first - [lindex $tracks 0]) / $pitch))}]
  if {$from > $to} {
    set index [expr {$index + $step * ($count - 1)}]
    set step [expr {-$step}]
  }

  foreach pin $pins {
    set position [ord::dbu_to_microns [lindex $tracks $index]]
    switch $edge {
      west  {set location [list [expr {[ord::dbu_to_microns [$die xMin]] + 0.6}] $position]; set size {1.2 0.3}}
      east  {set location [list [expr {[ord::dbu_to_microns [$die xMax]] - 0.6}] $position]; set size {1.2 0.3}}
      south {set location [list $position [expr {[ord::dbu_to_microns [$die yMin]] + 0.6}]]; set size {0.3 1.2}}
      north {set location [list $position [expr {[ord::dbu_to_microns [$die yMax]] - 0.6}]]; set size {0.3 1.2}}
      default {utl::error FLW 902 "unknown edge $edge"}
    }
    place_pin -pin_name $pin -layer $layer -location $location \
      -pin_size $size -force_to_die_boundary
    incr index $step
  }
}
