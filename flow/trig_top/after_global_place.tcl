# ---------------------------------------------------------------------------
# after_global_place.tcl  Port buffer strip clean-up, then scan stitching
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
# Scan chains
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_stitch.tcl]
