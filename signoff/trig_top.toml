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

# The chip joins each ring net every 200 um along the south side (met5) and
# the west side (met4), from 100 um off the southwest corner. Ring centers:
# VGND 6.0 um and VPWR 13.0 um inside the die edge.
[power]
sources.VPWR = [
  ["met5", 100.0, 13.0], ["met5", 300.0, 13.0], ["met5", 500.0, 13.0], ["met5", 700.0, 13.0],
  ["met5", 900.0, 13.0], ["met5", 1100.0, 13.0], ["met5", 1300.0, 13.0], ["met5", 1500.0, 13.0],
  ["met5", 1700.0, 13.0], ["met5", 1900.0, 13.0], ["met5", 2100.0, 13.0], ["met5", 2300.0, 13.0],
  ["met5", 2500.0, 13.0], ["met5", 2700.0, 13.0], ["met5", 2900.0, 13.0], ["met5", 3100.0, 13.0],
  ["met5", 3300.0, 13.0], ["met5", 3500.0, 13.0], ["met5", 3700.0, 13.0], ["met5", 3900.0, 13.0],
  ["met5", 4100.0, 13.0], ["met5", 4300.0, 13.0], ["met5", 4500.0, 13.0], ["met5", 4700.0, 13.0],
  ["met5", 4900.0, 13.0], ["met5", 5100.0, 13.0], ["met5", 5300.0, 13.0], ["met5", 5500.0, 13.0],
  ["met5", 5700.0, 13.0], ["met4", 13.0, 100.0], ["met4", 13.0, 300.0], ["met4", 13.0, 500.0],
  ["met4", 13.0, 700.0], ["met4", 13.0, 900.0], ["met4", 13.0, 1100.0], ["met4", 13.0, 1300.0],
  ["met4", 13.0, 1500.0], ["met4", 13.0, 1700.0], ["met4", 13.0, 1900.0], ["met4", 13.0, 2100.0],
  ["met4", 13.0, 2300.0], ["met4", 13.0, 2500.0], ["met4", 13.0, 2700.0], ["met4", 13.0, 2900.0],
  ["met4", 13.0, 3100.0], ["met4", 13.0, 3300.0], ["met4", 13.0, 3500.0]
]
sources.VGND = [
  ["met5", 100.0, 6.0], ["met5", 300.0, 6.0], ["met5", 500.0, 6.0], ["met5", 700.0, 6.0],
  ["met5", 900.0, 6.0], ["met5", 1100.0, 6.0], ["met5", 1300.0, 6.0], ["met5", 1500.0, 6.0],
  ["met5", 1700.0, 6.0], ["met5", 1900.0, 6.0], ["met5", 2100.0, 6.0], ["met5", 2300.0, 6.0],
  ["met5", 2500.0, 6.0], ["met5", 2700.0, 6.0], ["met5", 2900.0, 6.0], ["met5", 3100.0, 6.0],
  ["met5", 3300.0, 6.0], ["met5", 3500.0, 6.0], ["met5", 3700.0, 6.0], ["met5", 3900.0, 6.0],
  ["met5", 4100.0, 6.0], ["met5", 4300.0, 6.0], ["met5", 4500.0, 6.0], ["met5", 4700.0, 6.0],
  ["met5", 4900.0, 6.0], ["met5", 5100.0, 6.0], ["met5", 5300.0, 6.0], ["met5", 5500.0, 6.0],
  ["met5", 5700.0, 6.0], ["met4", 6.0, 100.0], ["met4", 6.0, 300.0], ["met4", 6.0, 500.0],
  ["met4", 6.0, 700.0], ["met4", 6.0, 900.0], ["met4", 6.0, 1100.0], ["met4", 6.0, 1300.0],
  ["met4", 6.0, 1500.0], ["met4", 6.0, 1700.0], ["met4", 6.0, 1900.0], ["met4", 6.0, 2100.0],
  ["met4", 6.0, 2300.0], ["met4", 6.0, 2500.0], ["met4", 6.0, 2700.0], ["met4", 6.0, 2900.0],
  ["met4", 6.0, 3100.0], ["met4", 6.0, 3300.0], ["met4", 6.0, 3500.0]
]

# ---------------------------------------------------------------------------
# Unread inputs
# ---------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words: the slave decodes apb_paddr[15:2] and ignores apb_paddr[1:0] (interface, section 4)"

# ---------------------------------------------------------------------------
# Clock-domain crossings (specification, section 10; interface, section 5)
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_rst_clk.held", "u_rst_clk.meta"]
reason = "rst_n is asserted asynchronously and released through the clk domain's two-stage synchronizer (specification, section 10.1)"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_rst_pclk.held", "u_rst_pclk.meta"]
reason = "presetn is asserted asynchronously and released through the pclk domain's two-stage synchronizer (specification, section 10.1)"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.req", "u_cfg.ack"]
reason = "four-phase request and acknowledge of the APB handshake, each level through a two-stage synchronizer of the receiving domain (specification, section 10.2)"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.pclk_up", "u_cfg.clk_up"]
reason = "each domain's reset state, a level that the other domain samples through a two-stage synchronizer (specification, section 10.2)"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.req_addr", "u_apb.req_wdata", "u_apb.req_write"]
reason = "address, write data and direction are pclk registers loaded only while the handshake is idle and held while the request is high; the clk side takes them on the synchronized request (specification, section 10.2)"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg.rsp_rdata", "u_cfg.rsp_err"]
reason = "read data and error flag are held stable by the clk side while its acknowledge is high; the pclk side takes them on the synchronized acknowledge (specification, section 10.2)"
