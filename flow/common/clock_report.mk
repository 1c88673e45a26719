# ---------------------------------------------------------------------------
# clock_report.mk  Clock insertion and skew reports of both levels
# ---------------------------------------------------------------------------

CLOCK_REPORT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

PROJECT_ROOT ?= $(CLOCK_REPORT_ROOT)
BUILD_DIR    ?= $(PROJECT_ROOT)/build
KIT_DIR      ?= $(BUILD_DIR)/kit
FLOW_HOME    ?= /opt/orfs/flow
OPENROAD     ?= openroad
LIB_DIR      ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

CLOCK_REPORT_DIR     ?= $(BUILD_DIR)/clkrep
CLOCK_REPORT_CORNERS := ss_100C_1v60 ff_n40C_1v95
CLOCK_REPORT_THREADS := 2

# Limit on the skew within a port group, in ns; empty takes the script's
SKEW_LIMIT_NS ?=

# ---------------------------------------------------------------------------
# Databases and views
# ---------------------------------------------------------------------------
# Each corner is run in a session of its own. Parasitics come from the
# placement unless NAME_SPEF_DIR holds NAME_CORNER.spef, as the views do.

QUAD_FIT_CLOCK_ODB  ?= $(or $(quad_fit_RESULTS),$(BUILD_DIR)/quad_fit/results)/4_cts.odb
QUAD_FIT_PLACED_ODB ?= $(or $(quad_fit_RESULTS),$(BUILD_DIR)/quad_fit/results)/3_place.odb
QUAD_FIT_SPEF_DIR   ?=

TRIG_TOP_CLOCK_ODB ?= $(or $(trig_top_RESULTS),$(BUILD_DIR)/trig_top/results)/4_cts.odb
TRIG_TOP_SPEF_DIR  ?=
CLOCK_QUAD_FIT_VIEWS = $(or $(QUAD_FIT_VIEWS),$(BUILD_DIR)/quad_fit/views)
CLOCK_SRAM_LIBS      = $(KIT_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib \
                       $(KIT_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

# The partition's own insertion at the top comes from its view, unless
# TRIG_TOP_INSERTION_<corner> gives it in ns ('view' takes the view's).
clock_top_libs = $(LIB_DIR)/sky130_fd_sc_hd__$(1).lib $(CLOCK_SRAM_LIBS) $(CLOCK_QUAD_FIT_VIEWS)/quad_fit_$(1).lib
clock_spef     = $(if $(2),$(2)/$(1)_$(3).spef)

# ---------------------------------------------------------------------------
# One run: LEVEL CORNER ODB LIBRARIES SDC SPEF INSERTION LOG
# ---------------------------------------------------------------------------

clock_report_run = cd $(PROJECT_ROOT) && env LEVEL=$(strip $(1)) CORNER=$(strip $(2)) ODB_FILE=$(strip $(3)) \
    LIB_FILES="$(strip $(4))" SDC_FILE=$(strip $(5)) SPEF_FILE=$(strip $(6)) PARTITION_INSERTION_NS=$(strip $(7)) \
    SKEW_LIMIT_NS=$(strip $(SKEW_LIMIT_NS)) PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd \
    $(OPENROAD) -no_init -no_splash -threads $(CLOCK_REPORT_THREADS) -exit scripts/clock_report.tcl > $(strip $(8)) 2>&1

clock_report_show = grep -E '^(RESULT|ERROR|Error)' $(1) || tail -n 5 $(1)

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

.PHONY: clock-report-quad_fit clock-report-trig_top clock-report-selftest

clock-report-quad_fit:
	mkdir -p $(CLOCK_REPORT_DIR)
	status=0; \
	$(foreach corner,$(CLOCK_REPORT_CORNERS), \
	  $(call clock_report_run,quad_fit,$(corner),$(QUAD_FIT_CLOCK_ODB),$(LIB_DIR)/sky130_fd_sc_hd__$(corner).lib, \
	    constraints/quad_fit/func.sdc,$(call clock_spef,quad_fit,$(QUAD_FIT_SPEF_DIR),$(corner)),, \
	    $(CLOCK_REPORT_DIR)/quad_fit_$(corner).log) || status=1; \
	  $(call clock_report_show,$(CLOCK_REPORT_DIR)/quad_fit_$(corner).log);) \
	exit $$status

clock-report-trig_top:
	mkdir -p $(CLOCK_REPORT_DIR)
	status=0; \
	$(foreach corner,$(CLOCK_REPORT_CORNERS), \
	  $(call clock_report_run,trig_top,$(corner),$(TRIG_TOP_CLOCK_ODB),$(call clock_top_libs,$(corner)), \
	    constraints/trig_top/func.sdc,$(call clock_spef,trig_top,$(TRIG_TOP_SPEF_DIR),$(corner)),$(filter-out view,$(TRIG_TOP_INSERTION_$(corner))), \
	    $(CLOCK_REPORT_DIR)/trig_top_$(corner).log) || status=1; \
	  $(call clock_report_show,$(CLOCK_REPORT_DIR)/trig_top_$(corner).log);) \
	exit $$status

# The placed partition has no clock tree, so the report must stop on it
clock-report-selftest:
	mkdir -p $(CLOCK_REPORT_DIR)
	! ($(call clock_report_run,quad_fit,ss_100C_1v60,$(QUAD_FIT_PLACED_ODB),$(LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib, \
	    constraints/quad_fit/func.sdc,,,$(CLOCK_REPORT_DIR)/selftest.log))
	grep '^ERROR clock_report: no clock tree' $(CLOCK_REPORT_DIR)/selftest.log
