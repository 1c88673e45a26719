# ---------------------------------------------------------------------------
# flow.mk  Physical flow targets by level
# ---------------------------------------------------------------------------

FLOW_MK_DIR  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_MK_DIR)/..)
BUILD_DIR    := $(PROJECT_ROOT)/build
KIT_DIR      := $(BUILD_DIR)/kit
COMMON_DIR   := $(PROJECT_ROOT)/flow/common
STAMP        := $(COMMON_DIR)/stamp.sh
# The settings of the repair stage that list its rounds (eco_rounds.sh)
ECO_ROUND_LISTS := (ROUNDS|REPAIR_ROUNDS|SIZING_ROUNDS|DESIGN_ROUNDS|ESTIMATE_ROUNDS)

FLOW_HOME  ?= /opt/orfs/flow
FLOW_CORES := 8

# Threads of a level's runs, pinned, since runs repeat exactly only at a
# fixed count (NAME_CORES, else FLOW_CORES)
level_cores = $(or $($(1)_CORES),$(FLOW_CORES))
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
# A level builds in build/NAME, or in NAME_BUILD_DIR when that is given.
# Synthesis hashes the level's config.mk without the sections of the stages
# after placement (BACKEND_SECTIONS), which must hold only their settings.

SECTION          := $(COMMON_DIR)/config_section.sh
BACKEND_SECTIONS := "Clock tree" "Global routing" "Detailed routing" "Repair after routing" "Finishing"

level_dir = $(abspath $(or $($(1)_BUILD_DIR),$(BUILD_DIR)/$(1)))
orfs_dirs = RESULTS_DIR=$(call level_dir,$(1))/results LOG_DIR=$(call level_dir,$(1))/logs \
            REPORTS_DIR=$(call level_dir,$(1))/reports OBJECTS_DIR=$(call level_dir,$(1))/objects
orfs_make = cd $(PROJECT_ROOT) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(1)/config.mk NUM_CORES=$(call level_cores,$(1)) $(call orfs_dirs,$(1))

define orfs_level
$(1)_STAMPS  := $(call level_dir,$(1))/stamps
$(1)_RESULTS := $(call level_dir,$(1))/results

# A config.mk that has none of those sections is hashed as the file itself.
$$($(1)_STAMPS)/synth.hash: FORCE
	@cd $(PROJECT_ROOT) && mkdir -p $$(@D) && \
	  $(SECTION) flow/$(1)/config.mk -x $(BACKEND_SECTIONS) > $$@.settings && \
	  settings=$$@.settings && { ! cmp -s $$@.settings flow/$(1)/config.mk || settings=flow/$(1)/config.mk; } && \
	  $(STAMP) $$@ -t "$(call level_cores,$(1))" $$$$settings $$($(1)_SYNTH_INPUTS)

$$($(1)_STAMPS)/floorplan.hash: $$($(1)_STAMPS)/synth.hash FORCE
	@cd $(PROJECT_ROOT) && $(STAMP) $$@ -u $$< $$($(1)_FLOORPLAN_INPUTS)

$$($(1)_STAMPS)/gp.hash: $$($(1)_STAMPS)/floorplan.hash FORCE
	@cd $(PROJECT_ROOT) && $(STAMP) $$@ -u $$< $$($(1)_GP_INPUTS)

$$($(1)_STAMPS)/place.hash: $$($(1)_STAMPS)/gp.hash FORCE
	@cd $(PROJECT_ROOT) && $(STAMP) $$@ -u $$< $$($(1)_PLACE_INPUTS)

$$($(1)_STAMPS)/synth.done: $$($(1)_STAMPS)/synth.hash | $$($(1)_PREREQUISITES)
	$$(call orfs_make,$(1)) do-yosys-canonicalize do-yosys do-1_synth do-synth-report
	cp $$($(1)_RESULTS)/1_2_yosys.v $$($(1)_RESULTS)/1_synth.v
	touch $$@

$$($(1)_STAMPS)/floorplan.done: $$($(1)_STAMPS)/floorplan.hash | $$($(1)_STAMPS)/synth.done
	$$(call orfs_make,$(1)) do-floorplan
	touch $$@

$$($(1)_STAMPS)/gp.done: $$($(1)_STAMPS)/gp.hash | $$($(1)_STAMPS)/floorplan.done
	$$(call orfs_make,$(1)) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $$@

$$($(1)_STAMPS)/place.done: $$($(1)_STAMPS)/place.hash | $$($(1)_STAMPS)/gp.done
	$$(call orfs_make,$(1)) do-3_4_place_resized do-3_5_place_dp do-3_place.sdc do-3_6_place_repair_timing
	cp $$($(1)_RESULTS)/3_6_place_repair_timing.odb $$($(1)_RESULTS)/3_place.odb
	touch $$@

