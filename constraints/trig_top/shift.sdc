# ---------------------------------------------------------------------------
# shift.sdc  Scan shift constraints of trig_top
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

create_clock -name clk  -period 40.000 [get_ports clk]
create_clock -name pclk -period 40.000 [get_ports pclk]

set_clock_uncertainty -setup 0.35 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Shift mode: every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# Shift mode: synchronizers bypassed, so the reset ports reach every register
set_case_analysis 1 [get_ports test_mode]

# The partition's registers are at most 16 bits wide and its read data is
# zero-extended, so cfg_rdata[31:16] are tied low inside it and its timing
# view has no arc to them. Holding them at 0 here keeps the readback
# registers they feed from counting as unclocked endpoints.
set tied_readback {}
foreach quadrant {0 1 2 3} {
  for {set bit 16} {$bit < 32} {incr bit} {
    lappend tied_readback "u_quad$quadrant/cfg_rdata\[$bit\]"
  }
}
set_case_analysis 0 [get_pins $tied_readback]

# ---------------------------------------------------------------------------
# Derates
# ---------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so their delays get 10% each way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */sky130_sram_*]

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# The SRAM Liberty asks 0.04 ns on address and mask pins, which no cell
# meets. OpenSTA takes no pin or instance for this limit, so those pins are
# held to the design's: 0.75 ns, the usual slew limit of sky130hd blocks.
set_max_transition 0.75 [current_design]

# ---------------------------------------------------------------------------
# clk interfaces
# ---------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]

set segments [get_ports {seg_q0[*] seg_q1[*] seg_q2[*] seg_q3[*]}]
set_input_delay {*}$clk_outside -max 4.7 $segments
set_input_delay {*}$clk_outside -min 0.0 $segments

set_input_delay {*}$clk_outside -max 5.9 [get_ports l1_accept]
set_input_delay {*}$clk_outside -min 0.0 [get_ports l1_accept]

set notch_outputs [get_ports {veto[*] ro_data[*] ro_valid}]
set_output_delay {*}$clk_outside -max 5.3 $notch_outputs
set_output_delay {*}$clk_outside -min 0.0 $notch_outputs

# Scan chains 0 to 18 shift on clk
set clk_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
                             scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]
                             scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17]
                             scan_in[18]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
                             scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
                             scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17]
                             scan_out[18]}]
set_input_delay  {*}$clk_outside -max 4.0 $clk_scan_in
set_input_delay  {*}$clk_outside -min 0.0 $clk_scan_in
set_output_delay {*}$clk_outside -max 4.0 $clk_scan_out
set_output_delay {*}$clk_outside -min 0.0 $clk_scan_out

# ---------------------------------------------------------------------------
# pclk interfaces
# ---------------------------------------------------------------------------

set pclk_outside [at_mean_arrival pclk]

set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay  {*}$pclk_outside -max 25.0 $apb_inputs
set_input_delay  {*}$pclk_outside -min 0.0  $apb_inputs
set_output_delay {*}$pclk_outside -max 25.0 $apb_outputs
set_output_delay {*}$pclk_outside -min 0.0  $apb_outputs

# Scan chain 19 shifts on pclk
set_input_delay  {*}$pclk_outside -max 4.0 [get_ports {scan_in[19]}]
set_input_delay  {*}$pclk_outside -min 0.0 [get_ports {scan_in[19]}]
set_output_delay {*}$pclk_outside -max 4.0 [get_ports {scan_out[19]}]
set_output_delay {*}$pclk_outside -min 0.0 [get_ports {scan_out[19]}]

# ---------------------------------------------------------------------------
# Asynchronous resets
# ---------------------------------------------------------------------------

# Each reset port is launched by its own clock with no delay, so that no
# input is left without a clock; the bound below then sets its timing
set_input_delay 0.0 -clock clk  [get_ports rst_n]
set_input_delay 0.0 -clock pclk [get_ports presetn]

# rst_n and presetn stay asynchronous with the synchronizers bypassed. They
# get a bound instead of an edge: one shift period, so that an assertion
# reaches every register it clears within the same shift cycle.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# No hold relation exists for an asynchronous assertion
set_false_path -hold -from [get_ports {rst_n presetn}]

# ---------------------------------------------------------------------------
# clk and pclk crossings
# ---------------------------------------------------------------------------

# APB handshake, pclk to clk. The request passes a two-stage synchronizer.
# Address, data and direction are loaded only while the handshake is idle and
# are stable for at least two clk cycles (80 ns here) before the clk side uses
# them. A bound of one clk period keeps them a full cycle ahead of that use.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Crossing into clk: the handshake holds the data, so there is no hold relation
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# APB handshake, clk to pclk. The acknowledge passes a two-stage synchronizer,
# and read data and error are held while it is high, at least two pclk cycles
# before use. The same one-period bound covers them.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Crossing into pclk: the handshake holds the data, so there is no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
