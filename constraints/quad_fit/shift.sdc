# ---------------------------------------------------------------------------
# shift.sdc  Scan shift constraints of the quad_fit partition
# ---------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------------
# Clock
# ---------------------------------------------------------------------------

create_clock -name clk -period 40.0 [get_ports clk]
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

# Every scan flop takes its scan input, and the clock gates are held open.
set_case_analysis 1 [get_ports scan_en]

# ---------------------------------------------------------------------------
# Port drivers and loads
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------
# The ports keep their functional-mode budgets, since the wires at the top
# are the same. Functional paths are timed at the shift period as well,
# because the flops' D checks have no condition on SCE.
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
