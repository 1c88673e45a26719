# ---------------------------------------------------------------------------
# damage_top.tcl  Damaged copy of the placed top for the floorplan check
# ---------------------------------------------------------------------------

read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Record SRAM flipped: dout1 faces south
set sram [$block findInst u_record/u_mem1/u_macro]
$sram setPlacementStatus PLACED
$sram setOrient MX
$sram setPlacementStatus LOCKED

# One segment pin moved to the south edge
place_pin -pin_name {seg_q1[5]} -layer met2 -location {600.23 1.0} -pin_size {0.28 2.0}

# u_quad3 moved 20 um south: a channel of about 60 um
set quad3 [$block findInst u_quad3]
lassign [$quad3 getLocation] x y
$quad3 setPlacementStatus PLACED
$quad3 setLocation $x [expr {$y - 20 * $dbu}]
$quad3 setPlacementStatus LOCKED

# A standard cell dropped into the channel below u_quad1
set quad1 [[$block findInst u_quad1] getBBox]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { set victim $inst; break }
}
$victim setLocation [expr {[$quad1 xMin] + 100 * $dbu}] [expr {[$quad1 yMin] - 20 * $dbu}]

# One top scan chain cut at a flop's scan input
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SCD]
  if {$scan_input ne "NULL" && [$scan_input getNet] ne "NULL"} {
    $scan_input disconnect
    break
  }
}

write_db $::env(BAD_ODB)