.PHONY: synth-$(1) floorplan-$(1) gp-$(1) place-$(1) clean-$(1)
synth-$(1):     $$($(1)_STAMPS)/synth.done
floorplan-$(1): $$($(1)_STAMPS)/floorplan.done
gp-$(1):        $$($(1)_STAMPS)/gp.done
place-$(1):     $$($(1)_STAMPS)/place.done

clean-$(1):
	rm -rf $$($(1)_RESULTS) $(call level_dir,$(1))/logs $(call level_dir,$(1))/reports \
	       $(call level_dir,$(1))/objects $$($(1)_STAMPS) $(call level_dir,$(1))/final
endef

# ---------------------------------------------------------------------------
# ORFS stages of one level after placement
# ---------------------------------------------------------------------------
# The clock tree starts from the content of the placed database, of the
# level's config.mk section "Clock tree" and of NAME_CTS_INPUTS. Global
# routing adds the section "Global routing" and NAME_GRT_INPUTS, detailed
# routing "Detailed routing", and the final stage "Finishing". NAME_UPSTREAM
# is what makes the placed database, place-NAME's stamp unless given; set
# empty, the back end starts from the placed database in the build folder.
# The final database, GDS and netlist are copied to final/NAME.odb, NAME.gds
# and NAME.v.

# Hash of a back-end stage: STAMP UPSTREAM SECTION FILES
backend_stamp = cd $(PROJECT_ROOT) && mkdir -p $(dir $(1)) && \
                $(SECTION) flow/$(5)/config.mk "$(3)" > $(1).settings && \
                $(STAMP) $(1) $(2) $(1).settings $(4)

define orfs_backend
$(1)_UPSTREAM ?= $$($(1)_STAMPS)/place.done
$(1)_FINAL    := $(call level_dir,$(1))/final

$$($(1)_STAMPS)/cts.hash: $$($(1)_UPSTREAM) FORCE
	@$$(call backend_stamp,$$@,-t "$(call level_cores,$(1))",Clock tree,$$($(1)_RESULTS)/3_place.odb $$($(1)_RESULTS)/3_place.sdc $$($(1)_CTS_INPUTS),$(1))

$$($(1)_STAMPS)/grt.hash: $$($(1)_STAMPS)/cts.hash FORCE
	@$$(call backend_stamp,$$@,-u $$<,Global routing,$$($(1)_GRT_INPUTS),$(1))

$$($(1)_STAMPS)/route.hash: $$($(1)_STAMPS)/grt.hash FORCE
	@$$(call backend_stamp,$$@,-u $$<,Detailed routing,$$($(1)_ROUTE_INPUTS),$(1))

$$($(1)_STAMPS)/eco.hash: $$($(1)_STAMPS)/route.hash FORCE
	@$$(if $$(shell grep -s '^# Repair after routing' $(PROJECT_ROOT)/flow/$(1)/config.mk), \
	  $$(call backend_stamp,$$@,-u $$<,Repair after routing,$$($(1)_ECO_INPUTS),$(1)) && \
	  { grep -v -E '^export ECO_$$(ECO_ROUND_LISTS) ' $$@.settings > $$(@D)/eco_base.settings || true; } && \
	  $(STAMP) $$(@D)/eco_base.hash -u $$< $$(@D)/eco_base.settings $$($(1)_ECO_INPUTS), \
	  cd $(PROJECT_ROOT) && $(STAMP) $$@ -u $$<)

$$($(1)_STAMPS)/final.hash: $$($(1)_STAMPS)/eco.hash FORCE
	@$$(call backend_stamp,$$@,-u $$<,Finishing,$$($(1)_FINAL_INPUTS),$(1))

$$($(1)_STAMPS)/cts.done: $$($(1)_STAMPS)/cts.hash
	$$(call orfs_make,$(1)) do-4_1_cts do-4_cts
	grep '^RESULT' $(call level_dir,$(1))/logs/4_1_cts.log
	touch $$@

$$($(1)_STAMPS)/grt.done: $$($(1)_STAMPS)/grt.hash | $$($(1)_STAMPS)/cts.done
	$$(call orfs_make,$(1)) do-5_1_grt
	grep '^RESULT' $(call level_dir,$(1))/logs/5_1_grt.log
	touch $$@

