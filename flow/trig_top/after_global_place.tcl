# ---------------------------------------------------------------------------
# after_global_place.tcl  Strip clean-up, pair units, scan stitching
# ---------------------------------------------------------------------------

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Port buffer strip
# ---------------------------------------------------------------------------

# The rows west of the partition column belong to the port buffers. Global
# placement can leave a few logic cells there, millimetres away from their
# neighbours in effect, so any cell on no port net is moved east of the
# column, at the height of its neighbours, before repair and legalization.
set column_west Inf
set column_east 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "quad_fit"} continue
  set box [$inst getBBox]
  set column_west [expr {min($column_west, [$box xMin])}]
  set column_east [expr {max($column_east, [$box xMax])}]
}

proc on_port_net {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]]} { return 1 }
  }
  return 0
}

set moved 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$inst getPlacementStatus] ne "PLACED"} continue
  lassign [$inst getLocation] x y
  if {$x >= $column_west || [on_port_net $inst]} continue

  set count 0
  set sum_y 0.0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 50} continue
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} continue
      incr count
      set sum_y [expr {$sum_y + [lindex [[$other getInst] getLocation] 1]}]
    }
  }
  set target_y [expr {$count ? round($sum_y / $count) : $y}]
  $inst setLocation [expr {$column_east + [ord::microns_to_dbu 5]}] $target_y
  incr moved
}
utl::info FLW 730 "port buffer strip: $moved cells moved east of the partition column"

# ---------------------------------------------------------------------------
# Pair units
# ---------------------------------------------------------------------------

# Wire-length placement strings each pair unit's pipeline between anchors
# millimetres apart (candidate pins, line SRAM, record strip, veto corner),
# so a T3 product sat 1.6 mm from its register (run T02). Each unit is
# moved into a box on the dout1 side of its line SRAM: u_pair_b between the
# two SRAMs' keep-outs, u_pair_a as tall above SRAM A. The cells keep the
# placer's order. They are cut into strips of ten rows by height, each strip
# holding an equal share of the cell area, and spread evenly along each
# strip by area. Scaled as a whole instead, the placer's clusters stayed
# at 60 to 100% density and global routing overflowed over them (run T04).
proc area_of {inst} {
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight]}]
}

proc gather_unit {prefix box} {
  lassign $box x0 y0 x1 y1
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match "$prefix/*" [$inst getName]]} continue
    if {[[$inst getMaster] getType] ne "CORE" || [$inst getPlacementStatus] ne "PLACED"} continue
    lassign [$inst getLocation] x y
    lappend cells [list $inst $x $y [area_of $inst]]
  }
  set total [tcl::mathop::+ 0.0 {*}[lmap cell $cells {lindex $cell 3}]]
  set row [ord::microns_to_dbu 2.72]
  set strips [expr {max(1, ($y1 - $y0) / (10 * $row))}]
  set strip_height [expr {double($y1 - $y0) / $strips}]

  # Strips by height, equal area each
  set strip_cells [lrepeat $strips {}]
  set sum 0.0
  foreach cell [lsort -integer -index 2 [lsort -integer -index 1 $cells]] {
    set strip [expr {min($strips - 1, int(($sum + [lindex $cell 3] / 2) / $total * $strips))}]
    lset strip_cells $strip [concat [lindex $strip_cells $strip] [list $cell]]
    set sum [expr {$sum + [lindex $cell 3]}]
  }

  # Along each strip by area, across it by height
  for {set strip 0} {$strip < $strips} {incr strip} {
    set members [lindex $strip_cells $strip]
    if {![llength $members]} continue
    set strip_area [tcl::mathop::+ 0.0 {*}[lmap cell $members {lindex $cell 3}]]
    set bottom [expr {$y0 + $strip * $strip_height}]
    set rank 0
    set count [llength $members]
    foreach cell [lsort -integer -index 2 $members] {
      dict set across [lindex $cell 0] [expr {$bottom + ($rank + 0.5) / $count * ($strip_height - $row)}]
      incr rank
    }
    set sum 0.0
    foreach cell [lsort -integer -index 1 $members] {
      lassign $cell inst x y area
      set width [[$inst getMaster] getWidth]
      set x [expr {$x0 + ($sum + $area / 2) / $strip_area * ($x1 - $x0) - $width / 2}]
      set x [expr {round(min(max($x, $x0), $x1 - $width))}]
      $inst setLocation $x [expr {round([dict get $across $inst])}]
      set sum [expr {$sum + $area}]
    }
  }
  utl::info FLW 731 [format "%s: %d cells, %.0f um2, spread over %.0f x %.0f um in %d strips" $prefix [llength $cells] \
    [expr {$total / 1e6}] [ord::dbu_to_microns [expr {$x1 - $x0}]] [ord::dbu_to_microns [expr {$y1 - $y0}]] $strips]
}

