# ---------------------------------------------------------------------------
# flow.mk  Physical flow targets by level
# ---------------------------------------------------------------------------

FLOW_MK_DIR  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_MK_DIR)/..)
BUILD_DIR    := $(PROJECT_ROOT)/build
KIT_DIR      := $(BUILD_DIR)/kit
COMMON_DIR   := $(PROJECT_ROOT)/flow/common
STAMP        := $(COMMON_DIR)/stamp.sh

FLOW_HOME  ?= /opt/orfs/flow
FLOW_CORES := 8
PYTHON     ?= python3
OPENROAD   ?= openroad

.PHONY: FORCE
FORCE:

# ---------------------------------------------------------------------------
# Kit views
# ---------------------------------------------------------------------------

SRAM_DIR    := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_MACROS := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_SOURCES = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef $(SRAM_DIR)/lib/$(macro)_TT_1p8V_25C.lib)

$(KIT_DIR)/stamps/views.hash: FORCE
	@$(STAMP) $@ $(COMMON_DIR)/kit_views.py $(SRAM_SOURCES)

$(KIT_DIR)/stamps/views.done: $(KIT_DIR)/stamps/views.hash
	$(PYTHON) $(COMMON_DIR)/kit_views.py --out $(KIT_DIR) $(SRAM_SOURCES)
	touch $@

.PHONY: kit-views
kit-views: $(KIT_DIR)/stamps/views.done

# ---------------------------------------------------------------------------
# ORFS stages of one level
# ---------------------------------------------------------------------------
# A level NAME has flow/NAME/config.mk and lists the inputs of each stage in
# NAME_SYNTH_INPUTS, NAME_FLOORPLAN_INPUTS, NAME_GP_INPUTS and NAME_PLACE_INPUTS,
# paths from the project root. Each stage reruns when the content of its own
# inputs or of an earlier stage's inputs changes, and never for a date alone.

orfs_dirs = RESULTS_DIR=$(BUILD_DIR)/$(1)/results LOG_DIR=$(BUILD_DIR)/$(1)/logs \
            REPORTS_DIR=$(BUILD_DIR)/$(1)/reports OBJECTS_DIR=$(BUILD_DIR)/$(1)/objects
orfs_make = cd $(PROJECT_ROOT) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(1)/config.mk NUM_CORES=$(FLOW_CORES) $(call orfs_dirs,$(1))

define orfs_level
$(1)_STAMPS := $(BUILD_DIR)/$(1)/stamps

$$($(1)_STAMPS)/synth.hash: FORCE
	@cd $(PROJECT_ROOT) && $(STAMP) $$@ -t "$(FLOW_CORES)" flow/$(1)/config.mk $$($(1)_SYNTH_INPUTS)

$$($(1)_STAMPS)/floorplan.hash: $$($(1)_STAMPS)/synth.hash FORCE
	@cd $(PROJECT_ROOT) && $(STAMP) $$@ -u $$< $$($(1)_FLOORPLAN_INPUTS)

$$($(1)_STAMPS)/gp.hash: $$($(1)_STAMPS)/floorplan.hash FORCE
	@cd $(PROJECT_ROOT) && $(STAMP) $$@ -u $$< $$($(1)_GP_INPUTS)

$$($(1)_STAMPS)/place.hash: $$($(1)_STAMPS)/gp.hash FORCE
	@cd $(PROJECT_ROOT) && $(STAMP) $$@ -u $$< $$($(1)_PLACE_INPUTS)

$$($(1)_STAMPS)/synth.done: $$($(1)_STAMPS)/synth.hash | $$($(1)_PREREQUISITES)
	$$(call orfs_make,$(1)) do-yosys-canonicalize do-yosys do-1_synth do-synth-report
	cp $(BUILD_DIR)/$(1)/results/1_2_yosys.v $(BUILD_DIR)/$(1)/results/1_synth.v
	touch $$@

$$($(1)_STAMPS)/floorplan.done: $$($(1)_STAMPS)/floorplan.hash | $$($(1)_STAMPS)/synth.done
	$$(call orfs_make,$(1)) do-floorplan
	touch $$@

$$($(1)_STAMPS)/gp.done: $$($(1)_STAMPS)/gp.hash | $$($(1)_STAMPS)/floorplan.done
	$$(call orfs_make,$(1)) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $$@

$$($(1)_STAMPS)/place.done: $$($(1)_STAMPS)/place.hash | $$($(1)_STAMPS)/gp.done
	$$(call orfs_make,$(1)) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $$@

.PHONY: synth-$(1) floorplan-$(1) gp-$(1) place-$(1) clean-$(1)
synth-$(1):     $$($(1)_STAMPS)/synth.done
floorplan-$(1): $$($(1)_STAMPS)/floorplan.done
gp-$(1):        $$($(1)_STAMPS)/gp.done
place-$(1):     $$($(1)_STAMPS)/place.done

clean-$(1):
	rm -rf $(BUILD_DIR)/$(1)/results $(BUILD_DIR)/$(1)/logs $(BUILD_DIR)/$(1)/reports \
	       $(BUILD_DIR)/$(1)/objects $(BUILD_DIR)/$(1)/stamps
endef

# ---------------------------------------------------------------------------
# Timing views of a placed level, one session per corner
# ---------------------------------------------------------------------------

LIB_DIR      := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

define views_level
$$($(1)_STAMPS)/views.hash: $$($(1)_STAMPS)/place.hash FORCE
	@cd $(PROJECT_ROOT) && $(STAMP) $$@ -u $$< $(COMMON_DIR)/views.tcl $$($(1)_VIEW_SDC)

