# ---------------------------------------------------------------------------
# config.mk  ORFS settings of the trig_top level
# ---------------------------------------------------------------------------

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
LEVEL_DIR    := $(PROJECT_ROOT)/flow/trig_top
COMMON_DIR   := $(PROJECT_ROOT)/flow/common

export DESIGN_NAME     = trig_top
export DESIGN_NICKNAME = trig_top
export PLATFORM        = sky130hd

# ---------------------------------------------------------------------------
# Sources and constraints
# ---------------------------------------------------------------------------

# The file list comes from the design description. TRIG_TOP_FILES on the make
# command line replaces it, for a run on another netlist of the same ports.
TRIG_TOP_JSON  := $(PROJECT_ROOT)/designs/trig_top.json
TRIG_TOP_FILES ?= $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TRIG_TOP_JSON) 2>/dev/null)
ifeq ($(strip $(TRIG_TOP_FILES)),)
  $(error no RTL for trig_top: $(TRIG_TOP_JSON) has no "files" list and TRIG_TOP_FILES is empty)
endif

# The partition is a macro at this level, known by its Liberty, so its own
# sources stay out of synthesis
PARTITION_FILES := $(PROJECT_ROOT)/rtl/quad_fit.sv $(PROJECT_ROOT)/rtl/qf_%.sv
export VERILOG_FILES = $(filter-out $(PARTITION_FILES),$(foreach file,$(TRIG_TOP_FILES),$(if $(filter /%,$(file)),$(file),$(PROJECT_ROOT)/$(file))))

export SDC_FILE               = $(PROJECT_ROOT)/constraints/trig_top/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 11792

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

# SRAM views are the run-time copies of the kit-views target (0.04 ns pin
# limit removed, antenna gate area added). The partition's views come from
# its own flow.
KIT_DIR        ?= $(PROJECT_ROOT)/build/kit
QUAD_FIT_VIEWS ?= $(PROJECT_ROOT)/build/quad_fit/views
SRAMS          := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_LIBS      := $(foreach sram,$(SRAMS),$(KIT_DIR)/$(sram)_TT_1p8V_25C.lib)
QUAD_FIT_LEF   := $(QUAD_FIT_VIEWS)/quad_fit.lef
QUAD_FIT_SLOW  := $(QUAD_FIT_VIEWS)/quad_fit_ss_100C_1v60.lib
QUAD_FIT_FAST  := $(QUAD_FIT_VIEWS)/quad_fit_ff_n40C_1v95.lib

export ADDITIONAL_LEFS = $(QUAD_FIT_LEF) $(foreach sram,$(SRAMS),$(KIT_DIR)/$(sram).lef)
export ADDITIONAL_LIBS = $(QUAD_FIT_SLOW) $(SRAM_LIBS)

# ---------------------------------------------------------------------------
# Corners
# ---------------------------------------------------------------------------

# The SRAMs have a typical view only: it serves both corners, with the
# SDC's 10% derate
LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(QUAD_FIT_SLOW) $(SRAM_LIBS)
export FAST_LIB_FILES = $(LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(QUAD_FIT_FAST) $(SRAM_LIBS)

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND = slang

# Every module keeps its hierarchy, so the macros keep their fixed names
# (u_pair_a/u_line/u_macro and so on)
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_HIER_SEPARATOR    = /

export ABC_AREA       = 1
export SYNTH_ARGS     = -noabc
export ADDER_MAP_FILE =

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# The die is the L polygon: a 3,150 x 3,360 um bounding box less the notch
# at the northeast corner (x from 1,890, y from 2,016). The core keeps about
# 20 um inside every edge for the ring.
export DIE_AREA  = 0 0 3150 0 3150 2016 1890 2016 1890 3360 0 3360
export CORE_AREA = 20.24 21.76 3129.38 21.76 3129.38 1993.76 1869.44 1993.76 1869.44 3337.44 20.24 3337.44
export TOP_NOTCH = 1890 2016

# Ring, from the die edge inwards: offset, VGND, spacing, VPWR
export TOP_RING_OFFSET  = 3.5
export TOP_RING_WIDTH   = 5.0
export TOP_RING_SPACING = 2.0

# Partition column from x = 50 um (the port buffer strip lies between it and
# the ring), channels of 40 um, the spine 40 um east of the column
export TOP_COLUMN_X  = 50
export TOP_CHANNEL   = 40
export TOP_SPINE_GAP = 40

# SRAM keep-out on every side, record SRAM spacing, SRAM top edge grid
export TOP_MACRO_HALO      = 40
export TOP_RECORD_GAP      = 60
export TOP_SRAM_TOP_PITCH  = 6.9
export TOP_SRAM_TOP_OFFSET = 0.8

export FOOTPRINT_TCL      = $(LEVEL_DIR)/floorplan.tcl
export TAPCELL_TCL        = $(LEVEL_DIR)/tapcell.tcl
export PDN_TCL            = $(LEVEL_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL = $(LEVEL_DIR)/scan_replace.tcl

export MIN_ROUTING_LAYER     = met1
export MAX_ROUTING_LAYER     = met5
export MIN_CLK_ROUTING_LAYER = met3

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

# Routability mode is off: a global route of the first placement used 12% of
# the routing and overflowed only at the veto pins, while the mode's cell
# inflation pushed logic into the port buffer strip.
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL  = $(LEVEL_DIR)/after_global_place.tcl

# conb_1 next to some cells breaks npc.2, so it gets a site of space on each
# side. Cells added after the grid get their supplies afterwards.
export PRE_DETAIL_PLACE_TCL  = $(COMMON_DIR)/tie_padding.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_DIR)/supply_connect.tcl

# Top scan chains: three in the clk domain and one in the pclk domain, on
# scan_in and scan_out bits 16 to 19
export TOP_SCAN_CHAINS = clk 16 clk 17 clk 18 pclk 19

export COMMON_TCL_DIR = $(COMMON_DIR)
