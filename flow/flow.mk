FLOW_MAKEFILE := $(lastword $(MAKEFILE_LIST))
FLOW_WORK ?= build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/sky130hd/onyx_clu/base
FLOW_PYTHON := openroad -python -no_init -no_splash -exit
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(FLOW_WORK)

SRAM_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib
SRAM_LIBS := $(FLOW_WORK)/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib \
	$(FLOW_WORK)/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
SRAM_LEF_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef
SRAM_LEFS := $(FLOW_WORK)/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
	$(FLOW_WORK)/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef

.PHONY: flow-synth flow-floorplan flow-global-place flow-place flow-cts flow-route flow-final \
        flow-eco flow-timing flow-check flow-image flow-clean

# SRAM LIBERTY
# The kit's 0.04 ns limit on address and mask pins is dropped in this copy.
# The SDC's max transition holds those pins instead.
$(FLOW_WORK)/lib/%.lib: $(SRAM_LIB_DIR)/%.lib
	mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

# SRAM LEF
# The kit's LEFs state no antenna values, so antenna repair would leave the
# nets into the SRAMs unprotected. This copy gives each input pin a gate
# area of 0.06 um2.
$(FLOW_WORK)/lef/%.lef: $(SRAM_LEF_DIR)/%.lef
	mkdir -p $(@D)
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@
	test $$(grep -c ANTENNAGATEAREA $@) -eq $$(grep -c 'DIRECTION INPUT' $<)

# SYNTHESIS
flow-synth: $(SRAM_LIBS) $(SRAM_LEFS)
	$(ORFS) synth

# FLOORPLAN DATA
# A changed outline, macro row or pin invalidates every stage after synthesis.
FLOORPLAN_DATA := floorplan.mk macros.tcl pins.tcl
$(FLOW_WORK)/floorplan.mk: $(FLOW_RESULTS)/1_synth.odb flow/floorplan.py
	$(FLOW_PYTHON) flow/floorplan.py $(FLOW_RESULTS)/1_synth.odb $(FLOW_WORK)/floorplan.new
	for name in $(FLOORPLAN_DATA); do \
	  if ! cmp -s $(FLOW_WORK)/floorplan.new/$$name $(FLOW_WORK)/$$name; then \
	    rm -f $(FLOW_RESULTS)/[2-6]_*; \
	    cp $(FLOW_WORK)/floorplan.new/$$name $(FLOW_WORK)/$$name; \
	  fi; \
	done
	touch $@

# ORFS synthesizes again if the RTL changed meanwhile, and the outline would
# then belong to the old netlist.
flow-floorplan: flow-synth
	$(MAKE) --no-print-directory -f $(FLOW_MAKEFILE) $(FLOW_WORK)/floorplan.mk
	$(ORFS) $(CURDIR)/$(FLOW_RESULTS)/2_floorplan.odb
	test $(FLOW_WORK)/floorplan.mk -nt $(FLOW_RESULTS)/1_synth.odb || \
	  { echo "flow.mk: the netlist changed during the floorplan, run again" >&2; exit 1; }

# PLACEMENT
flow-global-place: flow-floorplan
	$(ORFS) $(CURDIR)/$(FLOW_RESULTS)/3_3_place_gp.odb

flow-place: flow-floorplan
	$(ORFS) $(CURDIR)/$(FLOW_RESULTS)/3_place.odb $(CURDIR)/$(FLOW_RESULTS)/3_place.sdc

# CLOCK TREE, ROUTING, FILL AND GDS
# The flow's own steps read the func SDC only. flow/shift_hold.tcl then
# balances the domains under scan_clk and repairs hold against the shift SDC
# in a session of its own, and writes 4_cts.odb back; the stamp records it.
SHIFT_DONE := $(FLOW_RESULTS)/4_cts.shift_done
flow-cts: flow-floorplan
	$(ORFS) $(CURDIR)/$(FLOW_RESULTS)/4_cts.odb
	$(MAKE) --no-print-directory -f $(FLOW_MAKEFILE) $(SHIFT_DONE)

$(SHIFT_DONE): $(FLOW_RESULTS)/4_cts.odb flow/shift_hold.tcl constraints/shift.sdc
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold
	touch $@

