export DESIGN_NAME = onyx_clu
export PLATFORM = sky130hd

ONYX_ROOT := $(abspath $(dir $(DESIGN_CONFIG))..)
export ONYX_FLOW := $(ONYX_ROOT)/flow
FIT_WINDOW ?= 6
RTL_FILES ?= $(sort $(wildcard $(ONYX_ROOT)/rtl/*.sv))

# MACROS
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS = sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
# Run-time LEF copies with ANTENNAGATEAREA on each input pin, which the kit's
# LEFs leave out, so that antenna repair protects the nets into the SRAMs
# (written by flow.mk).
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(WORK_HOME)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)

# Run-time copies without the 0.04 ns slew limit on address and mask pins,
# which no cell can meet and which stops repair_design (written by flow.mk).
export ADDITIONAL_LIBS = $(foreach sram,$(SRAMS),$(WORK_HOME)/lib/$(sram)_TT_1p8V_25C.lib)

# CORNERS
CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# RUN
export NUM_CORES = 8
export OR_SEED = 42
# The stock metrics reports add minutes a stage and are not read here.
export SKIP_REPORT_METRICS = 1
export PLATFORM_TCL = $(ONYX_FLOW)/strict_sdc.tcl

# SYNTHESIS
export VERILOG_FILES = $(RTL_FILES)
export SYNTH_HDL_FRONTEND = slang
export VERILOG_TOP_PARAMS = FIT_WINDOW $(FIT_WINDOW)
export SDC_FILE = $(ONYX_ROOT)/constraints/func.sdc
export SYNTH_HIERARCHICAL = 1
# ABC's own mapping, with the flow's ABC area script. In the mapping trial
# of run r08 it gave 77,637 cells against 85,849 with -noabc, and slightly
# more setup slack at placement (+1.87 against +1.77 ns).
export SYNTH_ARGS =
export ABC_AREA = 1
export ADDER_MAP_FILE :=

# FLOORPLAN
# The stock floorplan step repairs setup on the unplaced netlist, where
# every slack is a fanout estimate. On ABC's netlist that took 6 to 7
# minutes to resize 13 cells (WNS -8.5 ns, all of it unbuffered fanout);
# placement repairs the same paths with wires. The margin ends that repair
# at once, in this step alone.
do-2_1_floorplan: export SETUP_SLACK_MARGIN = -1000
# floorplan.py writes the outline, macro rows and pin positions from the
# synthesized netlist.
-include $(WORK_HOME)/floorplan.mk
export FOOTPRINT_TCL = $(WORK_HOME)/pins.tcl
export POST_FLOORPLAN_TCL = $(ONYX_FLOW)/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(ONYX_FLOW)/macros.tcl
export MACRO_PLACE_HALO = 10 10
export TAPCELL_TCL = $(ONYX_FLOW)/tapcell.tcl
export PDN_TCL = $(ONYX_FLOW)/pdn.tcl
export POST_PDN_TCL = $(ONYX_FLOW)/check_supply.tcl
export MAX_ROUTING_LAYER = met4

# PLACEMENT
export PLACE_DENSITY = 0.50
export PRE_RESIZE_TCL = $(ONYX_FLOW)/pre_resize.tcl
# Chains are stitched by cell position once global placement is done.
export POST_GLOBAL_PLACE_TCL = $(ONYX_FLOW)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(ONYX_FLOW)/padding.tcl

# CLOCK TREE
# cts.tcl builds the trunk, hubs and regional gates and lists the leaf nets
# for the tree builder; post_cts.tcl propagates the clocks, balances the
# branches and repairs timing against the SDC read again.
export PRE_CTS_TCL = $(ONYX_FLOW)/cts.tcl
export POST_CTS_TCL = $(ONYX_FLOW)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export ONYX_SDC_FILE = $(SDC_FILE)
# flow/shift_hold.tcl balances the domains under scan_clk and repairs hold
# against this SDC in a session of its own (flow.mk runs it after the tree).
export ONYX_SHIFT_SDC_FILE = $(ONYX_ROOT)/constraints/shift.sdc
export HOLD_SLACK_MARGIN = 0.1

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(ONYX_FLOW)/pre_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(ONYX_FLOW)/post_route.tcl
# The overflow at the SRAM pin edges fell steadily over the stock 30 rip-up
# rounds (run r04: 3 gcells left); more rounds let it reach zero.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 10 -verbose
# The antenna repair at global route runs in flow/post_route.tcl, which
# keeps the clock trunk's nets out of it; the stock pass is skipped.
export SKIP_ANTENNA_REPAIR = 1
