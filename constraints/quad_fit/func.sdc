# ---------------------------------------------------------------------------
# func.sdc  Functional-mode constraints of the quad_fit partition
# ---------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------------
# Clock
# ---------------------------------------------------------------------------

create_clock -name clk -period 11.792 [get_ports clk]
set_clock_uncertainty -setup 0.35 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Scan shift is off in functional mode. This also holds the clock gates' test
# enable low, so only the bank write strobes open them.
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------------------
# Port drivers and loads
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------
# The budgets are those of the specification, section 13.6, Table 14. They
# come from the top floorplan and count from the mean clock arrival at the
# partition's registers (at ss_100C_1v60):
#   seg       4.7 ns at the top's pins, plus the port's driver, a port buffer
#             and 50.6 um of wire across the strip: 5.4 ns (latest arrival
#             measured on the placed top 5.37 ns).
#   cand      The longest runs, quadrant 2 to u_pair_a and quadrant 3 to
#             u_pair_b, are up to 1,650 um with repeaters into the intercept
#             difference that pair_fit forms ahead of its receive register:
#             7.5 ns outside, which leaves the partition 11.792 - 7.5 - 0.35
#             = 3.94 ns for its cand register's clock-to-output.
#   cfg_*     The register station of the configuration bus sits beside the
#             partition: 2.0 ns each way.
#   rst_n     The clk-domain reset synchronizer is at the south end of the
#             spine, up to 3,000 um from u_quad0. At about 1.2 ns per mm of
#             buffered wire and 1 ns of clock-to-output and skew, 5.0 ns.
#   scan_*    The scan nets run up to 3,000 um from the south edge with no
#             station, 5.0 ns as for the reset. The scan flops' SCD checks
#             have no condition on SCE, so these paths are timed in every
#             mode.
# Minimum delays are 0, so hold at the port registers is repaired inside the
# partition against the mean clock arrival.

set outside [at_mean_arrival clk]

# Segments
set_input_delay  {*}$outside -max 5.4 [get_ports seg*]
set_input_delay  {*}$outside -min 0.0 [get_ports seg*]

# Candidate
set_output_delay {*}$outside -max 7.5 [get_ports cand*]
set_output_delay {*}$outside -min 0.0 [get_ports cand*]

# Configuration bus
set configuration_inputs [get_ports {cfg_sel cfg_we cfg_addr* cfg_wdata*}]
set_input_delay  {*}$outside -max 2.0 $configuration_inputs
set_input_delay  {*}$outside -min 0.0 $configuration_inputs
set_output_delay {*}$outside -max 2.0 [get_ports cfg_rdata*]
set_output_delay {*}$outside -min 0.0 [get_ports cfg_rdata*]

# Reset
set_input_delay  {*}$outside -max 5.0 [get_ports rst_n]
set_input_delay  {*}$outside -min 0.0 [get_ports rst_n]

# Scan
set_input_delay  {*}$outside -max 5.0 [get_ports scan_in*]
set_input_delay  {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 5.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
