# ---------------------------------------------------------------------------
# scan_stitch.tcl  Four scan chains stitched after global placement
# ---------------------------------------------------------------------------

source $::env(COMMON_TCL_DIR)/scan.tcl

scan_stitch quad_fit 4 scan_in scan_out

# Supplies of the placer's buffers and the scan port buffers
global_connect
