SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
export TMPDIR := /tmp

SIGNOFF_CONFIG := signoff/onyx_clu.toml
JOBS ?= 8

.PHONY: clock-report all ci ci-function ci-layout model-test cases bench mutants coverage fourstate pointer-skew scan-capture early floorplan-check signoff \
        own-checks stage-sums power-sources power-sources-check gds lef lib netlist spef sdc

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

# One link's Gray write pointer 0.6 ns late at the core, across four core
# reset releases: skew bits and write slots (Icarus).
pointer-skew:
	python3 scripts/pointer_skew_sim.py

# One capture per clock domain on the routed netlist, every bit shifted out
# and compared with the netlist's own next state (Icarus).
CAPTURE_ODB ?= $(ECO_RESULTS)/6_final.odb

scan-capture:
	python3 scripts/scan_capture_sim.py --odb $(CAPTURE_ODB) --chains $(FLOW_RESULTS)/scan_chains.json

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
	mkdir -p $(CI_LOGS); status=0; \
	$(MAKE) --no-print-directory ci-layout > $(CI_LOGS)/layout.log 2>&1 & layout=$$!; \
	$(MAKE) --no-print-directory ci-function JOBS=$(CI_JOBS) > $(CI_LOGS)/function.log 2>&1 || status=1; \
	wait $$layout || status=1; \
	cat $(CI_LOGS)/function.log $(CI_LOGS)/layout.log; \
	exit $$status

ci-function: model-test mutants coverage fourstate pointer-skew

ci-layout: flow-global-place early floorplan-check

# FULL SIGN-OFF
# The flow runs to the routed, filled database and GDS; sign-off then judges
# every check in both modes. The project's own checks are judged against
# signoff/pending: those that read only the final database (OWN_BESIDE, the
# scan simulations above all) run beside sign-off, and the clock checks,
# which read sign-off's extraction, after it. The hand-off views, which read
# only the final database and GDS, are built and read back beside sign-off
# too. Each runs even when another fails.
SIGNOFF_OUT := build/signoff/full
OWN_OUT := build/own
OWN_BESIDE := scan_shift scan_capture fourstate pointer_skew floorplan bus_latency power_sources

signoff: flow-eco
	status=0; mkdir -p $(OWN_OUT); \
	python3 scripts/own_checks.py --only $(OWN_BESIDE) --out $(OWN_OUT) > $(OWN_OUT)/beside.txt 2>&1 & beside=$$!; \
	$(MAKE) --no-print-directory views > $(OWN_OUT)/views.txt 2>&1 & views=$$!; \
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --out $(SIGNOFF_OUT) --record || status=1; \
	wait $$beside || status=1; \
	cat $(OWN_OUT)/beside.txt; \
	python3 scripts/own_checks.py --only clock --out $(OWN_OUT) --parasitics $(SIGNOFF_OUT)/parasitics || status=1; \
	wait $$views || { status=1; echo "views: failed" >&2; }; \
	cat $(OWN_OUT)/views.txt; \
	exit $$status

own-checks:
	python3 scripts/own_checks.py --out $(OWN_OUT) --parasitics $(SIGNOFF_OUT)/parasitics

# Arrivals by corner and by branch of the core clock, for run records.
clock-report:
	python3 scripts/clock_report.py --odb $(ECO_RESULTS)/6_final.odb \
	  --spef '$(SIGNOFF_OUT)/parasitics/{corner}.spef' --branches

