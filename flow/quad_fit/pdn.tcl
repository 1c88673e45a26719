# ---------------------------------------------------------------------------
# pdn.tcl  Power grid of the quad_fit partition
# ---------------------------------------------------------------------------

source $::env(COMMON_TCL_DIR)/supply.tcl

connect_supplies
set_voltage_domain -name CORE -power VPWR -ground VGND

# The met4 straps are the partition's supply pins. The top lays met5 across
# them, so they run the full height of the core at the top's met4 pitch.
define_pdn_grid -name core -voltage_domains CORE -pins met4
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_connect -grid core -layers {met1 met4}
