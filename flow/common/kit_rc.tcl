# ---------------------------------------------------------------------------
# kit_rc.tcl  Via resistances of the kit for extraction
# ---------------------------------------------------------------------------
# The technology LEF gives the cut layers no resistance, so extraction would
# count every via as a short. The kit's typical resistance parameters (its
# ngspice r+c model) give each contact in ohms: rcl1 for mcon, rcvia for via,
# rcvia2 to rcvia4 for via2 to via4. set_kit_cut_resistance reads them and
# sets them on the cut layers, and stops if any is missing.

proc set_kit_cut_resistance {} {
  set file $::env(PDK_ROOT)/sky130A/libs.tech/ngspice/r+c/res_typical__cap_typical.spice
  if {![file readable $file]} {
    utl::error FLW 750 "kit resistance parameters $file not readable"
  }
  set text [read [open $file]]
  set tech [ord::get_db_tech]
  foreach {layer parameter} {mcon rcl1 via rcvia via2 rcvia2 via3 rcvia3 via4 rcvia4} {
    if {![regexp "\\m${parameter}\\s*=\\s*(\[0-9.eE+-\]+)" $text -> ohms]} {
      utl::error FLW 751 "no $parameter in $file"
    }
    set cut [$tech findLayer $layer]
    if {$cut eq "NULL"} {
      utl::error FLW 752 "no cut layer $layer in the technology"
    }
    $cut setResistance $ohms
    lappend set "$layer $ohms"
  }
  utl::info FLW 753 "cut resistances from the kit (ohms): [join $set {, }]"
}
