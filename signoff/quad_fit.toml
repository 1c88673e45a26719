# ---------------------------------------------------------------------------
# quad_fit.toml  Sign-off configuration of the quadrant fitter partition
# ---------------------------------------------------------------------------

include = "signoff/quad_fit.limits.toml"
design  = "designs/quad_fit.json"
patience = 4

# Routed database and GDS of the flow; another run's with -D final=FOLDER
[vars]
final = "build/quad_fit/final"

[files]
synth = "build/quad_fit/results/1_synth.v"
odb   = "$final/quad_fit.odb"
gds   = "$final/quad_fit.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/quad_fit/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/quad_fit/shift.sdc"]

# ---------------------------------------------------------------------------
# Port budgets derived from the top floorplan (specification, section 13.6, Table 14)
# ---------------------------------------------------------------------------

[[timing.port]]
name     = ["seg*"]
modes    = ["func", "shift"]
input_ns = [0.0, 5.4]

[[timing.port]]
name      = ["cand*"]
modes     = ["func", "shift"]
output_ns = [0.0, 7.5]

[[timing.port]]
name     = ["cfg_sel", "cfg_we", "cfg_addr*", "cfg_wdata*"]
modes    = ["func", "shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name      = ["cfg_rdata*"]
modes     = ["func", "shift"]
output_ns = [0.0, 2.0]

[[timing.port]]
name     = ["rst_n", "scan_in*"]
modes    = ["func", "shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func", "shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name    = ["*"]
driver  = "sky130_fd_sc_hd__buf_2"
load_ff = 15.0

# ---------------------------------------------------------------------------
# Memories of the top, which the bench of the top level simulates around the partition
# ---------------------------------------------------------------------------

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

# ---------------------------------------------------------------------------
# Configuration bus bits above the partition's registers
# ---------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["cfg_rdata[16]", "cfg_rdata[17]", "cfg_rdata[18]", "cfg_rdata[19]", "cfg_rdata[20]", "cfg_rdata[21]", "cfg_rdata[22]", "cfg_rdata[23]", "cfg_rdata[24]", "cfg_rdata[25]", "cfg_rdata[26]", "cfg_rdata[27]", "cfg_rdata[28]", "cfg_rdata[29]", "cfg_rdata[30]", "cfg_rdata[31]"]
reason = "the partition's registers are 16 bits wide and read zero-extended on the 32-bit configuration bus (interface, configuration port)"

[[allow]]
what   = "unread_input"
names  = ["cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the partition's registers are 16 bits wide, so the upper half of the 32-bit write data is not stored (interface, configuration port)"

# ---------------------------------------------------------------------------
# Scan inserted by the flow
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after synthesis and stitched after global placement"
