# ---------------------------------------------------------------------------
# Makefile  Model, bench, flow and sign-off entry points
# ---------------------------------------------------------------------------

PYTHON  ?= python3
SIGNOFF ?= signoff
LEVELS  := quad_fit trig_top

.PHONY: all model cases bench check-bench ci ci-function ci-early signoff help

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

check-bench:
	$(PYTHON) model/selftest.py
	$(PYTHON) model/cases.py --check

ci-function:
	$(SIGNOFF) run signoff/trig_top.toml --only lock,design,bench,mutants --out build/signoff/ci_trig_top
	$(SIGNOFF) run signoff/quad_fit.toml --only lock,design,bench --out build/signoff/ci_quad_fit

# ---------------------------------------------------------------------------
# Flow stages (flow/flow.mk) and CI
# ---------------------------------------------------------------------------

-include flow/flow.mk

ci-early:
	$(SIGNOFF) run signoff/quad_fit.toml --early $(QUAD_FIT_PLACED) --out build/signoff/early_quad_fit
	$(SIGNOFF) run signoff/trig_top.toml --early $(TRIG_TOP_SYNTH) --out build/signoff/early_trig_top

ci: check-bench ci-function ci-flow ci-early ci-floorplan

# ---------------------------------------------------------------------------
# Full rebuild and sign-off of every level
# ---------------------------------------------------------------------------

signoff:
	$(MAKE) final-quad_fit views-quad_fit
	$(SIGNOFF) run signoff/quad_fit.toml
	$(MAKE) final-trig_top
	$(SIGNOFF) run signoff/trig_top.toml
