PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_SCRIPTS = $(PROJECT_DIR)/flow

export DESIGN_NAME = fec_decoder
export DESIGN_NICKNAME = fec_decoder
export PLATFORM = ihp-sg13g2

# design
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/fec_decoder.sdc
export FEC_SDC = $(SDC_FILE)

# memories
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_TYP_LIBS)

# corners
export CORNERS = slow fast
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
# the slow corner's wires at sign-off's maximum RC (flow/parasitics.tcl)
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/parasitics.tcl

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(FLOW_SCRIPTS)/synthesis.tcl
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7272
export REMOVE_ABC_BUFFERS = 1
export CLOCK_GATE_CELL = sg13g2_slgcp_1
export CLOCK_GATE_MIN_FLOPS = 4

# floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
# Every flop has a reset pin, so one without a reset takes a tie. One tie cell for each pin
# would add about 13,000 cells, so the shared tie is buffered by repair_design instead.
export SKIP_REPAIR_TIE_FANOUT = 1
export MAKE_TRACKS = $(FLOW_SCRIPTS)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/setup.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/pins.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/power_grid.tcl
export TARGET_UTILIZATION = 0.56
export CORE_ASPECT = 1.3
export MACRO_HALO = 10
export INPUT_CHANNEL = 90
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN ?= 1
export GPL_ROUTABILITY_DRIVEN = 1
# the input channel's density at global placement, in percent
export INPUT_CHANNEL_DENSITY = 30
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/input_channel.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/placement.tcl
export PLACE_REPAIR ?= 1
export SCAN_CHAINS = 8
export TNS_END_PERCENT = 100
# repair_design leaves room below the slew and capacitance limits, for the wires that
# routing adds after the repair at global route (flow3: 82 slew and 38 capacitance misses)
export SLEW_MARGIN = 10
export CAP_MARGIN = 10

# clock tree
# flow/clock_trunk.tcl builds the clk_core tree before the tree builder runs, and the builder
# then builds clk_apb alone with these flags.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/clock_trunk.tcl
export CTS_BUF_LIST = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_ARGS = -clk_nets clk_apb -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 -distance_between_buffers 150 -buf_list {sg13g2_buf_4 sg13g2_buf_8} -repair_clock_nets
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/clock_tree.tcl
export HOLD_SLACK_MARGIN = 0.05
# 0.1 ns covers the near-critical endpoints that the fitted wire values read better than
# sign-off's extraction (runs/rc_calibration.rst, Repair margins)
export SETUP_SLACK_MARGIN = 0.1

# routing
# diodes for SRAM pins that the repairs at global route moved to new nets
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_diodes.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export SKIP_REPORT_METRICS ?= 1
