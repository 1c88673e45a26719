# ---------------------------------------------------------------------------
# final_rc.tcl  Kit via resistances for the final report's extraction
# ---------------------------------------------------------------------------
# Sourced before the flow's final report (PRE_FINAL_REPORT_TCL, directly or
# from the level's own hook), so that its extraction counts the vias as the
# repair's and sign-off's do (kit_rc.tcl).

source $::env(COMMON_TCL_DIR)/kit_rc.tcl
set_kit_cut_resistance
