# ---------------------------------------------------------------------------
# Makefile  Model, bench, flow and sign-off entry points
# ---------------------------------------------------------------------------

PYTHON  ?= python3
SIGNOFF ?= signoff
LEVELS  := quad_fit trig_top

.PHONY: all model cases bench check-bench ci ci-function ci-early ci-floorplan signoff

all: model

# ---------------------------------------------------------------------------
# Reference model and generated cases
# ---------------------------------------------------------------------------

model:
	$(PYTHON) model/selftest.py
	$(PYTHON) model/cases.py

cases:
	$(PYTHON) model/cases.py

# ---------------------------------------------------------------------------
# Bench and function checks by sign-off
# ---------------------------------------------------------------------------

bench:
	$(SIGNOFF) run signoff/trig_top.toml --only lock,design,bench --out build/signoff/bench_trig_top

# The committed cases must be what the generator writes from the committed model
check-bench:
	$(PYTHON) model/selftest.py
	$(PYTHON) model/cases.py
	git diff --exit-code --stat -- tests/cases

ci-function:
	$(SIGNOFF) run signoff/trig_top.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_trig_top
	$(SIGNOFF) run signoff/quad_fit.toml --only lock,design,bench,coverage --out build/signoff/ci_quad_fit

# ---------------------------------------------------------------------------
# Flow stages (flow/flow.mk) and CI
# ---------------------------------------------------------------------------

-include flow/flow.mk
include flow/common/clock_report.mk
include tb/netlist/netlist.mk
include tb/netlist/bench_netlist.mk
include scripts/bus_report.mk

TRIG_TOP_SYNTH := build/trig_top/results/1_synth.v

# Early sign-off: the partition on its global placement, the top on its
# synthesized netlist (which needs the partition's views, so the partition is
# placed first)
ci-early: ci-flow
	$(MAKE) views-quad_fit synth-trig_top quad_fit_VIEW_STAGE=place
	$(SIGNOFF) run signoff/quad_fit.toml --early $(QUAD_FIT_PLACED) --out build/signoff/early_quad_fit
	$(SIGNOFF) run signoff/trig_top.toml --early $(TRIG_TOP_SYNTH) --out build/signoff/early_trig_top

ci-floorplan: ci-early
	$(MAKE) fpcheck-quad_fit

ci: check-bench ci-function ci-flow ci-early ci-floorplan

# ---------------------------------------------------------------------------
# Full rebuild and sign-off of every level
# ---------------------------------------------------------------------------

# The project's own checks run after sign-off, since flat timing reads the
# netlists and parasitics that sign-off writes. Each runs even when an
# earlier one fails, and the target fails if any did.
signoff:
	$(MAKE) final-quad_fit views-quad_fit
	$(SIGNOFF) run signoff/quad_fit.toml || touch build/signoff.failed
	$(MAKE) final-trig_top
	$(SIGNOFF) run signoff/trig_top.toml || touch build/signoff.failed
	for check in fpcheck-quad_fit fpcheck-trig_top clock-report-quad_fit clock-report-trig_top \
	             scan-sim-quad_fit scan-sim-trig_top four-state bench-netlist flat-timing; do \
	  $(MAKE) $$check || { echo "FAILED $$check"; touch build/signoff.failed; }; \
	done
	test ! -e build/signoff.failed

# ---------------------------------------------------------------------------
# Flat timing of the top with its partitions
# ---------------------------------------------------------------------------
# Reads each level's final netlist and parasitics as sign-off wrote them.
# Every mode and corner runs; the target fails if any of them did.

FLAT_TOP_OUT       ?= build/signoff/trig_top
FLAT_PARTITION_OUT ?= build/signoff/quad_fit
FLAT_DIR           ?= build/flat
FLAT_SRAM_LIBS      = $(foreach macro,sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8,build/kit/$(macro)_TT_1p8V_25C.lib)

