# ---------------------------------------------------------------------------
# flat_timing.tcl  Flat timing of trig_top with its partitions
# ---------------------------------------------------------------------------
# Run in sta with MODE (func, shift), CORNER (ss_100C_1v60, ff_n40C_1v95),
# TOP_NETLIST, TOP_SPEF, PARTITION_NETLIST, PARTITION_SPEF, SRAM_LIBS and
# REPORT in the environment.

proc fail {message} {
  puts "FAIL flat $::env(MODE) $::env(CORNER): $message"
  exit 1
}

foreach name {MODE CORNER TOP_NETLIST TOP_SPEF PARTITION_NETLIST PARTITION_SPEF SRAM_LIBS REPORT PDK_ROOT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set mode   $::env(MODE)
set corner $::env(CORNER)
foreach file [list $::env(TOP_NETLIST) $::env(TOP_SPEF) $::env(PARTITION_NETLIST) $::env(PARTITION_SPEF) \
                {*}$::env(SRAM_LIBS)] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# ---------------------------------------------------------------------------
# Libraries and netlists
# ---------------------------------------------------------------------------

set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
if {![file readable $cell_lib]} {
  fail "no cell library for corner $corner"
}
read_liberty $cell_lib
foreach lib $::env(SRAM_LIBS) {
  read_liberty $lib
}

# The partition's netlist replaces its timing view, so its paths are timed
# cell by cell together with the top's
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {![link_design trig_top]} {
  fail "trig_top does not link"
}

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

set partitions {}
foreach cell [get_cells -filter "ref_name == quad_fit" *] {
  lappend partitions [get_full_name $cell]
}
set partitions [lsort $partitions]
if {[llength $partitions] != 4} {
  fail "found [llength $partitions] quad_fit instances, expected 4"
}
read_spef $::env(TOP_SPEF)
foreach partition $partitions {
  read_spef -path $partition $::env(PARTITION_SPEF)
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc constraints/trig_top/$mode.sdc
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Figures
# ---------------------------------------------------------------------------

set report [open $::env(REPORT) w]

proc figure {name value} {
  global mode corner report
  set line [format "RESULT flat %s %s %-12s %s" $mode $corner $name $value]
  puts $line
  puts $report $line
}

# find_timing_paths gives the worst path of each path group in group order,
# with asynchronous before clk, so the figure is the least of their slacks
proc slack_of {paths} {
  if {[llength $paths] == 0} {
    return "none"
  }
  set worst [get_property [lindex $paths 0] slack]
  foreach path $paths {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return [format %.3f $worst]
}

set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_wns  [sta::time_sta_ui [sta::worst_slack_cmd min]]
figure wns      [format %.3f $setup_wns]
figure tns      [format %.2f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
figure hold_wns [format %.3f $hold_wns]
figure hold_tns [format %.2f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]

# Paths across the boundary, in both directions
set outputs {}
set inputs  {}
foreach partition $partitions {
  lappend outputs {*}[get_pins $partition/cand*] {*}[get_pins $partition/cfg_rdata*] {*}[get_pins $partition/scan_out*]
  foreach pattern {seg* cfg_sel cfg_we cfg_addr* cfg_wdata* rst_n scan_in* scan_en} {
    lappend inputs {*}[get_pins $partition/$pattern]
  }
}
set boundary_missing {}
foreach {name pins} [list out $outputs in $inputs] {
  foreach {check delay} {setup max hold min} {
    set slack [slack_of [find_timing_paths -path_delay $delay -through $pins -group_path_count 1]]
    figure "${name}_$check" $slack
    if {$slack eq "none"} {
      lappend boundary_missing "${name}_$check"
    }
  }
}
close $report

# Hold slack at each partition input, when PIN_REPORT names a file: make
# flat-pin-hold sets it beside the top's sign-off figure for the same pin
if {[info exists ::env(PIN_REPORT)] && $::env(PIN_REPORT) ne ""} {
  set pin_report [open $::env(PIN_REPORT) w]
  foreach pin $inputs {
    puts $pin_report "[get_full_name $pin] [slack_of [find_timing_paths -path_delay min -through $pin -group_path_count 1]]"
  }
  close $pin_report
}

# ---------------------------------------------------------------------------
# Paths
# ---------------------------------------------------------------------------

set path_report $::env(REPORT).paths
report_checks -path_delay max -through $outputs -group_path_count 3 -fields {fanout cap slew} -digits 3 \
  -format full_clock_expanded > $path_report
report_checks -path_delay min -through $outputs -group_path_count 3 -digits 3 -format full_clock_expanded >> $path_report
report_checks -path_delay max -through $inputs -group_path_count 3 -fields {fanout cap slew} -digits 3 \
  -format full_clock_expanded >> $path_report
report_checks -path_delay min -through $inputs -group_path_count 3 -digits 3 -format full_clock_expanded >> $path_report
report_checks -path_delay min_max -group_path_count 3 -digits 3 -format full_clock_expanded >> $path_report

# Every endpoint must be constrained, or the figures above leave paths out
check_setup -verbose -unconstrained_endpoints -no_clock > $::env(REPORT).setup
set unconstrained 0
set file [open $::env(REPORT).setup]
while {[gets $file line] >= 0} {
  if {[regexp {^\s+\S} $line]} {
    incr unconstrained
  }
}
close $file
set report [open $::env(REPORT) a]
figure unchecked $unconstrained
close $report
if {$unconstrained > 0} {
  fail "$unconstrained unconstrained or unclocked items, listed in $::env(REPORT).setup"
}
if {[llength $boundary_missing] > 0} {
  fail "no timed path for [join $boundary_missing {, }]"
}
if {$setup_wns < 0 || $hold_wns < 0} {
  fail [format "setup slack %.3f ns, hold slack %.3f ns" $setup_wns $hold_wns]
}
puts "PASS flat $mode $corner"
