# ---------------------------------------------------------------------------
# top.mk  Flow targets of the trig_top level
# ---------------------------------------------------------------------------
# Included by flow/flow.mk, whose orfs_level, views_level and image_level it
# uses.

# Six threads, so that the top runs beside the partition's eight
trig_top_CORES := 6

TRIG_TOP_FILES ?= $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/designs/trig_top.json 2>/dev/null)

# Partition views: those of the partition flow, unless QUAD_FIT_VIEWS names
# another folder, which is then taken as it is. The stages before the tree
# time the partition on an ideal-clock copy (place_views, written by
# partition-views-trig_top), those from the tree on on tree_views.
QUAD_FIT_VIEWS  ?= $(BUILD_DIR)/quad_fit/views
TRIG_TOP_PLACE_VIEWS = $(foreach corner,ss_100C_1v60 ff_n40C_1v95,$(BUILD_DIR)/trig_top/place_views/quad_fit_$(corner).lib)
TRIG_TOP_VIEWS   = $(QUAD_FIT_VIEWS)/quad_fit.lef $(TRIG_TOP_PLACE_VIEWS)
export QUAD_FIT_VIEWS

trig_top_PREREQUISITES  = kit-views $(if $(filter $(BUILD_DIR)/quad_fit/views,$(QUAD_FIT_VIEWS)),views-quad_fit) partition-views-trig_top
trig_top_SYNTH_INPUTS   = $(filter-out rtl/quad_fit.sv rtl/qf_%.sv,$(TRIG_TOP_FILES)) $(if $(wildcard $(PROJECT_ROOT)/designs/trig_top.json),designs/trig_top.json) constraints/trig_top/func.sdc $(TRIG_TOP_VIEWS)
trig_top_FLOORPLAN_INPUTS = flow/trig_top/floorplan.tcl flow/trig_top/tapcell.tcl flow/trig_top/pdn.tcl \
                          flow/trig_top/scan_replace.tcl flow/common/scan.tcl
trig_top_GP_INPUTS      = flow/trig_top/after_global_place.tcl flow/trig_top/scan_stitch.tcl flow/common/scan.tcl
trig_top_PLACE_INPUTS   = flow/trig_top/place_repair.tcl flow/common/tie_padding.tcl flow/common/supply_connect.tcl
trig_top_VIEW_SDC       = constraints/trig_top/func.sdc

# ---------------------------------------------------------------------------
# Back end
# ---------------------------------------------------------------------------

# Partition clock insertion from its clock pin to the mean of its registers,
# by corner, that the top's tree taps the partition early by. Views written
# from the routed partition carry it in their arcs, and 'view' takes the
# middle of their clock tree paths (2.852 ns at ss on R18-ECO2, against a
# mean of 2.893 ns in its clock report). Views with ideal clocks (written
# from the placed partition) need it in ns: make clock-report-quad_fit on the
# partition's tree, mean insertion less the arrival at its two root buffers
# (2.898 ss and 1.166 ff on R15), and then TRIG_TOP_PARTITION_CLOCK_PF as the
# load of those buffers and their net, in pF.
TRIG_TOP_INSERTION_ss_100C_1v60 ?= view
TRIG_TOP_INSERTION_ff_n40C_1v95 ?= view
TRIG_TOP_PARTITION_CLOCK_PF = 0.018

TRIG_TOP_TREE_VIEWS = $(foreach corner,ss_100C_1v60 ff_n40C_1v95,$(BUILD_DIR)/trig_top/tree_views/quad_fit_$(corner).lib)

# Written on every call, so that the stage hashes read their content
.PHONY: partition-views-trig_top tree-views-trig_top
partition-views-trig_top: $(if $(filter $(BUILD_DIR)/quad_fit/views,$(QUAD_FIT_VIEWS)),views-quad_fit)
	$(foreach corner,ss_100C_1v60 ff_n40C_1v95,$(PYTHON) $(PROJECT_ROOT)/flow/trig_top/partition_views.py \
	  $(QUAD_FIT_VIEWS)/quad_fit_$(corner).lib $(BUILD_DIR)/trig_top/place_views/quad_fit_$(corner).lib \
	  --insertion 0 && \
	  $(PYTHON) $(PROJECT_ROOT)/flow/trig_top/partition_views.py \
	  $(QUAD_FIT_VIEWS)/quad_fit_$(corner).lib $(BUILD_DIR)/trig_top/tree_views/quad_fit_$(corner).lib \
	  --insertion $(TRIG_TOP_INSERTION_$(corner)) \
	  $(if $(filter view,$(TRIG_TOP_INSERTION_$(corner))),,--capacitance $(TRIG_TOP_PARTITION_CLOCK_PF)) &&) true

