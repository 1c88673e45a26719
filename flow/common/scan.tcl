# ---------------------------------------------------------------------------
# scan.tcl  Scan flop replacement and chain stitching by location
# ---------------------------------------------------------------------------

# Scan twin of a master: the same name with 's' after the library prefix
# (dfxtp_1 to sdfxtp_1, edfxtp_1 to sedfxtp_1), if it has SCD and SCE.
proc scan_twin {master} {
  if {[$master findMTerm SCD] ne "NULL"} {
    return NULL
  }
  if {![regexp {^(.*__)(.*)$} [$master getName] -> prefix base]} {
    return NULL
  }
  set twin [[ord::get_db] findMaster "${prefix}s${base}"]
  if {$twin eq "NULL" || [$twin findMTerm SCD] eq "NULL" || [$twin findMTerm SCE] eq "NULL"} {
    return NULL
  }
  return $twin
}

proc is_scan_flop {inst} {
  set master [$inst getMaster]
  expr {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"}
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 910 "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    utl::error FLW 911 "port $name is on no net"
  }
  return $net
}

# ---------------------------------------------------------------------------
# Replacement
# ---------------------------------------------------------------------------

# Replaces every flop that has a scan twin, keeping its name and nets, and
# ties SCE to the scan enable port. SCD stays open until stitching.
proc scan_replace_flops {level enable_port} {
  set block [ord::get_db_block]
  set enable [port_net $enable_port]
  set count [dict create]

  foreach inst [$block getInsts] {
    set twin [scan_twin [$inst getMaster]]
    if {$twin eq "NULL"} continue

    set name [$inst getName]
    set old [[$inst getMaster] getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    set status [$inst getPlacementStatus]
    set location [$inst getLocation]
    set orient [$inst getOrient]

    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        utl::error FLW 912 "$name: [$twin getName] has no pin $pin"
      }
      $iterm connect $net
    }
    [$inst findITerm SCE] connect $enable
    if {$status ni {NONE UNPLACED}} {
      $inst setLocation {*}$location
      $inst setOrient $orient
      $inst setPlacementStatus $status
    }
    dict incr count "$old [$twin getName]"
  }

  set total 0
  dict for {pair number} $count {
    utl::info FLW 913 "$level scan replacement: [lindex $pair 0] to [lindex $pair 1]: $number"
    incr total $number
  }
  utl::info FLW 914 "$level scan replacement: $total flops"
  return $total
}

# ---------------------------------------------------------------------------
# Clock domains
# ---------------------------------------------------------------------------

# The port that clocks a pin, through buffers, inverters and clock gates,
# and the edge seen there: {port rise} or {port fall}.
proc clock_source {iterm} {
  set inverted [string match *_N [[$iterm getMTerm] getName]]
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return [list "" rise]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] [expr {$inverted ? "fall" : "rise"}]]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list "" rise]
    }
    set master [[$driver getInst] getMaster]
    set clock_input [$master findMTerm CLK]
    if {$clock_input eq "NULL"} {
      set inputs {}
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
          lappend inputs $mterm
        }
      }
      if {[llength $inputs] != 1} {
        return [list "[[$driver getInst] getName]" rise]
      }
      set clock_input [lindex $inputs 0]
      if {[string match *inv* [$master getName]]} {
        set inverted [expr {!$inverted}]
      }
    }
    set net [[[$driver getInst] getITerm $clock_input] getNet]
  }
  utl::error FLW 915 "clock of [[$iterm getInst] getName] not found within 64 cells"
}

# ---------------------------------------------------------------------------
# Stitching
# ---------------------------------------------------------------------------

proc cell_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc new_net {name} {
  set block [ord::get_db_block]
  set base $name
  set index 0
  while {[$block findNet $name] ne "NULL"} {
    set name "${base}_[incr index]"
  }
  odb::dbNet_create $block $name
}

# A buffer from net 'from' to net 'to', or to a new net, placed at the given
# point
proc add_buffer {name from location {to NULL}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $from
  if {$to eq "NULL"} {
    set to [new_net "${name}_out"]
  }
  [$inst findITerm X] connect $to
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $to
}

proc pin_location {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set box [$bterm getBBox]
  list [$box xMin] [$box yMin]
}

# Net that feeds the first SCD of a chain: the input buffer of the port, or
# a new one.
proc chain_head {port} {
  set net [port_net $port]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [string match *__buf_* [$master getName]]} {
      return [[[$iterm getInst] findITerm X] getNet]
    }
  }
  add_buffer "scan_buffer_[string map {[ _ ] {}} $port]" $net [pin_location $port]
}

# Drives the output port from a chain's last Q through a buffer, and removes
# the tie cell that held the port low.
proc chain_tail {port net} {
  set port_net [port_net $port]
  set driver [$port_net getFirstOutput]
  set buffered [expr {$driver ne "NULL" && [string match *__buf_* [[[$driver getInst] getMaster] getName]]}]

  if {$buffered} {
    set input [[$driver getInst] findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $net
  } else {
    set old NULL
    if {$driver ne "NULL"} {
      set old [new_net "[$port_net getName]_tie"]
      $driver disconnect
      $driver connect $old
    }
    add_buffer "scan_buffer_[string map {[ _ ] {}} $port]" $net [pin_location $port] $port_net
  }

  # The old driver, a tie cell, is left without loads.
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set loads 0
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {!$loads} {
      set tie [$old getFirstOutput]
      if {$tie ne "NULL"} {
        set tie_inst [$tie getInst]
        set used 0
        foreach iterm [$tie_inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $old} {
            set used 1
          }
        }
        if {!$used} {
          odb::dbInst_destroy $tie_inst
        }
      }
      odb::dbNet_destroy $old
    }
  }
}

