# ---------------------------------------------------------------------------
# scan_replace.tcl  Scan flops in place of plain flops
# ---------------------------------------------------------------------------

source $::env(COMMON_TCL_DIR)/scan.tcl

scan_replace_flops quad_fit scan_en
