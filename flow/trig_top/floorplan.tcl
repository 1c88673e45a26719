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

# Nearest multiple of pitch at or beyond value, in the direction given
proc snap {value pitch {direction nearest}} {
  set steps [expr {$value / $pitch}]
  switch $direction {
    down    { set steps [expr {floor($steps + 1e-9)}] }
    up      { set steps [expr {ceil($steps - 1e-9)}] }
    default { set steps [expr {round($steps)}] }
  }
  return [expr {$steps * $pitch}]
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

proc hard_blockage {x1 y1 x2 y2} {
  odb::dbBlockage_create [ord::get_db_block] [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
}

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

set die       [$block getDieArea]
set die_width  [um [$die xMax]]
set die_height [um [$die yMax]]
lassign $::env(TOP_NOTCH) notch_x notch_y

set ring_inner [expr {$::env(TOP_RING_OFFSET) + 2 * $::env(TOP_RING_WIDTH) + $::env(TOP_RING_SPACING)}]
set halo       $::env(TOP_MACRO_HALO)

# ---------------------------------------------------------------------------
# Partition column
# ---------------------------------------------------------------------------

# Partition origins sit on the met3 and met4 track grids, so that the
# partition's edge pins line up with the top's tracks
set partitions [instances_of quad_fit]
set partition_master [[lindex $partitions 0] getMaster]
set partition_width  [um [$partition_master getWidth]]
set partition_height [um [$partition_master getHeight]]

set column_x  [snap $::env(TOP_COLUMN_X) 0.92 up]
set pitch_y   [snap [expr {$partition_height + $::env(TOP_CHANNEL)}] 0.68 up]
set column_height [expr {3 * $pitch_y + $partition_height}]
set column_y  [snap [expr {($die_height - $column_height) / 2}] 0.68]
set channel   [expr {$pitch_y - $partition_height}]

if {$column_y - $ring_inner < $::env(TOP_CHANNEL)} {
  utl::error FLW 702 "partition column of [format %.1f $column_height] um does not fit the west arm"
}

# u_quad0 is the northmost
foreach inst $partitions {
  regexp {u_quad(\d)$} [$inst getName] -> quadrant
  set y [expr {$column_y + (3 - $quadrant) * $pitch_y}]
  place_fixed $inst $column_x $y R0
  set partition_y($quadrant) $y
}
set column_east [expr {$column_x + $partition_width}]

# Channels carry supply straps only: their rows go (half a channel of halo
# above and below each partition) and a hard blockage keeps cells out
foreach inst $partitions {
  odb::dbBox_create $inst 0 [dbu [expr {$channel / 2}]] 0 [dbu [expr {$channel / 2}]]
}
for {set quadrant 0} {$quadrant < 3} {incr quadrant} {
  set bottom [expr {$partition_y([expr {$quadrant + 1}]) + $partition_height}]
  hard_blockage $column_x $bottom $column_east $partition_y($quadrant)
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

# Line SRAMs in the spine, beside u_quad1 (pair a) and u_quad2 (pair b).
# R0: dout1, clk1 and most of addr1 face the pair logic to the north and east,
# the load port (din0, dout0, wmask0, addr0) faces the column.
set spine_x [expr {$column_east + $::env(TOP_SPINE_GAP)}]
set line_x  [snap [expr {$spine_x + $halo}] 0.92 up]
foreach inst [instances_of sky130_sram_1kbyte_1rw1r_32x256_8] {
  set height [um [[$inst getMaster] getHeight]]
  switch -glob [$inst getName] {
    u_pair_a/* { set beside 1 }
    u_pair_b/* { set beside 2 }
    default    { utl::error FLW 704 "line SRAM [$inst getName] belongs to no pair unit" }
  }
  set middle [expr {$partition_y($beside) + $partition_height / 2}]
  set top [sram_top [expr {$middle + $height / 2}]]
  place_fixed $inst $line_x [expr {$top - $height}] R0
}

# Record SRAMs stacked below the notch, u_mem0 at the north, clear of the
# ring by the halo. R0: the write port's controls and clk0 face the record
# logic strip to the west, dout1 faces the readout edge.
set records [instances_of sky130_sram_2kbyte_1rw1r_32x512_8]
set record_master [[lindex $records 0] getMaster]
set record_width  [um [$record_master getWidth]]
set record_height [um [$record_master getHeight]]
set record_x [snap [expr {$die_width - $ring_inner - $halo - $record_width}] 0.46 down]

set record_pitch [snap [expr {$record_height + $::env(TOP_RECORD_GAP)}] $::env(TOP_SRAM_TOP_PITCH) up]
set stack_height [expr {3 * $record_pitch + $record_height}]
set lowest [expr {$ring_inner + $halo}]
set highest [expr {$notch_y - $ring_inner - $halo - $stack_height}]
if {$highest < $lowest} {
  utl::error FLW 705 "record SRAM stack of [format %.1f $stack_height] um does not fit below the notch"
}
set bottom_top [sram_top [expr {($lowest + $highest) / 2 + $record_height}]]
if {$bottom_top - $record_height < $lowest} {
  set bottom_top [expr {$bottom_top + $::env(TOP_SRAM_TOP_PITCH)}]
}
foreach inst $records {
  regexp {u_mem(\d)/} [$inst getName] -> index
  set top [expr {$bottom_top + (3 - $index) * $record_pitch}]
  place_fixed $inst $record_x [expr {$top - $record_height}] R0
}

# Every SRAM side carries pins, so each keeps the halo on all four sides
foreach inst [concat [instances_of sky130_sram_1kbyte_1rw1r_32x256_8] $records] {
  set box [$inst getBBox]
  odb::dbBox_create $inst [dbu $halo] [dbu $halo] [dbu $halo] [dbu $halo]
  hard_blockage [expr {[um [$box xMin]] - $halo}] [expr {[um [$box yMin]] - $halo}] \
    [expr {[um [$box xMax]] + $halo}] [expr {[um [$box yMax]] + $halo}]
}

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

# Each pin sits on a track, wholly inside the die, reaching the edge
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

proc met2_track {x} { return [expr {[snap [expr {$x - 0.23}] 0.46] + 0.23}] }
proc met3_track {y} { return [expr {[snap [expr {$y - 0.34}] 0.68] + 0.34}] }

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
set veto [lmap bit [lsort -integer [lmap port [get_ports veto*] {
  regexp {\[(\d+)\]} [get_name $port] -> bit; set bit}]] {string cat "veto\[$bit\]"}]
set veto_low [expr {$notch_y + $ring_inner + 10}]
spread $veto west met3 $veto_low [expr {$veto_low + 2 * 6.9 * ([llength $veto] - 1)}] $notch_x

# Readout on the notch's south-facing edge, above the record logic strip
set readout [concat [lmap bit [lsort -integer [lmap port [get_ports ro_data*] {
  regexp {\[(\d+)\]} [get_name $port] -> bit; set bit}]] {string cat "ro_data\[$bit\]"}] ro_valid]
set strip_east [expr {$record_x - $halo}]
spread $readout south met2 [expr {$notch_x + $ring_inner + 10}] [expr {$strip_east - 10}] $notch_y
utl::info FLW 706 [format "record logic strip x %.2f..%.2f" $notch_x $strip_east]

# South edge: scan of the partitions under the column, then APB, clocks,
# resets, test controls and the top's own chains under the spine, and the
# Level-1 accept under the record strip
set partition_scan {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend partition_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
spread $partition_scan south met2 [expr {$column_x + 10}] [expr {$column_east - 10}] 0.0

set apb {apb_psel apb_penable apb_pwrite}
foreach bus {apb_paddr apb_pwdata apb_prdata} width {16 32 32} {
  for {set bit 0} {$bit < $width} {incr bit} { lappend apb "$bus\[$bit\]" }
}
lappend apb apb_pready apb_pslverr pclk presetn
set spine_south [concat $apb clk rst_n scan_en test_mode]
for {set chain 16} {$chain < 20} {incr chain} {
  lappend spine_south "scan_in\[$chain\]" "scan_out\[$chain\]"
}
spread $spine_south south met2 [expr {$spine_x + 20}] [expr {$notch_x - $ring_inner - 20}] 0.0

spread l1_accept south met2 [expr {($notch_x + $strip_east) / 2}] [expr {($notch_x + $strip_east) / 2}] 0.0

# Every port must be placed by now
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![llength [$bterm getBPins]]} {
    utl::error FLW 707 "port [$bterm getName] has no pin"
  }
  foreach bpin [$bterm getBPins] { $bpin setPlacementStatus FIRM }
}