# Orders flops in a serpentine through horizontal stripes, starting and
# ending at the east edge: an even number of stripes, west-bound first.
proc serpentine {flops stripe_um} {
  set points [lmap inst $flops {list $inst {*}[cell_center $inst]}]
  set points [lsort -integer -index 2 $points]
  set y_low [lindex $points 0 2]
  set y_high [lindex $points end 2]
  set span [expr {max(1, $y_high - $y_low + 1)}]
  set stripes [expr {max(2, int(ceil(double($span) / [ord::microns_to_dbu $stripe_um])))}]
  if {$stripes % 2} {
    incr stripes
  }
  set height [expr {double($span) / $stripes}]

  set order {}
  for {set stripe 0} {$stripe < $stripes} {incr stripe} {
    set members {}
    foreach point $points {
      if {min($stripes - 1, int(([lindex $point 2] - $y_low) / $height)) == $stripe} {
        lappend members $point
      }
    }
    set direction [expr {$stripe % 2 ? "-increasing" : "-decreasing"}]
    foreach point [lsort -integer $direction -index 1 $members] {
      lappend order [lindex $point 0]
    }
  }
  return $order
}

# Stitches every scan flop into 'chains' chains by location: flops are cut
# into bands of equal count from south to north, one chain a band, and each
# band is walked as a serpentine. A chain never mixes clocks or edges.
# Writes RESULTS_DIR/LEVEL_scan_chains.tsv with the shift order.
proc scan_stitch {level chains in_port out_port {stripe_um 20}} {
  set block [ord::get_db_block]
  set domains [dict create]
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    if {[[$inst findITerm SCD] getNet] ne "NULL"} {
      utl::error FLW 916 "[$inst getName] is stitched already"
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} {
      set clock_pin [$inst findITerm CLK_N]
    }
    dict lappend domains [clock_source $clock_pin] $inst
  }
  if {![dict size $domains]} {
    utl::error FLW 917 "$level has no scan flops"
  }
  if {[dict size $domains] > $chains} {
    utl::error FLW 918 "$level has [dict size $domains] clock domains for $chains chains"
  }
  dict for {domain flops} $domains {
    if {[lindex $domain 0] eq ""} {
      utl::error FLW 919 "[llength $flops] scan flops have no clock port"
    }
  }

  # Chains for each domain, in proportion to its flops
  set total 0
  dict for {domain flops} $domains {
    incr total [llength $flops]
  }
  set shares {}
  set left $chains
  set domain_list [lsort -decreasing -command {apply {{a b} {
    upvar 1 domains domains
    expr {[llength [dict get $domains $a]] - [llength [dict get $domains $b]]}
  }}} [dict keys $domains]]
  foreach domain $domain_list {
    set remaining [expr {[dict size $domains] - [llength $shares]}]
    set share [expr {max(1, int(round(double($chains) * [llength [dict get $domains $domain]] / $total)))}]
    set share [expr {min($share, $left - ($remaining - 1))}]
    lappend shares $domain $share
    incr left -$share
  }
  if {$left > 0} {
    dict incr shares [lindex $domain_list 0] $left
  }

  set table [open $::env(RESULTS_DIR)/${level}_scan_chains.tsv w]
  puts $table "# generated by flow/common/scan.tcl (scan_stitch); shift order, scan_in first"
  puts $table "chain\tposition\tinstance\tclock\tedge"

  set chain 0
  dict for {domain share} $shares {
    set flops [lsort -integer -index 1 [lmap inst [dict get $domains $domain] {list $inst [lindex [cell_center $inst] 1]}]]
    set flops [lmap pair $flops {lindex $pair 0}]
    set count [llength $flops]
    for {set band 0} {$band < $share} {incr band} {
      set first [expr {$band * $count / $share}]
      set last [expr {($band + 1) * $count / $share - 1}]
      set order [serpentine [lrange $flops $first $last] $stripe_um]

      set net [chain_head "${in_port}\[$chain\]"]
      set position 0
      foreach inst $order {
        [$inst findITerm SCD] connect $net
        set q [$inst findITerm Q]
        set net [$q getNet]
        if {$net eq "NULL"} {
          set net [new_net "[$inst getName]_scan_q"]
          $q connect $net
        }
        puts $table "$chain\t$position\t[$inst getName]\t[lindex $domain 0]\t[lindex $domain 1]"
        incr position
      }
      chain_tail "${out_port}\[$chain\]" $net
      utl::info FLW 920 "$level scan chain $chain: $position flops on [lindex $domain 0] ([lindex $domain 1])"
      incr chain
    }
  }
  close $table
}
