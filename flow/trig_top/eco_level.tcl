# ---------------------------------------------------------------------------
# eco_level.tcl  The top's own steps in a repair round (ECO_LEVEL_TCL)
# ---------------------------------------------------------------------------
# Sourced by eco.tcl after the shared clock repairs and before the antenna
# diodes and the timing repair.

# On the top, repair_timing has stopped the whole round with GRT-0703 (no
# route segment at a pin position): after 300 moves on placement estimates
# (run T10, first round) and after 190 moves with no parasitics source
# (run T11, first round, 134 cells resized and 11 buffers inserted, setup
# from -0.570 to -0.161 ns). The partition has not met it. Here a
# repair_timing that stops with GRT-0703 keeps the moves that it made until
# then, says so in the log, and the round goes on to legalization and
# routing, where the check of the placement and the next round's extraction
# judge the result. Any other error still stops the round.
if {[info commands eco_level_repair_timing] eq ""} {
  rename repair_timing eco_level_repair_timing
  proc repair_timing {args} {
    if {[catch {eco_level_repair_timing {*}$args} message options]} {
      if {![string match *GRT-0703* $message]} {
        return -options $options $message
      }
      puts "eco: repair_timing $args stopped with GRT-0703; the moves made until then are kept"
      report_worst_slack -max
      report_worst_slack -min
    }
  }
}

# Own leaf buffers for far and slow clock sinks
source [file join [file dirname [info script]] eco_clock_top.tcl]
