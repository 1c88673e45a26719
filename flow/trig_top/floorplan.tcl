# ---------------------------------------------------------------------------
# floorplan.tcl  Macros, keep-outs and pins of trig_top
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Nearest multiple of pitch (plus origin) at or beyond value
proc snap {value pitch {direction nearest} {origin 0.0}} {
  set steps [expr {($value - $origin) / $pitch}]
  switch $direction {
    down    { set steps [expr {floor($steps + 1e-9)}] }
    up      { set steps [expr {ceil($steps - 1e-9)}] }
    default { set steps [expr {round($steps)}] }
  }
  return [expr {$origin + $steps * $pitch}]
}

# Instances of one master, by name
proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  if {![llength $found]} {
    utl::error FLW 701 "no instance of $master in the netlist"
  }
  return [lmap pair [lsort -index 0 $found] {lindex $pair 1}]
}

proc place_fixed {inst x y orientation} {
  $inst setOrient $orientation
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus LOCKED
}

# Mean height of a master's pins named like pattern, from the master's origin
proc pin_height {master pattern} {
  set sum 0.0
  set count 0
  foreach mterm [$master getMTerms] {
    if {![string match $pattern [$mterm getName]]} continue
    set box [$mterm getBBox]
    set sum [expr {$sum + [um [expr {([$box yMin] + [$box yMax]) / 2}]]}]
    incr count
  }
  if {!$count} {
    utl::error FLW 708 "[$master getName] has no pin $pattern"
  }
  return [expr {$sum / $count}]
}

# ---------------------------------------------------------------------------
# Outline and grids
# ---------------------------------------------------------------------------

# The notch corner is the one vertex of the L that lies inside its bounding box
set die [$block getDieArea]
set die_width  [um [$die xMax]]
set die_height [um [$die yMax]]
set notch {}
set points [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$points size]} {incr index} {
  set x [um [[$points get $index] x]]
  set y [um [[$points get $index] y]]
  if {$x > 0 && $x < $die_width && $y > 0 && $y < $die_height} {
    set notch [list $x $y]
  }
}
if {![llength $notch]} {
  utl::error FLW 709 "the die is not an L: no inner corner"
}
lassign $notch notch_x notch_y

set ring_inner [expr {$::env(TOP_RING_OFFSET) + 2 * $::env(TOP_RING_WIDTH) + $::env(TOP_RING_SPACING)}]
set ::halo     $::env(TOP_MACRO_HALO)

set core     [$block getCoreArea]
set ::core_y [um [$core yMin]]
set core_top [um [$core yMax]]
set ::row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set ::site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]

# met5 straps of the grid, ground first, every half pitch from the offset
set ::strap_pitch $::env(TOP_MET5_PITCH)
set ::strap_offset [dict create VGND $::env(TOP_MET5_OFFSET) \
  VPWR [expr {$::env(TOP_MET5_OFFSET) + $::strap_pitch / 2}]]

# Keep-out edges across the rows lie halfway between two met5 straps, which
# is also the middle of a row. pdngen ends each met4 strap at the last rail
# of its net before the keep-out, and stretches it towards a met5 strap of
# that net just beyond; an edge near a strap or a rail leaves a via that
# does not fit (PDN-0110).
proc strap_gap {y direction} {
  set origin [expr {$::core_y + $::env(TOP_MET5_OFFSET) - $::strap_pitch / 4}]
  return [snap $y [expr {$::strap_pitch / 2}] $direction $origin]
}

# A met5 strap that covers the end of a macro's met4 supply pin only in part
# gets no via there (PDN-0110). True if no such strap meets the macro at y.
proc supply_clear {master y} {
  foreach mterm [$master getMTerms] {
    switch [$mterm getName] {
      VPWR - vccd1 { set net VPWR }
      VGND - vssd1 { set net VGND }
      default      { continue }
    }
    set phase [expr {$::core_y + [dict get $::strap_offset $net]}]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "met4"} continue
        foreach end [list [um [$box yMin]] [um [$box yMax]]] {
          set offset [expr {fmod($y + $end - $phase, $::strap_pitch)}]
          if {$offset < 0} { set offset [expr {$offset + $::strap_pitch}] }
          if {min($offset, $::strap_pitch - $offset) < 1.0} { return 0 }
        }
      }
    }
  }
  return 1
}

# ---------------------------------------------------------------------------
# Partition column
# ---------------------------------------------------------------------------