tree-views-trig_top: partition-views-trig_top

trig_top_CTS_INPUTS   = flow/trig_top/cts_prepare.tcl flow/trig_top/cts.tcl flow/trig_top/clock_gates.tcl \
                        flow/common/tie_padding.tcl \
                        flow/common/slack_report.tcl constraints/trig_top/func.sdc $(TRIG_TOP_TREE_VIEWS)
trig_top_GRT_INPUTS   = flow/trig_top/route.tcl flow/common/antenna_repair.tcl \
                        flow/common/tie_padding.tcl flow/common/slack_report.tcl
trig_top_ROUTE_INPUTS =
trig_top_ECO_INPUTS   = flow/common/eco.tcl flow/common/eco_extract.tcl flow/common/kit_rc.tcl \
                        flow/common/eco_clock.tcl flow/common/eco_antenna.tcl flow/common/eco_slew.tcl \
                        flow/common/tie_padding.tcl flow/common/slack_report.tcl flow/trig_top/route.tcl \
                        flow/trig_top/eco_level.tcl flow/trig_top/eco_clock_top.tcl flow/trig_top/clock_gates.tcl \
                        constraints/trig_top/func.sdc $(TRIG_TOP_TREE_VIEWS)
trig_top_FINAL_INPUTS = flow/trig_top/final_prepare.tcl flow/common/final_rc.tcl flow/common/kit_rc.tcl \
                        build/quad_fit/final/quad_fit.gds $(BUILD_DIR)/trig_top/stamps/close.hash

$(eval $(call orfs_level,trig_top))
$(eval $(call orfs_backend,trig_top))

# ---------------------------------------------------------------------------
# Closing repair
# ---------------------------------------------------------------------------
# Passes of flow/common/eco.tcl after the repair rounds, with
# flow/trig_top/eco_close.tcl as the level's steps (close_rounds.sh): the
# rounds' clock repairs and diodes, the next size for the driver of a slew
# or capacitance miss, and a buffer for an antenna miss that diodes have
# not mended. One pass per entry of TRIG_TOP_CLOSE_MODES, each
# a repair mode of the rounds. Run T12 ended its seven rounds at -0.022 ns
# at ss in the flow's extraction, with one antenna net that eight diodes
# had not mended (eco_close.tcl says why) and a slew miss on one net at ss
# in its sign-off: a sizing pass for setup and hold that also mends those,
# then passes without timing repair for what its own repair and routing
# leave. With the notch outputs' hold buffers the first pass's routing left
# one antenna net (net1359 at a scan flop's SCD, met1 ratio 483), whose
# diode from the second pass was not enough, so a third pass isolates it.
# A stage of its own, so that the rounds are kept while it changes.
# ECO_CLOSE_NOTCH_HOLD is the extra hold that the notch outputs are repaired
# for, since flat timing refers them to a later register (eco_close.tcl).
# A slew miss whose driver has no larger size is split by an
# ECO_CLOSE_SPLIT_BUFFER halfway along (T13: one SRAM address net at
# 0.789 ns). Partition configuration and reset inputs with less than
# ECO_CLOSE_PARTITION_HOLD ns of hold slack at ff get a delay cell, since
# the partition's views read hold there up to 0.105 ns better than flat
# timing (T13: -0.004 ns flat at u_quad2/cfg_we, eco_close.tcl); the figure
# is that offset and the rounds' hold margin of 0.08 ns.
TRIG_TOP_CLOSE_MODES   = size 0 0
TRIG_TOP_CLOSE_SETTINGS = ECO_CLOSE_ISOLATE_REACH=50 ECO_CLOSE_ISOLATE_BUFFER=sky130_fd_sc_hd__buf_4 \
                          ECO_CLOSE_NOTCH_HOLD=0.30 ECO_CLOSE_SPLIT_BUFFER=sky130_fd_sc_hd__buf_8 \
                          ECO_CLOSE_PARTITION_HOLD=0.20 ECO_CLOSE_PARTITION_HOLD_PINS=cfg_,rst_n \
                          ECO_CLOSE_DELAY_CELL=sky130_fd_sc_hd__dlygate4sd3_1 ECO_CLOSE_DELAY_OFFSET=50
TRIG_TOP_CLOSE_INPUTS  = flow/trig_top/close_rounds.sh flow/trig_top/eco_close.tcl

$(trig_top_STAMPS)/close.hash: $(trig_top_STAMPS)/eco.hash FORCE
	@cd $(PROJECT_ROOT) && $(STAMP) $@ -u $< -t "$(TRIG_TOP_CLOSE_MODES) $(TRIG_TOP_CLOSE_SETTINGS)" \
	  $(TRIG_TOP_CLOSE_INPUTS)