# Placement and the tree run on 8 threads (config.mk), routing on
# ROUTE_CORES: detailed routing is most of the run and scales with threads.
# Each stage repeats exactly at its own thread count.
ROUTE_CORES = 14
flow-route: flow-cts
	$(ORFS) NUM_CORES=$(ROUTE_CORES) $(CURDIR)/$(FLOW_RESULTS)/5_route.odb

flow-final: flow-cts
	$(ORFS) NUM_CORES=$(ROUTE_CORES) finish

# ECO ON THE ROUTED DATABASE
# Five stages, each in a session of its own, on the eco variant:
#   flow/eco.tcl mends the routed base database (clock layers and slew, the
#     SDC's electrical limits, setup and hold on placement estimates) and
#     routes it again: 6_0_eco.odb;
#   flow/eco_extract.tcl extracts that routed database at each corner, and
#     flow/eco_timing.tcl repairs slew, capacitance and hold in func mode
#     on those extractions, leaving the clock nets alone, and routes again:
#     6_0_eco_timing.odb; a second round does the same in shift mode on
#     the extraction of that result: 6_0_eco_timing2.odb;
#   flow/eco_mend.tcl, on the extraction of that result, undoes chains of
#     buffers that the timing rounds strung in one place, balances the core
#     clock by cell sizes and by taking out balancing delay cells that make
#     the latest sinks (flow/clock_balance.tcl), moves clock leaf drivers
#     whose register pins slew over the limit to the centre of their loads,
#     and routes again: 6_0_eco_mend.odb;
#   flow/eco_finish.tcl repairs antennas and fills: 6_1_fill.odb; the
#     flow's final report and GDS steps then make its 6_final.odb and
#     6_final.gds, which sign-off reads.
# After each detailed route of the last two stages, flow/ruled_nets.tcl
# lays anew the clock trunk's nets that came out open or on the thin layers.
# flow/stage.sh runs a stage only when the content of its inputs or its
# command changed (the stamps beside the results hold their sums), so a
# change to one stage restarts the flow from that stage.
ECO_RESULTS := $(FLOW_WORK)/results/sky130hd/onyx_clu/eco
ECO_LOGS := $(FLOW_WORK)/logs/sky130hd/onyx_clu/eco
ECO_COMMON := flow/config.mk flow/padding.tcl constraints/func.sdc
TT_LIB_FILES := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
	$(abspath $(SRAM_LIBS))
ORFS_ECO := $(ORFS) FLOW_VARIANT=eco NUM_CORES=$(ROUTE_CORES)
ECO_CORNERS := CORNERS="slow typ fast" TYP_LIB_FILES="$(TT_LIB_FILES)"
# One extraction of a routed ECO database per corner (flow/eco_extract.tcl):
# $(1) is the database's name, $(2) the corner, $(3) the kit's OpenRCX
# rules for it.
RCX_RULES_DIR := $(PDK_ROOT)/sky130A/libs.tech/openlane
eco_extract = ONYX_EXTRACT_ODB=$(ECO_RESULTS)/$(1).odb \
	ONYX_EXTRACT_RULES=$(RCX_RULES_DIR)/rules.openrcx.sky130A.$(3).calibre \
	ONYX_EXTRACT_SPEF=$(ECO_RESULTS)/$(1)_$(2).spef \
	openroad -no_init -no_splash -exit flow/eco_extract.tcl > $(ECO_LOGS)/$(1)_extract_$(2).log 2>&1
# One timing round: the three extractions of $(1) side by side, then
# flow/eco_timing.tcl in mode $(3), which writes $(2).
eco_timing_round = flow/stage.sh $(ECO_RESULTS)/$(2).md5 $(ECO_RESULTS)/$(2).odb \
	  $(ECO_RESULTS)/$(1).odb flow/eco_extract.tcl flow/eco_timing.tcl flow/clock_branches.tcl \
	  constraints/shift.sdc $(ECO_COMMON) -- \
	  '$(call eco_extract,$(1),slow,max) & slow=$$!; $(call eco_extract,$(1),typ,nom) & typ=$$!; \
	   $(call eco_extract,$(1),fast,min) & fast=$$!; \
	   wait $$slow && wait $$typ && wait $$fast && \
	   $(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco_timing.tcl RUN_LOG_NAME_STEM=$(2) $(ECO_CORNERS) \
	     ONYX_TIMING_IN=$(1) ONYX_TIMING_OUT=$(2) ONYX_TIMING_MODE=$(3)'