.PHONY: flat-timing
flat-timing: kit-views
	mkdir -p $(FLAT_DIR)
	status=0; \
	for mode in func shift; do \
	  for corner in ss_100C_1v60 ff_n40C_1v95; do \
	    env MODE=$$mode CORNER=$$corner \
	      TOP_NETLIST=$(FLAT_TOP_OUT)/layout/final.v TOP_SPEF=$(FLAT_TOP_OUT)/parasitics/$$corner.spef \
	      PARTITION_NETLIST=$(FLAT_PARTITION_OUT)/layout/final.v \
	      PARTITION_SPEF=$(FLAT_PARTITION_OUT)/parasitics/$$corner.spef \
	      SRAM_LIBS="$(FLAT_SRAM_LIBS)" REPORT=$(FLAT_DIR)/$${mode}_$$corner.rpt \
	      sta -no_init -no_splash -threads 4 -exit scripts/flat_timing.tcl \
	      > $(FLAT_DIR)/$${mode}_$$corner.log 2>&1 || { tail -n 5 $(FLAT_DIR)/$${mode}_$$corner.log; status=1; }; \
	    grep -s '^RESULT' $(FLAT_DIR)/$${mode}_$$corner.rpt; \
	  done; \
	done; \
	exit $$status

# Hold slack at each partition input in func at ff, flat and in the top's
# sign-off (PIN_HOLD_SIGNOFF, the sta.tsv of signoff run), side by side.
# The flat run's own verdict is in its log; this target reports the offset
# of the partitions' views, and fails only when a figure cannot be read.
PIN_HOLD_SIGNOFF ?= $(FLAT_TOP_OUT)/timing/func/ff_n40C_1v95/sta.tsv

.PHONY: flat-pin-hold flat-pin-hold-selftest
flat-pin-hold: kit-views
	mkdir -p $(FLAT_DIR)/pins
	rm -f $(FLAT_DIR)/pins/func_ff_n40C_1v95.pins
	-env MODE=func CORNER=ff_n40C_1v95 \
	  TOP_NETLIST=$(FLAT_TOP_OUT)/layout/final.v TOP_SPEF=$(FLAT_TOP_OUT)/parasitics/ff_n40C_1v95.spef \
	  PARTITION_NETLIST=$(FLAT_PARTITION_OUT)/layout/final.v \
	  PARTITION_SPEF=$(FLAT_PARTITION_OUT)/parasitics/ff_n40C_1v95.spef \
	  SRAM_LIBS="$(FLAT_SRAM_LIBS)" REPORT=$(FLAT_DIR)/pins/func_ff_n40C_1v95.rpt \
	  PIN_REPORT=$(FLAT_DIR)/pins/func_ff_n40C_1v95.pins \
	  sta -no_init -no_splash -threads 4 -exit scripts/flat_timing.tcl > $(FLAT_DIR)/pins/func_ff_n40C_1v95.log 2>&1
	$(PYTHON) scripts/pin_hold_offsets.py --flat $(FLAT_DIR)/pins/func_ff_n40C_1v95.pins --signoff $(PIN_HOLD_SIGNOFF)

# The comparison must fail on a pin report with a line it cannot read
flat-pin-hold-selftest:
	mkdir -p $(FLAT_DIR)/selftest
	printf 'u_quad0/cfg_we 0.100\nu_quad0/cfg_sel slack\n' > $(FLAT_DIR)/selftest/bad.pins
	printf 'slack\tmin\thold\t0\t0.2\tu_quad0/cfg_we\tx\n' > $(FLAT_DIR)/selftest/sta.tsv
	! $(PYTHON) scripts/pin_hold_offsets.py --flat $(FLAT_DIR)/selftest/bad.pins --signoff $(FLAT_DIR)/selftest/sta.tsv
	printf 'u_quad0/cfg_we 0.100\n' > $(FLAT_DIR)/selftest/good.pins
	$(PYTHON) scripts/pin_hold_offsets.py --flat $(FLAT_DIR)/selftest/good.pins --signoff $(FLAT_DIR)/selftest/sta.tsv

# The same run must fail on a partition without parasitics
.PHONY: flat-timing-selftest
flat-timing-selftest: kit-views
	mkdir -p $(FLAT_DIR)/selftest
	if $(MAKE) --no-print-directory flat-timing FLAT_DIR=$(FLAT_DIR)/selftest \
	     FLAT_PARTITION_OUT=$(FLAT_DIR)/selftest/missing > $(FLAT_DIR)/selftest/run.log 2>&1; then \
	  echo "flat timing passed without the partition's parasitics"; exit 1; \
	fi
	grep 'FAIL flat' $(FLAT_DIR)/selftest/*.log