# STAGE SUMS
# The MD5 sum of each stage's database, for run records: two builds of one
# commit are compared stage by stage to find the first that differs.
stage-sums:
	@for f in $(FLOW_RESULTS)/1_synth.odb $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/3_3_place_gp.odb \
	  $(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/4_1_cts.odb $(FLOW_RESULTS)/4_cts.odb $(FLOW_RESULTS)/5_1_grt.odb \
	  $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_eco.odb \
	  $(ECO_RESULTS)/6_0_eco_timing.odb $(ECO_RESULTS)/6_0_eco_timing2.odb $(ECO_RESULTS)/6_0_eco_mend.odb \
	  $(ECO_RESULTS)/6_1_fill.odb \
	  $(ECO_RESULTS)/6_final.odb; do \
	  if [ -f $$f ]; then md5sum $$f | sed 's| .*/| |'; else echo "missing $$(basename $$f)"; exit 1; fi; \
	done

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
# The routed block as chip integration takes it: GDS, abstract LEF, netlists,
# parasitics at the three extraction corners, timing models at ss and ff,
# and the constraints of both modes. scripts/check_views.py reads every view
# back with the tool that takes it, holds the models against the block's own
# timing and writes report.txt beside the views. FINAL_ODB and FINAL_GDS can
# point at another run's results.
.PHONY: views
VIEWS_OUT ?= build/views
FINAL_ODB ?= $(ECO_RESULTS)/6_final.odb
FINAL_GDS ?= $(ECO_RESULTS)/6_final.gds
VIEWS_JOBS ?= 2
VIEWS_THREADS ?= 2
VIEWS_LOGS := $(VIEWS_OUT)/logs
VIEWS_OPENROAD := openroad -threads $(VIEWS_THREADS) -no_init -no_splash -exit
VIEWS_CELL_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
VIEWS_SS_LIBS := $(VIEWS_CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(abspath $(SRAM_LIBS))
VIEWS_FF_LIBS := $(VIEWS_CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(abspath $(SRAM_LIBS))

VIEW_GDS := $(VIEWS_OUT)/onyx_clu.gds
VIEW_LEF := $(VIEWS_OUT)/onyx_clu.lef
VIEW_NETLISTS := $(VIEWS_OUT)/onyx_clu.v $(VIEWS_OUT)/onyx_clu.lvs.v
VIEW_SPEFS := $(VIEWS_OUT)/onyx_clu_max.spef $(VIEWS_OUT)/onyx_clu_nom.spef $(VIEWS_OUT)/onyx_clu_min.spef
VIEW_LIBS := $(VIEWS_OUT)/onyx_clu_ss_100C_1v60.lib $(VIEWS_OUT)/onyx_clu_ff_n40C_1v95.lib
VIEW_SDCS := $(VIEWS_OUT)/onyx_clu_func.sdc $(VIEWS_OUT)/onyx_clu_shift.sdc
VIEW_FILES := $(VIEW_GDS) $(VIEW_LEF) $(VIEW_NETLISTS) $(VIEW_SPEFS) $(VIEW_LIBS) $(VIEW_SDCS)

views:
	$(MAKE) --no-print-directory -j$(VIEWS_JOBS) $(VIEW_FILES)
	python3 scripts/check_views.py --views $(VIEWS_OUT) --odb $(FINAL_ODB) \
	  --lefs $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
	    $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(SRAM_LEFS) \
	  --sram-libs $(SRAM_LIBS) --jobs $(VIEWS_JOBS) --threads $(VIEWS_THREADS)

gds: $(VIEW_GDS)
lef: $(VIEW_LEF)
netlist: $(VIEW_NETLISTS)
spef: $(VIEW_SPEFS)
lib: $(VIEW_LIBS)
sdc: $(VIEW_SDCS)

# A failed session leaves no view behind, so the next run makes it again.
views_session = $(1) > $(VIEWS_LOGS)/$(2).log 2>&1 || \
	{ tail -n 20 $(VIEWS_LOGS)/$(2).log >&2; rm -f $(3); exit 1; }

$(VIEW_GDS): $(FINAL_GDS)
	mkdir -p $(@D)
	cp $< $@

$(VIEW_LEF) $(VIEW_NETLISTS) &: $(FINAL_ODB) flow/views_abstract.tcl
	mkdir -p $(VIEWS_LOGS)
	$(call views_session,ONYX_VIEWS_ODB=$(FINAL_ODB) ONYX_VIEWS_LEF=$(VIEW_LEF) \
	  ONYX_VIEWS_NETLIST=$(word 1,$(VIEW_NETLISTS)) ONYX_VIEWS_LVS_NETLIST=$(word 2,$(VIEW_NETLISTS)) \
	  $(VIEWS_OPENROAD) flow/views_abstract.tcl,abstract,$(VIEW_LEF) $(VIEW_NETLISTS))

# The final database extracted as the ECO stage extracts, one session per
# corner: the kit's max, nom and min OpenRCX rules.
$(VIEWS_OUT)/onyx_clu_%.spef: $(FINAL_ODB) flow/eco_extract.tcl
	mkdir -p $(VIEWS_LOGS)
	$(call views_session,ONYX_EXTRACT_ODB=$(FINAL_ODB) \
	  ONYX_EXTRACT_RULES=$(RCX_RULES_DIR)/rules.openrcx.sky130A.$*.calibre \
	  ONYX_EXTRACT_SPEF=$@ $(VIEWS_OPENROAD) flow/eco_extract.tcl,extract_$*,$@)

# The models are written from a copy of the func SDC without a driving cell
# on the clock ports and without the output load. write_timing_model counts
# the clock port's driving cell into every arc, and the output load into
# each output arc, on top of the arc's own table in load.
$(VIEWS_OUT)/func_model.sdc: constraints/func.sdc
	mkdir -p $(@D)
	sed -e 's/^\(set_driving_cell .*\)\[all_inputs\]$$/\1[all_inputs -no_clocks]/' -e '/^set_load /d' $< > $@
	grep -q '^set_driving_cell .*\[all_inputs -no_clocks\]$$' $@ && ! grep -q 'set_load' $@ || \
	  { echo "$@: the func SDC no longer sets the driving cell and load as expected" >&2; rm -f $@; exit 1; }

$(VIEWS_OUT)/onyx_clu_ss_100C_1v60.lib: $(VIEWS_OUT)/onyx_clu_max.spef $(VIEWS_OUT)/func_model.sdc \
  $(FINAL_ODB) $(SRAM_LIBS) flow/views_liberty.tcl
	$(call views_session,ONYX_VIEWS_ODB=$(FINAL_ODB) ONYX_VIEWS_LIBS="$(VIEWS_SS_LIBS)" \
	  ONYX_VIEWS_SPEF=$< ONYX_VIEWS_SDC=$(word 2,$^) ONYX_VIEWS_LIBRARY=onyx_clu_ss_100C_1v60 \
	  ONYX_VIEWS_OUT=$@ $(VIEWS_OPENROAD) flow/views_liberty.tcl,liberty_ss_100C_1v60,$@)

$(VIEWS_OUT)/onyx_clu_ff_n40C_1v95.lib: $(VIEWS_OUT)/onyx_clu_min.spef $(VIEWS_OUT)/func_model.sdc \
  $(FINAL_ODB) $(SRAM_LIBS) flow/views_liberty.tcl
	$(call views_session,ONYX_VIEWS_ODB=$(FINAL_ODB) ONYX_VIEWS_LIBS="$(VIEWS_FF_LIBS)" \
	  ONYX_VIEWS_SPEF=$< ONYX_VIEWS_SDC=$(word 2,$^) ONYX_VIEWS_LIBRARY=onyx_clu_ff_n40C_1v95 \
	  ONYX_VIEWS_OUT=$@ $(VIEWS_OPENROAD) flow/views_liberty.tcl,liberty_ff_n40C_1v95,$@)

# The port budgets' reference registers are found at ss on the max extraction.
$(VIEWS_OUT)/onyx_clu_%.sdc: constraints/%.sdc $(VIEWS_OUT)/onyx_clu_max.spef \
  $(FINAL_ODB) $(SRAM_LIBS) flow/views_sdc.tcl
	$(call views_session,ONYX_VIEWS_ODB=$(FINAL_ODB) ONYX_VIEWS_LIBS="$(VIEWS_SS_LIBS)" \
	  ONYX_VIEWS_SPEF=$(word 2,$^) ONYX_VIEWS_SDC=$< ONYX_VIEWS_OUT=$@ \
	  $(VIEWS_OPENROAD) flow/views_sdc.tcl,sdc_$*,$@)
