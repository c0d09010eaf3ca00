export DESIGN_NAME = mec
export PLATFORM = asap7

# libraries
# LVT first, so flops, clock buffers, taps and fill are LVT; repair may take SLVT, held to a third of the cells
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x34.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# synthesis runs ahead of the flow
export SYNTH_NETLIST_FILES = $(BUILD)/synth/mec.v
export SDC_FILE = constraints/mec_func.sdc

# floorplan
export DIE_AREA := $(shell python3 flow/floorplan.py die)
export CORE_AREA := $(shell python3 flow/floorplan.py core)
export FOOTPRINT_TCL = $(BUILD)/floorplan/pins.tcl
export MACRO_PLACEMENT_TCL = $(BUILD)/floorplan/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export POST_FLOORPLAN_TCL = flow/scan_swap.tcl
export PDN_TCL = flow/pdn.tcl

# placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = flow/scan_stitch.tcl
export TNS_END_PERCENT = 100

# routing: signals on M1 to M7, M8 and M9 carry power alone
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# stage reports come from flow/report_stage.tcl
export SKIP_REPORT_METRICS = 1

# clock tree
# LVT buffers, BUFx12 on the trunk; only the trunk nets get wider spacing, to keep tracks free near the east edge
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} -root_buf BUFx12_ASAP7_75t_L \
  -tree_buf BUFx12_ASAP7_75t_L -apply_ndr root_only -sink_clustering_enable -repair_clock_nets $(CTS_TOOL_ARGS)
export PRE_CTS_TCL = flow/cts_pre.tcl
export POST_CTS_TCL = flow/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export MEC_SDC_FILE = $(CURDIR)/$(SDC_FILE)
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# global route
export PRE_GLOBAL_ROUTE_TCL = flow/grt_pre.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose

# detailed route
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# eco
export ECO_HOLD_MARGIN = 5
export ECO_CROSSING_HOLD_UNCERTAINTY = 18
# buffer for an input port that placement repair left without one
export ECO_PORT_BUFFER = BUFx4_ASAP7_75t_L

# final
export PRE_FINAL_REPORT_TCL = flow/layer_rc.tcl