$$($(1)_STAMPS)/route.done: $$($(1)_STAMPS)/route.hash | $$($(1)_STAMPS)/grt.done
	$$(call orfs_make,$(1)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	grep -E 'Number of violations|ANT-0002' $(call level_dir,$(1))/logs/5_2_route.log | tail -2
	cp $$($(1)_RESULTS)/5_route.odb $$($(1)_RESULTS)/5_3_routed.odb
	touch $$@

# Repair on the routed database (flow/common/eco.tcl, on the parasitics of
# eco_extract.tcl) when the level's config.mk has the section, else the
# routed database goes on as it is. ECO_ROUNDS in that section gives the
# rounds: each is extracted again and repaired, round N writes
# 5_route_ecoN.odb and reports/ecoN_antennas.log, whose misses round N + 1
# mends (round 1 those of detailed routing), and the last becomes
# 5_route.odb. Rounds past ECO_REPAIR_ROUNDS (default: all) repair no
# timing, and only place the clock repairs and diodes, except the rounds
# that ECO_SIZING_ROUNDS lists, which repair timing by cell sizes only, and
# those that ECO_DESIGN_ROUNDS lists, which mend slew and capacitance on
# placement estimates and then repair timing by sizes (eco.tcl). The rounds
# that ECO_ESTIMATE_ROUNDS lists repair with ECO_ESTIMATE = placement.
# TOP_AFTER_TREE gives the top the partition views that carry the clock
# insertion, as its tree stage had. flow/common/eco_rounds.sh runs the
# rounds and keeps a round whose own inputs are unchanged: its keys start
# from eco_base.hash, the stage's hash without the round lists
# (ECO_ROUND_LISTS), so that a round added at the end reruns no earlier one.
$$($(1)_STAMPS)/eco.done: $$($(1)_STAMPS)/eco.hash | $$($(1)_STAMPS)/route.done
	$$(if $$(shell grep -s '^# Repair after routing' $(PROJECT_ROOT)/flow/$(1)/config.mk), \
	  cd $(PROJECT_ROOT) && $(COMMON_DIR)/eco_rounds.sh flow/$(1)/config.mk $(call level_dir,$(1)) $(COMMON_DIR) -- \
	    $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(1)/config.mk \
	    NUM_CORES=$(call level_cores,$(1)) $(call orfs_dirs,$(1)), \
	  cp $$($(1)_RESULTS)/5_3_routed.odb $$($(1)_RESULTS)/5_route.odb)
	touch $$@

$$($(1)_STAMPS)/final.done: $$($(1)_STAMPS)/final.hash | $$($(1)_STAMPS)/eco.done
	$$(call orfs_make,$(1)) do-finish do-gds
	mkdir -p $$($(1)_FINAL)
	cp $$($(1)_RESULTS)/6_final.odb $$($(1)_FINAL)/$(1).odb
	cp $$($(1)_RESULTS)/6_final.gds $$($(1)_FINAL)/$(1).gds
	cp $$($(1)_RESULTS)/6_final.v $$($(1)_FINAL)/$(1).v
	touch $$@

.PHONY: cts-$(1) grt-$(1) route-$(1) eco-$(1) final-$(1)
cts-$(1):   $$($(1)_STAMPS)/cts.done
grt-$(1):   $$($(1)_STAMPS)/grt.done
route-$(1): $$($(1)_STAMPS)/route.done
eco-$(1):   $$($(1)_STAMPS)/eco.done
final-$(1): $$($(1)_STAMPS)/final.done
endef

# ---------------------------------------------------------------------------
# Hand-off views of a level, one session per corner
# ---------------------------------------------------------------------------
# From the routed database by default (NAME_VIEW_STAGE = final): abstract,
# Liberty of each corner on the parasitics extracted with that corner's rules,
# the SPEF of each corner and the final netlist. With NAME_VIEW_STAGE = place
# the abstract and Liberty come from the placed database, with ideal clocks
# and placement parasitics, so that the next level can start early.

LIB_DIR      := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
RCX_DIR      := $(PDK_ROOT)/sky130A/libs.tech/openlane
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

# Extraction rules by corner: slow with maximum RC, fast with minimum
view_rc = $(RCX_DIR)/rules.openrcx.sky130A.$(if $(filter ss_%,$(1)),max,$(if $(filter ff_%,$(1)),min,nom)).calibre

define views_level
$(1)_VIEW_STAGE ?= final
$(1)_VIEWS      := $(call level_dir,$(1))/views
$(1)_VIEW_ODB    = $$($(1)_RESULTS)/$$(if $$(filter place,$$($(1)_VIEW_STAGE)),3_place.odb,6_final.odb)

$$($(1)_STAMPS)/views.hash: $$($(1)_STAMPS)/$$($(1)_VIEW_STAGE).hash FORCE
	@cd $(PROJECT_ROOT) && $(STAMP) $$@ -u $$< -t "$$($(1)_VIEW_STAGE) $(FLOW_CORES)" $(COMMON_DIR)/views.tcl $(COMMON_DIR)/eco_antenna.tcl $(COMMON_DIR)/kit_rc.tcl $$($(1)_VIEW_SDC)

$$($(1)_STAMPS)/views.done: $$($(1)_STAMPS)/views.hash | $$($(1)_STAMPS)/$$($(1)_VIEW_STAGE).done
	rm -rf $$($(1)_VIEWS)
	mkdir -p $$($(1)_VIEWS)
	cd $(PROJECT_ROOT) && $$(foreach corner,$(VIEW_CORNERS),env LEVEL=$(1) CORNER=$$(corner) \
	    LIB_FILE=$(LIB_DIR)/sky130_fd_sc_hd__$$(corner).lib ODB_FILE=$$($(1)_VIEW_ODB) \
	    SDC_FILE=$$($(1)_VIEW_SDC) VIEWS_DIR=$$($(1)_VIEWS) PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd \
	    $$(if $$(filter tt_%,$$(corner)),LEF_FILE=$$($(1)_VIEWS)/$(1).lef) \
	    $$(if $$(filter final,$$($(1)_VIEW_STAGE)),RCX_RULES=$$(call view_rc,$$(corner)) SPEF_FILE=$$($(1)_VIEWS)/$(1)_$$(corner).spef) \
	    $(OPENROAD) -no_init -no_splash -threads $(FLOW_CORES) -exit $(COMMON_DIR)/views.tcl \
	    > $(call level_dir,$(1))/logs/views_$$(corner).log 2>&1 &&) true
	$$(if $$(filter final,$$($(1)_VIEW_STAGE)),cp $$($(1)_RESULTS)/6_final.v $$($(1)_VIEWS)/$(1).v)
	grep -h '^wrote' $(call level_dir,$(1))/logs/views_*.log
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
	  ODB_FILE=$$($(1)_RESULTS)/3_place.odb SDC_FILE=$$($(1)_VIEW_SDC) \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd \
	  $(OPENROAD) -no_init -no_splash -threads $(FLOW_CORES) -exit $(COMMON_DIR)/timing_report.tcl \
	  > $(call level_dir,$(1))/reports/place_func_ss.rpt 2>&1
	grep -E '^RESULT|^Design area' $(call level_dir,$(1))/reports/place_func_ss.rpt
endef

# ---------------------------------------------------------------------------
# Picture of a placed level
# ---------------------------------------------------------------------------

define image_level
$(call level_dir,$(1))/$(1)_placed.png: $$($(1)_STAMPS)/place.done $(COMMON_DIR)/image.tcl
	cd $(PROJECT_ROOT) && ODB_FILE=$$($(1)_RESULTS)/3_place.odb IMAGE_FILE=$$@ \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit $(COMMON_DIR)/image.tcl \
	  > $(call level_dir,$(1))/logs/image.log 2>&1
	test -s $$@

.PHONY: image-$(1)
image-$(1): $(call level_dir,$(1))/$(1)_placed.png

# Routed picture with its wires, reduced to 800 pixels wide and 64 colours
# (ImageMagick) for runs/
$(call level_dir,$(1))/$(1)_routed.png: $$($(1)_STAMPS)/final.done $(COMMON_DIR)/image.tcl
	cd $(PROJECT_ROOT) && ODB_FILE=$$($(1)_FINAL)/$(1).odb IMAGE_FILE=$$@.full.png IMAGE_ROUTING=1 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit $(COMMON_DIR)/image.tcl \
	  > $(call level_dir,$(1))/logs/image_routed.log 2>&1
	convert $$@.full.png -resize 800x -colors 64 PNG8:$$@
	test -s $$@

.PHONY: image-routed-$(1)
image-routed-$(1): $(call level_dir,$(1))/$(1)_routed.png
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
quad_fit_CTS_INPUTS       = flow/quad_fit/cts.tcl flow/common/tie_padding.tcl flow/common/slack_report.tcl \
                            constraints/quad_fit/flow.sdc constraints/quad_fit/func.sdc
quad_fit_GRT_INPUTS       = flow/quad_fit/route.tcl flow/common/antenna_repair.tcl \
                            flow/common/tie_padding.tcl flow/common/slack_report.tcl
quad_fit_ROUTE_INPUTS     =
quad_fit_ECO_INPUTS       = flow/common/eco.tcl flow/common/eco_extract.tcl flow/common/kit_rc.tcl \
                            flow/common/eco_clock.tcl flow/common/eco_antenna.tcl flow/common/eco_slew.tcl \
                            flow/common/tie_padding.tcl flow/common/slack_report.tcl \
                            constraints/quad_fit/flow.sdc constraints/quad_fit/func.sdc
quad_fit_FINAL_INPUTS     = flow/common/final_rc.tcl flow/common/kit_rc.tcl
quad_fit_VIEW_SDC         = constraints/quad_fit/func.sdc

$(eval $(call orfs_level,quad_fit))
$(eval $(call orfs_backend,quad_fit))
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
