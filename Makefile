SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
export TMPDIR := /tmp

SIGNOFF_CONFIG := signoff/onyx_clu.toml
JOBS ?= 8

.PHONY: all ci ci-function ci-layout model-test cases bench mutants coverage fourstate early floorplan-check signoff \
        own-checks power-sources power-sources-check gds lef lib netlist spef sdc

all: ci

include flow/flow.mk

# MODEL AND CASES
model-test:
	python3 model/test_model.py

cases:
	python3 model/gen_cases.py

# FUNCTION
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(JOBS) --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j $(JOBS) --out build/signoff/mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage -j $(JOBS) --out build/signoff/coverage

# Control outputs known after reset, from an all-unknown start (Icarus).
fourstate:
	python3 scripts/fourstate_sim.py

# EARLY SIGN-OFF AND FLOORPLAN CHECK ON THE PLACED DATABASE
PLACED_ODB ?= $(FLOW_RESULTS)/3_3_place_gp.odb

early:
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) -j $(JOBS) --out build/signoff/early

floorplan-check:
	python3 scripts/check_floorplan.py --odb $(PLACED_ODB) --config flow/config.mk

# CONTINUOUS INTEGRATION
# The function checks and the flow to global placement share nothing, so
# they run side by side: the flow on its 8 threads (flow/config.mk), the
# bench, mutants and coverage on CI_JOBS. Each side stops at its first
# failure; ci fails when either side does, after both have ended.
CI_JOBS ?= 6
CI_LOGS := build/ci

ci:
	mkdir -p $(CI_LOGS)
	status=0; \
	$(MAKE) --no-print-directory ci-layout > $(CI_LOGS)/layout.log 2>&1 & layout=$$!; \
	$(MAKE) --no-print-directory ci-function JOBS=$(CI_JOBS) > $(CI_LOGS)/function.log 2>&1 || status=1; \
	wait $$layout || status=1; \
	cat $(CI_LOGS)/function.log $(CI_LOGS)/layout.log; \
	exit $$status

ci-function: model-test mutants coverage fourstate

ci-layout: flow-global-place early floorplan-check

# FULL SIGN-OFF
# The flow runs to the routed, filled database and GDS; sign-off then judges
# every check in both modes, and the project's own checks follow, judged
# against signoff/pending. Both run even when the first fails.
SIGNOFF_OUT := build/signoff/full

signoff: flow-eco
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --out $(SIGNOFF_OUT) --record || status=1; \
	python3 scripts/own_checks.py --parasitics $(SIGNOFF_OUT)/parasitics || status=1; \
	exit $$status

own-checks:
	python3 scripts/own_checks.py --parasitics $(SIGNOFF_OUT)/parasitics

# IR-DROP FEED POINTS
# signoff/power_sources.toml is generated from the floorplan's met5 straps.
# The check fails when the committed file no longer matches the floorplan.
power-sources: flow-floorplan
	$(FLOW_PYTHON) scripts/power_sources.py $(FLOW_RESULTS)/2_floorplan.odb signoff/power_sources.toml

power-sources-check:
	$(FLOW_PYTHON) scripts/power_sources.py $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_WORK)/power_sources.toml
	cmp $(FLOW_WORK)/power_sources.toml signoff/power_sources.toml || \
	  { echo "signoff/power_sources.toml does not match the floorplan: make power-sources" >&2; exit 1; }

# HAND-OFF VIEWS
gds lef lib netlist spef sdc:
	@echo "the $@ view is not built yet: the routed database does not exist in this release" >&2
	@exit 1