$(trig_top_STAMPS)/close.done: $(trig_top_STAMPS)/close.hash | $(trig_top_STAMPS)/eco.done
	cd $(PROJECT_ROOT) && flow/trig_top/close_rounds.sh flow/trig_top/config.mk $(call level_dir,trig_top) \
	  $(COMMON_DIR) $(PROJECT_ROOT)/flow/trig_top/eco_close.tcl $(TRIG_TOP_CLOSE_MODES) -- \
	  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_ROOT)/flow/trig_top/config.mk \
	  NUM_CORES=$(call level_cores,trig_top) $(call orfs_dirs,trig_top) $(TRIG_TOP_CLOSE_SETTINGS)
	touch $@

# Finishing reads the closing repair's 5_route.odb
$(trig_top_STAMPS)/final.hash: $(trig_top_STAMPS)/close.hash
$(trig_top_STAMPS)/final.done: | $(trig_top_STAMPS)/close.done

.PHONY: close-trig_top
close-trig_top: $(trig_top_STAMPS)/close.done
$(eval $(call image_level,trig_top))

$(BUILD_DIR)/trig_top/stamps/cts.hash: | tree-views-trig_top

# The views must exist before their content is hashed
$(BUILD_DIR)/trig_top/stamps/synth.hash: | $(trig_top_PREREQUISITES)

# ---------------------------------------------------------------------------
# Reports of the placed top
# ---------------------------------------------------------------------------

TRIG_TOP_RESULTS = $(BUILD_DIR)/trig_top/results

# Timing of both modes at both corners, and one global route for overflow
.PHONY: report-trig_top groute-trig_top
report-trig_top: place-trig_top
	for mode in func shift; do \
	  $(call orfs_make,trig_top) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/trig_top/report.tcl \
	    RUN_LOG_NAME_STEM=report_$$mode REPORT_SDC=$(PROJECT_ROOT)/constraints/trig_top/$$mode.sdc > /dev/null || exit 1; \
	done
	grep -h '^trig_top' $(BUILD_DIR)/trig_top/logs/report_func.log $(BUILD_DIR)/trig_top/logs/report_shift.log

groute-trig_top: place-trig_top
	$(call orfs_make,trig_top) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/trig_top/report.tcl \
	  RUN_LOG_NAME_STEM=groute REPORT_SDC=$(PROJECT_ROOT)/constraints/trig_top/func.sdc GROUTE=1 > /dev/null
	grep -h '^trig_top' $(BUILD_DIR)/trig_top/logs/groute.log

# ---------------------------------------------------------------------------
# Floorplan check
# ---------------------------------------------------------------------------

FPCHECK_DIR = $(BUILD_DIR)/fpcheck
FPCHECK     = cd $(PROJECT_ROOT) && $(OPENROAD) -python -no_init -no_splash -exit scripts/check_floorplan.py

.PHONY: fpcheck-trig_top fpcheck-quad_fit fpcheck-selftest
fpcheck-trig_top: place-trig_top
	$(FPCHECK) top --odb $(TRIG_TOP_RESULTS)/3_place.odb \
	  --config flow/trig_top/config.mk --partition-config flow/quad_fit/config.mk \
	  --partition-lef $(QUAD_FIT_VIEWS)/quad_fit.lef

fpcheck-quad_fit: place-quad_fit
	$(FPCHECK) partition --odb $(BUILD_DIR)/quad_fit/results/3_place.odb \
	  --config flow/quad_fit/config.mk

# The check must fail on the damaged copy of the placed top, in each check
# that tests/floorplan/expected_failures.txt names
fpcheck-selftest: place-trig_top
	mkdir -p $(FPCHECK_DIR)
	cd $(PROJECT_ROOT) && ODB_FILE=$(TRIG_TOP_RESULTS)/3_place.odb BAD_ODB=$(FPCHECK_DIR)/damaged.odb \
	  $(OPENROAD) -no_init -no_splash -exit tests/floorplan/damage_top.tcl > $(FPCHECK_DIR)/damage.log 2>&1
	! ($(FPCHECK) top --odb $(FPCHECK_DIR)/damaged.odb \
	  --config tests/floorplan/bad_top_config.mk --partition-config flow/quad_fit/config.mk \
	  --partition-lef $(QUAD_FIT_VIEWS)/quad_fit.lef > $(FPCHECK_DIR)/selftest.log 2>&1)
	cat $(FPCHECK_DIR)/selftest.log
	grep -v '^#' $(PROJECT_ROOT)/tests/floorplan/expected_failures.txt | while read -r check; do \
	  grep -q "^FAIL  $$check " $(FPCHECK_DIR)/selftest.log || { echo "fpcheck-selftest: '$$check' did not fail"; exit 1; }; \
	done
