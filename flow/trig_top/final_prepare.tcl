# ---------------------------------------------------------------------------
# final_prepare.tcl  Obstructions of the die's notch before the final step
# ---------------------------------------------------------------------------
# The database holds the L die's notch as obstructions that it marks as
# system-created. The flow's final step deletes every obstruction before it
# writes the DEF, whose DIEAREA is the L polygon itself, and stops on those
# (ODB-1111, run T08). They are marked as ordinary obstructions here, so that
# the step deletes them with the rest.

set released 0
foreach obstruction [[ord::get_db_block] getObstructions] {
  if {[$obstruction isSystemReserved]} {
    $obstruction setIsSystemReserved 0
    incr released
  }
}
utl::info FLW 760 "$released notch obstructions released for the final DEF"

# The final report's extraction counts the kit's via resistances
source $::env(COMMON_TCL_DIR)/final_rc.tcl