$$($(1)_STAMPS)/views.done: $$($(1)_STAMPS)/views.hash | $$($(1)_STAMPS)/place.done
	mkdir -p $(BUILD_DIR)/$(1)/views
	cd $(PROJECT_ROOT) && for corner in $(VIEW_CORNERS); do \
	  case $$$$corner in tt_*) lef=$(BUILD_DIR)/$(1)/views/$(1).lef ;; *) lef= ;; esac; \
	  env LEVEL=$(1) CORNER=$$$$corner LIB_FILE=$(LIB_DIR)/sky130_fd_sc_hd__$$$$corner.lib \
	    ODB_FILE=$(BUILD_DIR)/$(1)/results/3_place.odb SDC_FILE=$$($(1)_VIEW_SDC) \
	    VIEWS_DIR=$(BUILD_DIR)/$(1)/views PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd \
	    $$$${lef:+LEF_FILE=$$$$lef} \
	    $(OPENROAD) -no_init -no_splash -threads $(FLOW_CORES) -exit $(COMMON_DIR)/views.tcl \
	    > $(BUILD_DIR)/$(1)/logs/views_$$$$corner.log 2>&1 || exit 1; \
	done
	touch $$@

.PHONY: views-$(1)
views-$(1): $$($(1)_STAMPS)/views.done
endef

# ---------------------------------------------------------------------------
# Setup report of a placed level in its main mode at the slow corner
# ---------------------------------------------------------------------------

define report_level
.PHONY: report-$(1)
report-$(1): $$($(1)_STAMPS)/place.done
	cd $(PROJECT_ROOT) && env MODE=func CORNER=ss_100C_1v60 LIB_FILE=$(LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib \
	  ODB_FILE=$(BUILD_DIR)/$(1)/results/3_place.odb SDC_FILE=$$($(1)_VIEW_SDC) \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd \
	  $(OPENROAD) -no_init -no_splash -threads $(FLOW_CORES) -exit $(COMMON_DIR)/timing_report.tcl \
	  > $(BUILD_DIR)/$(1)/reports/place_func_ss.rpt 2>&1
	grep -E '^RESULT|^Design area' $(BUILD_DIR)/$(1)/reports/place_func_ss.rpt
endef

# ---------------------------------------------------------------------------
# Picture of a placed level
# ---------------------------------------------------------------------------

define image_level
$(BUILD_DIR)/$(1)/$(1)_placed.png: $$($(1)_STAMPS)/place.done $(COMMON_DIR)/image.tcl
	cd $(PROJECT_ROOT) && ODB_FILE=$(BUILD_DIR)/$(1)/results/3_place.odb IMAGE_FILE=$$@ \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit $(COMMON_DIR)/image.tcl \
	  > $(BUILD_DIR)/$(1)/logs/image.log 2>&1
	test -s $$@

.PHONY: image-$(1)
image-$(1): $(BUILD_DIR)/$(1)/$(1)_placed.png
endef

# ---------------------------------------------------------------------------
# quad_fit
# ---------------------------------------------------------------------------

QUAD_FIT_FILES ?= $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/designs/quad_fit.json 2>/dev/null)

quad_fit_SYNTH_INPUTS     = $(QUAD_FIT_FILES) $(if $(wildcard $(PROJECT_ROOT)/designs/quad_fit.json),designs/quad_fit.json) \
                            constraints/quad_fit/flow.sdc constraints/quad_fit/func.sdc
quad_fit_FLOORPLAN_INPUTS = flow/quad_fit/pins.tcl flow/quad_fit/pdn.tcl flow/quad_fit/scan_replace.tcl \
                            flow/common/pins.tcl flow/common/supply.tcl flow/common/scan.tcl
quad_fit_GP_INPUTS        = flow/quad_fit/scan_stitch.tcl flow/common/scan.tcl
quad_fit_PLACE_INPUTS     = flow/common/tie_padding.tcl flow/common/supply_connect.tcl
quad_fit_VIEW_SDC         = constraints/quad_fit/func.sdc

$(eval $(call orfs_level,quad_fit))
$(eval $(call views_level,quad_fit))
$(eval $(call image_level,quad_fit))
$(eval $(call report_level,quad_fit))

# Cell counts and the core that they need, with the taps' share of the core
# under the kit's tap rule (6,466 taps of 1.25 um2 in a 486,281 um2 core)
.PHONY: size-quad_fit
size-quad_fit: $(quad_fit_STAMPS)/synth.done
	$(PYTHON) $(COMMON_DIR)/size_report.py $(BUILD_DIR)/quad_fit/reports/synth_stat.txt \
	  --liberty $(LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib --utilization 0.50 --tap-share 0.0166 --width 750 \
	  | tee $(BUILD_DIR)/quad_fit/reports/size.txt

# Continuous integration: flow through global placement and its checks, and
# the same checks seen to fail on broken constraints.
.PHONY: ci-quad_fit ci-selftest-quad_fit
ci-quad_fit:
	$(PROJECT_ROOT)/scripts/ci_flow.sh

ci-selftest-quad_fit: gp-quad_fit
	$(PROJECT_ROOT)/scripts/ci_flow.sh --selftest

# Database that CI places and that the early sign-off check reads
QUAD_FIT_PLACED := $(BUILD_DIR)/quad_fit/results/3_3_place_gp.odb

.PHONY: ci-flow
ci-flow: ci-quad_fit

# ---------------------------------------------------------------------------
# trig_top
# ---------------------------------------------------------------------------

-include $(FLOW_MK_DIR)/trig_top/top.mk