flow-eco: flow-final
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	flow/stage.sh $(ECO_RESULTS)/6_0_eco.md5 $(ECO_RESULTS)/6_0_eco.odb \
	  $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.spef $(FLOW_RESULTS)/6_1_fill.sdc \
	  flow/eco.tcl $(ECO_COMMON) -- \
	  'cp $(FLOW_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc && \
	   $(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco $(ECO_CORNERS) \
	     ONYX_ECO_ODB=$(CURDIR)/$(FLOW_RESULTS)/6_final.odb \
	     ONYX_ECO_SPEF=$(CURDIR)/$(FLOW_RESULTS)/6_final.spef'
	$(call eco_timing_round,6_0_eco,6_0_eco_timing,func)
	$(call eco_timing_round,6_0_eco_timing,6_0_eco_timing2,shift)
	flow/stage.sh $(ECO_RESULTS)/6_0_eco_mend.md5 $(ECO_RESULTS)/6_0_eco_mend.odb \
	  $(ECO_RESULTS)/6_0_eco_timing2.odb flow/eco_extract.tcl flow/eco_mend.tcl flow/clock_balance.tcl \
	  flow/clock_branches.tcl flow/ruled_nets.tcl $(ECO_COMMON) -- \
	  '$(call eco_extract,6_0_eco_timing2,slow,max) & slow=$$!; $(call eco_extract,6_0_eco_timing2,typ,nom) & typ=$$!; \
	   $(call eco_extract,6_0_eco_timing2,fast,min) & fast=$$!; \
	   wait $$slow && wait $$typ && wait $$fast && \
	   $(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco_mend.tcl RUN_LOG_NAME_STEM=6_0_eco_mend $(ECO_CORNERS) \
	     ONYX_MEND_IN=6_0_eco_timing2 ONYX_MEND_OUT=6_0_eco_mend'
	flow/stage.sh $(ECO_RESULTS)/6_final.md5 $(ECO_RESULTS)/6_final.gds \
	  $(ECO_RESULTS)/6_0_eco_mend.odb $(ECO_RESULTS)/6_1_fill.sdc flow/eco_finish.tcl flow/ruled_nets.tcl $(ECO_COMMON) -- \
	  'rm -f $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_final.* && \
	   $(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco_finish.tcl RUN_LOG_NAME_STEM=6_0_eco_finish \
	     ONYX_FINISH_IN=6_0_eco_mend && \
	   test -f $(ECO_RESULTS)/6_1_fill.odb && \
	   $(ORFS_ECO) do-6_report do-gds'

# REPORTS
TIMING_STAGE ?= 3_3_place_gp
flow-timing:
	$(ORFS) command OR_ARGS="-exit $(CURDIR)/flow/report_timing.tcl" TIMING_STAGE=$(TIMING_STAGE)

flow-check:
	python3 scripts/check_floorplan.py --results $(FLOW_RESULTS) --config flow/config.mk

# The pictures need no display: Qt draws off screen. The placement picture
# comes from the latest placed database, the routed picture from the final
# one (after the ECO where it has run), the congestion picture from the
# globally routed one.
IMAGE := QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/image.tcl
flow-image:
	IMAGE_ODB=$(lastword $(wildcard $(FLOW_RESULTS)/3_3_place_gp.odb $(FLOW_RESULTS)/3_place.odb)) \
	IMAGE_PNG=$(CURDIR)/$(FLOW_WORK)/placed.png IMAGE_MODE=placement $(IMAGE)
	final=$(lastword $(wildcard $(FLOW_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.odb)); \
	if [ -n "$$final" ]; then \
	  IMAGE_ODB=$$final IMAGE_PNG=$(CURDIR)/$(FLOW_WORK)/routed.png IMAGE_MODE=routed $(IMAGE); fi
	if [ -f $(FLOW_RESULTS)/5_1_grt.odb ]; then \
	  IMAGE_ODB=$(FLOW_RESULTS)/5_1_grt.odb IMAGE_PNG=$(CURDIR)/$(FLOW_WORK)/congestion.png IMAGE_MODE=congestion $(IMAGE); fi

flow-clean:
	rm -rf $(FLOW_WORK)
