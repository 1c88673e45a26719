# ---------------------------------------------------------------------------
# scan_replace.tcl  Scan flops in place of the top's plain flops
# ---------------------------------------------------------------------------

source $::env(COMMON_TCL_DIR)/scan.tcl

scan_replace_flops trig_top scan_en

# The flow times one mode with scan_en and test_mode free, so that repair
# buffers the enable net and sees the shift paths. Sign-off's func and shift
# modes hold them by case analysis.
unset_case_analysis [get_ports {scan_en test_mode}]