# The column pitch is a whole number of met5 strap pitches (each ten rows),
# so every partition sits alike on the rows and on the straps
set partitions [instances_of quad_fit]
set partition_master [[lindex $partitions 0] getMaster]
set partition_width  [um [$partition_master getWidth]]
set partition_height [um [$partition_master getHeight]]

set column_x  [snap $::env(TOP_COLUMN_X) [expr {2 * $::site_width}] up]
set pitch_y   [snap [expr {$partition_height + $::env(TOP_CHANNEL)}] $::strap_pitch up]
set channel   [expr {$pitch_y - $partition_height}]
set column_height [expr {3 * $pitch_y + $partition_height}]
set column_y  [snap [expr {($::core_y + $core_top - $column_height) / 2}] $::strap_pitch nearest $::core_y]
set column_east [expr {$column_x + $partition_width}]

if {$column_y - $channel / 2 - $::core_y < $::row_height ||
    $core_top - $column_y - $column_height - $channel / 2 < $::row_height} {
  utl::error FLW 702 "partition column of [format %.1f $column_height] um does not fit the west arm"
}
if {$column_x + $partition_width + $::env(TOP_BUS_CORRIDOR) + 2 * $::halo > $notch_x} {
  utl::error FLW 710 "no spine east of the partition column"
}

foreach edge [list [expr {$column_y - $channel / 2}] [expr {$column_y + $partition_height + $channel / 2}]] {
  if {abs([strap_gap $edge nearest] - $edge) > 1e-3} {
    utl::error FLW 714 "partition keep-out edge at [format %.2f $edge] um is not between two met5 straps"
  }
}

# u_quad0 is the northmost
foreach inst $partitions {
  regexp {u_quad(\d)$} [$inst getName] -> quadrant
  set y [expr {$column_y + (3 - $quadrant) * $pitch_y}]
  if {![supply_clear $partition_master $y]} {
    utl::error FLW 711 "[$inst getName] supply pins end under a met5 strap"
  }
  place_fixed $inst $column_x $y R0
  set partition_y($quadrant) $y
}

# Channels carry supply straps only: half a channel of keep-out above and
# below each partition removes their rows, and a hard blockage keeps cells out.
# West and east, TOP_PARTITION_HALO_X keeps the port buffers off the
# partition's edge: abutting it, their met1 pin wires came within 0.085 um
# of its obstruction (36 spacing violations in run T08).
set halo_x $::env(TOP_PARTITION_HALO_X)
foreach inst $partitions {
  odb::dbBox_create $inst [dbu $halo_x] [dbu [expr {$channel / 2}]] [dbu $halo_x] [dbu [expr {$channel / 2}]]
}
for {set quadrant 0} {$quadrant < 3} {incr quadrant} {
  set bottom [expr {$partition_y([expr {$quadrant + 1}]) + $partition_height}]
  odb::dbBlockage_create $block [dbu $column_x] [dbu $bottom] [dbu $column_east] [dbu $partition_y($quadrant)]
}

utl::info FLW 703 [format "partition column x %.2f..%.2f, y %.2f..%.2f, channels %.2f um" \
  $column_x $column_east $column_y [expr {$column_y + $column_height}] $channel]

# ---------------------------------------------------------------------------
# SRAMs
# ---------------------------------------------------------------------------

# A top edge 0.8 um above a multiple of 6.9 um routed cleanly in sky130,
# where 2.5 and 3.6 um above it overflowed
proc sram_top {wanted} {
  set offset $::env(TOP_SRAM_TOP_OFFSET)
  return [expr {[snap [expr {$wanted - $offset}] $::env(TOP_SRAM_TOP_PITCH)] + $offset}]
}

# Allowed top edges nearest the wanted one, nearest first
proc sram_tops {wanted} {
  set step $::env(TOP_SRAM_TOP_PITCH)
  set top [sram_top $wanted]
  set tops [list $top]
  for {set k 1} {$k <= 8} {incr k} {
    lappend tops [expr {$top + $k * $step}] [expr {$top - $k * $step}]
  }
  return $tops
}

# Bottom and keep-out widths below and above an SRAM whose top edge is at
# top, or nothing if the supply pins end under a strap there. Each keep-out
# is the halo, widened to the next strap gap. The halo is stored as a box,
# so the width below can never exceed the width above.
proc sram_fit {master top} {
  set y [expr {$top - [um [$master getHeight]]}]
  if {![supply_clear $master $y]} {
    return {}
  }
  set below [expr {$y - [strap_gap [expr {$y - $::halo}] down]}]
  set above [expr {[strap_gap [expr {$top + $::halo}] up] - $top}]
  if {$below > $above + 1e-6} {
    return {}
  }
  return [list $y $below $above]
}