set line_a [[$block findInst u_pair_a/u_line/u_macro] getBBox]
set line_b [[$block findInst u_pair_b/u_line/u_macro] getBBox]
set clearance [ord::microns_to_dbu [expr {$::env(TOP_MACRO_HALO) + 5}]]
set box_x [$line_a xMin]

# u_pair_b stands east of SRAM B, from below the SRAM up to SRAM A's
# keep-out, and u_pair_a above SRAM A. A box of 382 um by 2,000 um between
# the two SRAMs overflowed horizontally, and one of 382 um by 1,100 um in
# both directions (runs T06 and T07), so both boxes are near square now.
set points [[$block getDieAreaPolygon] getPoints]
set die [$block getDieArea]
for {set index 0} {$index < [$points size]} {incr index} {
  set x [[$points get $index] x]
  set y [[$points get $index] y]
  if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
    set notch [list $x $y]
  }
}
lassign $notch notch_x notch_y
set core [$block getCoreArea]

set b_west [expr {[$line_b xMax] + $clearance}]
set b_top [expr {[$line_a yMin] - $clearance}]
set b_bottom [expr {$b_top - [ord::microns_to_dbu $::env(TOP_PAIR_B_HEIGHT)]}]
set b_east [expr {$b_west + [ord::microns_to_dbu $::env(TOP_PAIR_B_WIDTH)]}]
if {$b_top > $notch_y} {
  set b_east [expr {min($b_east, $notch_x - $clearance)}]
}
gather_unit u_pair_b [list $b_west $b_bottom $b_east $b_top]

set a_bottom [expr {[$line_a yMax] + $clearance}]
set a_top [expr {min($a_bottom + [ord::microns_to_dbu $::env(TOP_PAIR_A_HEIGHT)], [$core yMax] - $clearance)}]
set a_east [expr {min($box_x + [ord::microns_to_dbu $::env(TOP_PAIR_A_WIDTH)], $notch_x - $clearance)}]
gather_unit u_pair_a [list $box_x $a_bottom $a_east $a_top]

# The z histogram takes the pair units' receive registers combinationally,
# so it goes between the two boxes, east of line SRAM A's keep-out.
# veto_form goes to the L's inner corner, under its pins.
set zhist_x [expr {[$line_a xMax] + $clearance}]
gather_unit u_zhist [list $zhist_x [$line_a yMin] [expr {$zhist_x + [ord::microns_to_dbu 400]}] [$line_a yMax]]

set veto_east [expr {$notch_x - [ord::microns_to_dbu 25]}]
gather_unit u_veto [list [expr {$veto_east - [ord::microns_to_dbu 150]}] $notch_y \
  $veto_east [expr {$notch_y + [ord::microns_to_dbu 250]}]]

# Configuration stations: every register that drives one partition's
# configuration input, or loads from its read data, goes beside that pin.
# The partition's budgets allow 200 um of wire there.
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "quad_fit"} continue
  set east [expr {[[$inst getBBox] xMax] + [ord::microns_to_dbu 10]}]
  foreach iterm [$inst getITerms] {
    if {![string match cfg_* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set pin [$iterm getBBox]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set partitions [lmap other [[$iterm getNet] getITerms] {
      expr {[[[$other getInst] getMaster] isBlock] ? [$other getInst] : [continue]}
    }]
    if {[llength [lsort -unique $partitions]] > 1} continue
    foreach other [[$iterm getNet] getITerms] {
      set station [$other getInst]
      if {$station eq $inst || [[$station getMaster] isBlock]} continue
      set name [[$other getMTerm] getName]
      if {([$iterm isInputSignal] && $name eq "Q") || ([$iterm isOutputSignal] && $name eq "D")} {
        $station setLocation $east $y
        incr moved
      }
    }
  }
}
utl::info FLW 733 "$moved configuration station registers moved beside their partition pins"

# ---------------------------------------------------------------------------
# SRAM capture registers
# ---------------------------------------------------------------------------

# Read data arrives after the falling edge, so every register loaded
# straight from a dout pin goes just outside the keep-out at that pin. Where
# no rows lie there, it goes to the west side at the pin's end of the macro.
# The keep-outs are gathered once (walking every instance for each point
# took half an hour on T10).
proc free_point {x y} {
  set block [ord::get_db_block]
  if {![info exists ::free_point_boxes]} {
    set ::free_point_boxes [lmap blockage [$block getBlockages] {$blockage getBBox}]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} { lappend ::free_point_boxes [$inst getBBox] }
    }
  }
  set boxes $::free_point_boxes
  set core [$block getCoreArea]
  if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} { return 0 }
  foreach box $boxes {
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { return 0 }
  }
  return 1
}

