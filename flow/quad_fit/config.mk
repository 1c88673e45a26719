# ---------------------------------------------------------------------------
# config.mk  ORFS settings of the quad_fit partition
# ---------------------------------------------------------------------------

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
LEVEL_DIR    := $(PROJECT_ROOT)/flow/quad_fit
COMMON_DIR   := $(PROJECT_ROOT)/flow/common

export COMMON_TCL_DIR = $(COMMON_DIR)

export DESIGN_NAME     = quad_fit
export DESIGN_NICKNAME = quad_fit
export PLATFORM        = sky130hd

# ---------------------------------------------------------------------------
# Sources and constraints
# ---------------------------------------------------------------------------

# The file list comes from the design description. QUAD_FIT_FILES on the make
# command line replaces it, for a run on another netlist of the same ports.
QUAD_FIT_JSON  := $(PROJECT_ROOT)/designs/quad_fit.json
QUAD_FIT_FILES ?= $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(QUAD_FIT_JSON) 2>/dev/null)
ifeq ($(strip $(QUAD_FIT_FILES)),)
  $(error no RTL for quad_fit: $(QUAD_FIT_JSON) has no "files" list and QUAD_FIT_FILES is empty)
endif
export VERILOG_FILES = $(foreach file,$(QUAD_FIT_FILES),$(if $(filter /%,$(file)),$(file),$(PROJECT_ROOT)/$(file)))

export SDC_FILE               = $(PROJECT_ROOT)/constraints/quad_fit/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 11792

# ---------------------------------------------------------------------------
# Corners
# ---------------------------------------------------------------------------

LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
export FAST_LIB_FILES = $(LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1

# Delay-oriented mapping at size: ABC's area script, which maps for delay,
# without Yosys's own ABC pass and without the kit's full-adder map.
export ABC_AREA       = 1
export SYNTH_ARGS     = -noabc
export ADDER_MAP_FILE =

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# The core is sized from synthesis for 50% utilization with the scan flops
# and taps counted (make size-quad_fit):
#   core = (cell area + scan growth) / (0.50 - tap share)
# Scan growth is each flop's area increase to its scan twin, and the taps
# take 1.66% of the core under the kit's 14 um rule. At ROADS = 4 the first
# synthesis gave 618,733 um2 of cells and 32,143 um2 of scan growth, so the
# core needs 1.346 mm2: 301 rows (818.72 um) by 3,576 sites (1,644.96 um).
# The core keeps 5.52 um (12 sites) at the sides and 5.44 um (2 rows) at top
# and bottom for the pins and the grid's edge. The outline is R0 in all four
# placements at the top.
export DIE_AREA  = 0 0 1656.00 829.60
export CORE_AREA = 5.52 5.44 1650.48 824.16

export FOOTPRINT_TCL      = $(LEVEL_DIR)/pins.tcl
export PDN_TCL            = $(LEVEL_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL = $(LEVEL_DIR)/scan_replace.tcl

export MIN_ROUTING_LAYER     = met1
export MAX_ROUTING_LAYER     = met4
export MIN_CLK_ROUTING_LAYER = met3

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

export PLACE_DENSITY          = 0.60
# Timing-driven global placement runs repair_design on every virtual
# iteration; at 114,000 cells that did not finish in 45 minutes. Synthesis
# leaves +3 ns of slack, so placement runs on wire length and routability,
# and timing is judged after detailed placement.
export GPL_TIMING_DRIVEN      = 0
export GPL_ROUTABILITY_DRIVEN = 1
export BUFFER_PORTS_ARGS      = -buffer_cell sky130_fd_sc_hd__buf_2
export POST_GLOBAL_PLACE_TCL  = $(LEVEL_DIR)/scan_stitch.tcl

# conb_1 next to some cells breaks npc.2: a site of space on each side.
export PRE_DETAIL_PLACE_TCL  = $(COMMON_DIR)/tie_padding.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_DIR)/supply_connect.tcl

# Setup repair after detailed placement. Placement and repair_design leave
# one-drive cells on the arithmetic paths, and sizing them takes the placed
# slack from -3.16 to -0.16 ns (run R08).
export PRE_REPAIR_TIMING_POST_PLACE_TCL  = $(COMMON_DIR)/tie_padding.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(COMMON_DIR)/supply_connect.tcl

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# The tree step's own repair would time the ports against the ideal clock.
# cts.tcl repairs instead, once the budgets follow the tree. The flow unsets
# SDC_FILE before this stage, so the constraints travel as LEVEL_SDC_FILE.
export SKIP_CTS_REPAIR_TIMING = 1
export LEVEL_SDC_FILE         = $(SDC_FILE)
export HOLD_SLACK_MARGIN      = 0.10
export PRE_CTS_TCL            = $(COMMON_DIR)/tie_padding.tcl
export POST_CTS_TCL           = $(LEVEL_DIR)/cts.tcl

# ---------------------------------------------------------------------------
# Global routing
# ---------------------------------------------------------------------------

# Antennas are repaired with a ratio margin by the hook after global
# routing, in place of the flow's own pass, which has none.
export PRE_GLOBAL_ROUTE_TCL  = $(LEVEL_DIR)/route.tcl
export POST_GLOBAL_ROUTE_TCL = $(COMMON_DIR)/antenna_repair.tcl
export SKIP_ANTENNA_REPAIR   = 1

# After 30 rounds the router left a total overflow of 17 tracks, 11 of them
# on met3. It gets 50 rounds, and what remains then goes on to detailed
# routing, which has the tracks that the reserves hold back.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 10 \
                           -allow_congestion -verbose

# No repair on global-route parasitics: repair_design there reroutes every
# net it touches and had covered 105,000 of 112,346 nets after 80 minutes,
# then none for 25. cts.tcl repairs with margins instead.
export SKIP_INCREMENTAL_REPAIR = 1

# ---------------------------------------------------------------------------
# Detailed routing
# ---------------------------------------------------------------------------

# Each antenna repair after detailed routing costs another detailed route,
# so only one is allowed.
export MAX_REPAIR_ANTENNAS_ITER_DRT = 1

# ---------------------------------------------------------------------------
# Repair after routing
# ---------------------------------------------------------------------------

# Setup and hold repair on extracted parasitics, then detailed routing of
# the changed nets (flow/common/eco.tcl), in rounds: a round's rerouted
# nets are only estimated while it repairs, so the next one judges them on
# their routed wires (run R18-ECO2). Five rounds left one capacitance pin
# 0.1 fF over its limit and one antenna net (run R20-ECO5). Two more rounds
# on R20-ECO5's database (study rounds R20-ECO6 and R20-ECO7) mended both:
# the slew buffering now reads the pins' slacks to six digits with a 1%
# margin (eco_slew.tcl), and a gate whose net has a diode already is made
# larger (eco_antenna.tcl); the seventh round places diodes only. Sign-off's
# slack, electrical, antenna and clocks checks then passed on R20-ECO7.
export ECO_ROUNDS        = 7
export ECO_REPAIR_ROUNDS = 6
export ECO_SETUP_MARGIN = 0.05
export ECO_HOLD_MARGIN  = 0.05

# Nets that still miss slew or capacitance after the round's repair_design
# are buffered every 150 um at most (flow/common/eco_slew.tcl): on detoured
# routed wires repair_design's plan sees no miss (run R18-ECO5, 128 slew and
# 7 capacitance misses at ss on 17 nets).
export ECO_SLEW_LENGTH  = 150
export ECO_ESTIMATE     = placement

# Clock repairs of each round (flow/common/eco_clock.tcl): a port register
# clocked more than 0.20 ns before the port registers' mean (sign-off allows
# 0.30) gets a clkbuf_1 of its own, and a register more than 300 um from its
# leaf buffer moves to a nearer leaf of its tree. Reset and test inputs
# reach every register and stay out of the port register trace.
export ECO_PORT_SKEW_TARGET    = 0.20
export ECO_PORT_SKEW_LIMIT     = 0.30
export ECO_CLOCK_BUFFER        = sky130_fd_sc_hd__clkbuf_1
export ECO_SKEW_SKIP_PORTS     = rst_n scan_en test_mode scan_in*
export ECO_CLOCK_SINK_DISTANCE = 300

# ---------------------------------------------------------------------------
# Finishing
# ---------------------------------------------------------------------------

# Static drop is judged by sign-off from the met4 supply pins, so the final
# report's own analysis (which expects nets VDD and VSS) is left out.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =

# The final report's extraction counts the kit's via resistances.
export PRE_FINAL_REPORT_TCL = $(COMMON_DIR)/final_rc.tcl

# The final report draws its pictures in a hidden GUI session.
export QT_QPA_PLATFORM = offscreen
