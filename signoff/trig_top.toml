# ---------------------------------------------------------------------------
# trig_top.toml  Sign-off configuration of the trigger core top level
# ---------------------------------------------------------------------------

include  = "signoff/trig_top.limits.toml"
design   = "designs/trig_top.json"
patience = 6

[files]
synth = "build/trig_top/results/1_synth.v"
odb   = "build/trig_top/final/trig_top.odb"
gds   = "build/trig_top/final/trig_top.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/trig_top/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/trig_top/shift.sdc"]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

[[macro]]
name = "quad_fit"
lef  = "build/quad_fit/views/quad_fit.lef"
gds  = "build/quad_fit/final/quad_fit.gds"
lib  = { slow = "build/quad_fit/views/quad_fit_ss_100C_1v60.lib", typical = "build/quad_fit/views/quad_fit_tt_025C_1v80.lib", fast = "build/quad_fit/views/quad_fit_ff_n40C_1v95.lib" }

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef  = "build/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# ---------------------------------------------------------------------------
# Port budgets in shift mode, and of the scan ports, which the limits leave open
# ---------------------------------------------------------------------------

[[timing.port]]
name     = ["seg_*"]
modes    = ["shift"]
input_ns = [0.0, 4.7]

[[timing.port]]
name     = ["l1_accept"]
modes    = ["shift"]
input_ns = [0.0, 5.9]

[[timing.port]]
name      = ["apb_*"]
modes     = ["shift"]
input_ns  = [0.0, 25.0]
output_ns = [0.0, 25.0]

[[timing.port]]
name      = ["veto", "ro_*"]
modes     = ["shift"]
output_ns = [0.0, 5.3]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func", "shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# ---------------------------------------------------------------------------
# SRAM pins whose Liberty slew limit no cell meets
# ---------------------------------------------------------------------------

[[timing.macro_pin]]
name   = ["u_pair_*/u_line/u_macro/addr*", "u_pair_*/u_line/u_macro/wmask0*", "u_record/u_mem*/u_macro/addr*", "u_record/u_mem*/u_macro/wmask0*"]
reason = "the macros' Liberty sets a 0.04 ns transition limit on address and mask pins that no sky130hd driver meets; the SDC holds these pins to its own max_transition"

# ---------------------------------------------------------------------------
# Scan inserted by the flow
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after synthesis and the top's own chains are stitched after global placement"

# ---------------------------------------------------------------------------
# Power sources: the ring on the south and west edges, where the supply pads are
# ---------------------------------------------------------------------------