set moved 0
set step [ord::microns_to_dbu 3]
foreach sram [$block getInsts] {
  if {![string match sky130_sram_* [[$sram getMaster] getName]]} continue
  set box [$sram getBBox]
  set halo [$sram getHalo]
  foreach iterm [$sram getITerms] {
    if {![string match dout* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {$y >= [$box yMax] - $step} {
      set spot [list $x [expr {[$box yMax] + [$halo yMax] + $step}]]
      set outward 1
    } else {
      set spot [list $x [expr {[$box yMin] - [$halo yMin] - $step}]]
      set outward -1
    }

    # A keep-out can reach past the halo (record SRAMs)
    for {set tries 0} {$tries < 40 && ![free_point {*}$spot]} {incr tries} {
      lset spot 1 [expr {[lindex $spot 1] + $outward * [ord::microns_to_dbu 1.36]}]
    }
    if {![free_point {*}$spot]} {
      set spot [list [expr {[$box xMin] - [$halo xMin] - $step}] [lindex $spot 1]]
      set spot [list [lindex $spot 0] [expr {min(max([lindex $spot 1], [$box yMin]), [$box yMax] - $step)}]]
    }
    foreach load [[$iterm getNet] getITerms] {
      set inst [$load getInst]
      if {![$load isInputSignal] || [[$load getMTerm] getName] ne "D"} continue
      $inst setLocation {*}$spot
      incr moved
    }
  }
}
utl::info FLW 732 "$moved SRAM capture registers moved to their dout pins"

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_stitch.tcl]

# ---------------------------------------------------------------------------
# Port buffers
# ---------------------------------------------------------------------------

# Global placement leaves a port's buffer anywhere on the straight line
# between the port and its logic, and repair_design does not buffer a net
# that has a port on it: scan_out[1]'s buffer stood 2.8 mm from its pin and
# drove the pin at 2.56 ns at ss (run T10-ECO4), and 35 port nets were over
# the slew limit after the placement's repair. Each port buffer farther than
# 50 um from its pin goes to the first free row point inward from the pin,
# so that the long wire is on the logic's side, where repair_design buffers
# it.
# Rows by their height on the die, each a list of its x spans. The flow
# sources this file inside a procedure, so what row_point reads is global.
set ::row_spans [dict create]
set ::row_base Inf
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend ::row_spans [$box yMin] [list [$box xMin] [$box xMax]]
  set ::row_base [expr {min($::row_base, [$box yMin])}]
  set ::row_height [$box dy]
}
# Keep-outs: blockages and macros with their halos
set keep_outs [lmap blockage [$block getBlockages] {$blockage getBBox}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend keep_outs [$inst getBBox] }
}
set ::keep_outs [lmap box $keep_outs {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
proc row_point {x y} {
  set bottom [expr {$::row_base + (($y - $::row_base) / $::row_height) * $::row_height}]
  if {![dict exists $::row_spans $bottom]} { return {} }
  foreach span [dict get $::row_spans $bottom] {
    if {$x >= [lindex $span 0] && $x < [lindex $span 1]} {
      foreach box $::keep_outs {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $bottom >= $y0 && $bottom <= $y1} { return {} }
      }
      return [list $x $bottom]
    }
  }
  return {}
}

set moved 0
set step [ord::microns_to_dbu 1.36]
set near [ord::microns_to_dbu 50]
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} continue
  set inst [[lindex [$net getITerms] 0] getInst]
  if {![string match *__buf_* [[$inst getMaster] getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
  set pin [$bterm getBBox]
  set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
  lassign [$inst getLocation] x y
  if {abs($x - $px) + abs($y - $py) <= $near} continue
  # Inward from the die edge that the pin is on: a pin reaches into the die
  # across its edge, so a tall one is on a horizontal edge. Of the two ways
  # across the edge, the one that meets a free row sooner (the other leaves
  # the die or crosses a notch); along the edge where a keep-out lies inward.
  if {[$pin dy] > [$pin dx]} {
    set crossings {{0 1 0 -1} {1 0 -1 0}}
  } else {
    set crossings {{1 0 -1 0} {0 1 0 -1}}
  }
  set spot {}
  foreach ways $crossings {
    set best_k Inf
    foreach {wx wy} $ways {
      for {set k 1} {$k <= 220 && $k < $best_k} {incr k} {
        set point [row_point [expr {$px + $k * $wx * $step}] [expr {$py + $k * $wy * $step}]]
        if {[llength $point]} {
          set spot $point
          set best_k $k
          set dx $wx
          break
        }
      }
    }
    if {[llength $spot]} break
  }
  if {![llength $spot]} {
    utl::warn FLW 734 "[$inst getName]: no free row within 300 um of port [$bterm getName]"
    continue
  }
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {[lindex $spot 0] - ($dx < 0 ? $width : 0)}] [lindex $spot 1]
  incr moved
}
utl::info FLW 735 "$moved port buffers moved beside their ports"