proc keep_out {inst below above} {
  set box [$inst getBBox]
  odb::dbBox_create $inst [dbu $::halo] [dbu $below] [dbu $::halo] [dbu $above]
  odb::dbBlockage_create [ord::get_db_block] [expr {[$box xMin] - [dbu $::halo]}] [expr {[$box yMin] - [dbu $below]}] \
    [expr {[$box xMax] + [dbu $::halo]}] [expr {[$box yMax] + [dbu $above]}]
}

# Line SRAMs east of the bus corridor beside the column. Each one's addr1
# pins sit midway between the candidate pins of the two quadrants that its
# pair unit serves, since the hit masks drive addr1 straight from the
# partitions. R0: dout1 and clk1 face north, addr1 east and south, the load
# port (addr0, csb0, web0) faces the column.
set cand_height [pin_height $partition_master cand*]
set line_x [snap [expr {$column_east + $::env(TOP_BUS_CORRIDOR) + $::halo}] [expr {2 * $::site_width}] up]
foreach inst [instances_of sky130_sram_1kbyte_1rw1r_32x256_8] {
  switch -glob [$inst getName] {
    u_pair_a/* { set served {0 2} }
    u_pair_b/* { set served {1 3} }
    default    { utl::error FLW 704 "line SRAM [$inst getName] belongs to no pair unit" }
  }
  set master [$inst getMaster]
  set middle [expr {($partition_y([lindex $served 0]) + $partition_y([lindex $served 1])) / 2 + $cand_height}]
  set wanted [expr {$middle - [pin_height $master addr1*] + [um [$master getHeight]]}]
  set fit {}
  foreach top [sram_tops $wanted] {
    set fit [sram_fit $master $top]
    if {[llength $fit]} break
  }
  if {![llength $fit]} {
    utl::error FLW 712 "no top edge for [$inst getName] clear of the met5 straps"
  }
  lassign $fit y below above
  place_fixed $inst $line_x $y R0
  keep_out $inst $below $above
}

# Record SRAMs in two pairs below the notch, u_mem0 at the north. u_mem3
# and u_mem1 are R0, u_mem2 and u_mem0 mirrored (MX), so that each pair's
# dout1 edges face each other across a read channel and the write ports of
# u_mem2 and u_mem1 face each other across the write channel. West and east
# stay as in R0: the write port's controls and clk0 face the record logic
# strip, csb1 the ring. A read channel keeps the full keep-out at both
# edges and at least TOP_RECORD_STRIP of rows between them, where the
# capture registers go. Stacked alike in R0 with 73 um between them, the
# memories' keep-outs left no rows, the capture registers went to the
# stack's west side up to 600 um from their pins, and the half cycle after
# the read missed by 0.734 ns (run T09-ECO3).
set records [instances_of sky130_sram_2kbyte_1rw1r_32x512_8]
set record_master [[lindex $records 0] getMaster]
set record_width  [um [$record_master getWidth]]
set record_height [um [$record_master getHeight]]
set record_x [snap [expr {$die_width - $ring_inner - $::halo - $record_width}] $::site_width down]
set record_orient {0 MX 1 R0 2 MX 3 R0}

# A mirrored memory's bottom edge lies where its dout1 pins sit on the same
# routing grid as an R0 memory's pins below its top edge
set pin_depth [expr {[pin_height $record_master dout1*] - $record_height}]
set pin_depth [expr {2 * abs($pin_depth)}]
set mx_offset [expr {$::env(TOP_SRAM_TOP_OFFSET) - $pin_depth}]

# Allowed bottom edges of each orientation, clear of the met5 straps at the
# supply pins (symmetric in the memory's height, so MX alike)
set lowest  [expr {$ring_inner + $::halo}]
set highest [expr {$notch_y - $ring_inner - $::halo}]
set step $::env(TOP_SRAM_TOP_PITCH)
foreach orient {R0 MX} { set allowed($orient) {} }
for {set k [expr {int($lowest / $step)}]} {$k * $step <= $highest} {incr k} {
  foreach orient {R0 MX} y [list [expr {$k * $step + $::env(TOP_SRAM_TOP_OFFSET) - $record_height}] \
                              [expr {$k * $step + $mx_offset}]] {
    if {$y < $lowest || $y + $record_height > $highest || ![supply_clear $record_master $y]} continue
    lappend allowed($orient) $y
  }
}

# Keep-out widths below and above a memory at y, each the halo widened to
# the next strap gap
proc record_keep_out {y height} {
  set top [expr {$y + $height}]
  return [list [expr {$y - [strap_gap [expr {$y - $::halo}] down]}] \
               [expr {[strap_gap [expr {$top + $::halo}] up] - $top}]]
}

# Rows between the keep-outs of a memory at lower and one at upper
proc record_strip {lower upper height} {
  lassign [record_keep_out $lower $height] -> lower_above
  lassign [record_keep_out $upper $height] upper_below
  return [expr {($upper - $upper_below) - ($lower + $height + $lower_above)}]
}

# Lowest stack: each memory at the first allowed edge above the one below
proc next_record {ys from strip_below lower height} {
  foreach y $ys {
    if {$y < $from} continue
    if {$strip_below > 0 && [record_strip $lower $y $height] < $strip_below} continue
    return $y
  }
  return {}
}

set stack {}
set gap $::env(TOP_RECORD_GAP)
set strip $::env(TOP_RECORD_STRIP)
foreach y3 $allowed(R0) {
  set y2 [next_record $allowed(MX) [expr {$y3 + $record_height + $gap}] $strip $y3 $record_height]
  if {$y2 eq {}} break
  set y1 [next_record $allowed(R0) [expr {$y2 + $record_height + $gap}] 0 $y2 $record_height]
  if {$y1 eq {}} break
  set y0 [next_record $allowed(MX) [expr {$y1 + $record_height + $gap}] $strip $y1 $record_height]
  if {$y0 eq {}} break
  set stack [list 3 $y3 2 $y2 1 $y1 0 $y0]
  break
}
if {![llength $stack]} {
  utl::error FLW 705 "no record SRAM stack fits below the notch clear of the met5 straps"
}

# Each keep-out is a hard blockage with its rows removed. The instance halo,
# at whose edges pdngen ends the met4 straps, is the keep-out too, but a
# halo box cannot be wider below than above: there it takes the width above,
# and the blockage the rest.
proc cut_rows {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} continue
    set site [$row getSite]
    set pitch [$row getSpacing]
    lassign [$row getOrigin] origin_x origin_y
    set pieces {}
    if {[$box xMin] < $x0} { lappend pieces [list [$box xMin] [expr {($x0 - [$box xMin]) / $pitch}]] }
    if {[$box xMax] > $x1} {
      set start [expr {$origin_x + (($x1 - $origin_x + $pitch - 1) / $pitch) * $pitch}]
      lappend pieces [list $start [expr {([$box xMax] - $start) / $pitch}]]
    }
    set name [$row getName]
    set orient [$row getOrient]
    set direction [$row getDirection]
    odb::dbRow_destroy $row
    set index 0
    foreach piece $pieces {
      lassign $piece x count
      if {$count * $pitch < [dbu 14]} continue
      odb::dbRow_create $block ${name}_$index $site $x $origin_y $orient $direction $count $pitch
      incr index
    }
  }
}

foreach inst $records {
  regexp {u_mem(\d)/} [$inst getName] -> index
  set y [dict get $stack $index]
  place_fixed $inst $record_x $y [dict get $record_orient $index]
  lassign [record_keep_out $y $record_height] below above
  odb::dbBox_create $inst [dbu $::halo] [dbu [expr {min($below, $above)}]] [dbu $::halo] [dbu $above]
  set box [$inst getBBox]
  set keep_out [list [expr {[$box xMin] - [dbu $::halo]}] [expr {[$box yMin] - [dbu $below]}] \
                     [expr {[$box xMax] + [dbu $::halo]}] [expr {[$box yMax] + [dbu $above]}]]
  odb::dbBlockage_create $block {*}$keep_out
  cut_rows {*}$keep_out
  utl::info FLW 713 [format "%s %s at x %.2f y %.2f, keep-out %.2f below and %.2f above" [$inst getName] \
    [dict get $record_orient $index] $record_x $y $below $above]
}
utl::info FLW 715 [format "record read channels with %.2f and %.2f um of rows, write channel %.2f um" \
  [record_strip [dict get $stack 3] [dict get $stack 2] $record_height] \
  [record_strip [dict get $stack 1] [dict get $stack 0] $record_height] \
  [expr {[dict get $stack 1] - [dict get $stack 2] - $record_height}]]

# ---------------------------------------------------------------------------
# Notch
# ---------------------------------------------------------------------------

# Kept free of our metal on every layer, whatever the tools make of the die
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  odb::dbObstruction_create $block $layer [dbu $notch_x] [dbu $notch_y] [$die xMax] [$die yMax]
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

# Each pin sits on a track, wholly inside the die, reaching the edge. The
# edge is named by the side of the die that it bounds: the notch's
# west-facing edge bounds the die on its east, so its pins reach west from
# the notch, and those of the south-facing edge reach south.
proc edge_pin {name layer edge position edge_line} {
  set length 2.0
  switch $edge {
    west  { place_pin -pin_name $name -layer $layer -pin_size [list $length 0.30] \
              -location [list [expr {$edge_line + $length / 2}] $position] }
    east  { place_pin -pin_name $name -layer $layer -pin_size [list $length 0.30] \
              -location [list [expr {$edge_line - $length / 2}] $position] }
    south { place_pin -pin_name $name -layer $layer -pin_size [list 0.28 $length] \
              -location [list $position [expr {$edge_line + $length / 2}]] }
    north { place_pin -pin_name $name -layer $layer -pin_size [list 0.28 $length] \
              -location [list $position [expr {$edge_line - $length / 2}]] }
  }
}

proc met2_track {x} { return [snap $x 0.46 nearest 0.23] }
proc met3_track {y} { return [snap $y 0.68 nearest 0.34] }

# Spread names over a span of an edge, in order, one track each
proc spread {names edge layer from to edge_line} {
  set count [llength $names]
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0}]
  set index 0
  foreach name $names {
    set position [expr {$from + $index * $step}]
    set position [expr {$layer eq "met2" ? [met2_track $position] : [met3_track $position]}]
    edge_pin $name $layer $edge $position $edge_line
    incr index
  }
}

proc bus_pins {bus} {
  set bits [lsort -integer [lmap port [get_ports $bus\[*\]] {
    regexp {\[(\d+)\]$} [get_name $port] -> bit
    set bit
  }]]
  return [lmap bit $bits {string cat $bus "\[$bit\]"}]
}

# Segments face their partition's seg pins, bit for bit
foreach inst $partitions {
  regexp {u_quad(\d)$} [$inst getName] -> quadrant
  set origin_y [um [lindex [$inst getLocation] 1]]
  foreach mterm [[$inst getMaster] getMTerms] {
    if {![regexp {^seg\[(\d+)\]$} [$mterm getName] -> bit]} continue
    set box [$mterm getBBox]
    set y [expr {$origin_y + [um [expr {([$box yMin] + [$box yMax]) / 2}]]}]
    edge_pin "seg_q${quadrant}\[$bit\]" met3 west [met3_track $y] 0.0
  }
}

# Veto on the notch's west-facing edge, just above the inner corner. One pin
# every second routing cell (6.9 um): closer, the edge cells overflowed.
set veto [bus_pins veto]
set veto_low [expr {$notch_y + $ring_inner + 10}]
spread $veto east met3 $veto_low [expr {$veto_low + 2 * 6.9 * ([llength $veto] - 1)}] $notch_x

# Readout on the notch's south-facing edge, above the record logic strip
set readout [concat [bus_pins ro_data] ro_valid]
set strip_east [expr {$record_x - $::halo}]
spread $readout north met2 [expr {$notch_x + $ring_inner + 10}] [expr {$strip_east - 10}] $notch_y
utl::info FLW 706 [format "record logic strip x %.2f..%.2f" $notch_x $strip_east]

# South edge under the spine: the partitions' scan nearest the column, then
# APB, clocks, resets, test controls and the top's own chains. The Level-1
# accept enters under the record logic strip.
set south {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend south "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend south apb_psel apb_penable apb_pwrite
foreach bus {apb_paddr apb_pwdata apb_prdata} {
  lappend south {*}[bus_pins $bus]
}
lappend south apb_pready apb_pslverr pclk presetn clk rst_n scan_en test_mode
for {set chain 16} {$chain < 20} {incr chain} {
  lappend south "scan_in\[$chain\]" "scan_out\[$chain\]"
}
spread $south south met2 [expr {$column_east + 10}] [expr {$notch_x - $ring_inner - 20}] 0.0

set accept_x [expr {($notch_x + $strip_east) / 2}]
spread l1_accept south met2 $accept_x $accept_x 0.0

# Every port must be placed by now
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![llength [$bterm getBPins]]} {
    utl::error FLW 707 "port [$bterm getName] has no pin"
  }
  foreach bpin [$bterm getBPins] { $bpin setPlacementStatus FIRM }
}
