# ---------------------------------------------------------------------------
# ci_checks.tcl  Constraint, macro and supply checks of a placed level
# ---------------------------------------------------------------------------
# Prints one line 'CHECK name PASS|FAIL detail' per check and exits with 1 on
# any failure. The SDC is read between the markers SDC-READ-BEGIN and
# SDC-READ-END, so that the caller can reject any warning raised there.

source $::env(COMMON_TCL_DIR)/supply.tcl

set failures 0
proc verdict {name passed detail} {
  global failures
  puts "CHECK $name [expr {$passed ? "PASS" : "FAIL"}] $detail"
  if {!$passed} {
    incr failures
  }
}

read_db $::env(ODB_FILE)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# Constraints
puts "SDC-READ-BEGIN $::env(SDC_FILE)"
set sdc_error [catch {read_sdc $::env(SDC_FILE)} message]
puts "SDC-READ-END"
verdict sdc_read [expr {!$sdc_error}] [expr {$sdc_error ? $message : $::env(SDC_FILE)}]
if {$sdc_error} {
  exit 1
}

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

file mkdir $::env(REPORT_DIR)
set report $::env(REPORT_DIR)/unconstrained_$::env(MODE).txt
check_setup -verbose -unconstrained_endpoints > $report
set lines {}
set file [open $report]
foreach line [split [read $file] "\n"] {
  if {[string trim $line] ne ""} {
    lappend lines [string trim $line]
  }
}
close $file
verdict unconstrained [expr {![llength $lines]}] "[llength $lines] lines in $report"

# Macros: placed, inside the core, on the manufacturing grid, apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
set bad {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {PLACED FIXED FIRM LOCKED}} {
    lappend bad "$name unplaced"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend bad "$name outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend bad "$name off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend bad "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
verdict macros [expr {![llength $bad]}] "[llength $macros] macros [join $bad {, }]"

# Supplies: every supply pin on its net, and each net a connected grid
set missing [unconnected_supply_pins]
verdict supply_pins [expr {![llength $missing]}] "[llength $missing] unconnected [lrange $missing 0 9]"

# Before legalization cells are off the rails, so only the grid itself is
# traced; the pin check above covers the cells' connections.
set grid_options {}
if {[info exists ::env(GRID_CHECK)] && $::env(GRID_CHECK) eq "floorplan"} {
  set grid_options -floorplanning
}
foreach net_name {VPWR VGND} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    verdict grid_$net_name 0 "no net $net_name"
    continue
  }
  set grid_error [catch {check_power_grid -net $net_name {*}$grid_options} message]
  verdict grid_$net_name [expr {!$grid_error}] [expr {$grid_error ? $message : "[llength [$net getBTerms]] block pins"}]
}

puts "CHECKS [expr {$failures ? "FAIL" : "PASS"}] $failures failed"
exit [expr {$failures ? 1 : 0}]
