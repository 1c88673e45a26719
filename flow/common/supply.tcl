# ---------------------------------------------------------------------------
# supply.tcl  Supply connections of standard cells and macros
# ---------------------------------------------------------------------------

# Every cell on VPWR and VGND, SRAMs by their vccd1 and vssd1
proc connect_supplies {} {
  add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
  add_global_connection -net VPWR -pin_pattern {^VPB$}
  add_global_connection -net VPWR -pin_pattern {^vccd1$}
  add_global_connection -net VGND -pin_pattern {^VGND$} -ground
  add_global_connection -net VGND -pin_pattern {^VNB$}
  add_global_connection -net VGND -pin_pattern {^vssd1$}
  global_connect
}

# Supply pins that are on no net, or on a net of the wrong kind
proc unconnected_supply_pins {} {
  set missing {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        lappend missing "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $missing
}
