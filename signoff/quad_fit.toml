# ---------------------------------------------------------------------------
# quad_fit.toml  Sign-off configuration of the quadrant fitter partition
# ---------------------------------------------------------------------------

include = "signoff/quad_fit.limits.toml"
design  = "designs/quad_fit.json"
patience = 4

[files]
synth = "build/quad_fit/results/1_synth.v"
odb   = "build/quad_fit/final/quad_fit.odb"
gds   = "build/quad_fit/final/quad_fit.gds"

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
# Port budgets derived from the top floorplan (specification, section 13.3)
# ---------------------------------------------------------------------------

[[timing.port]]
name     = ["seg*"]
modes    = ["func", "shift"]
input_ns = [0.0, 5.3]

[[timing.port]]
name      = ["cand*"]
modes     = ["func", "shift"]
output_ns = [0.0, 4.0]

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
# Scan inserted by the flow
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after synthesis and stitched after global placement"
