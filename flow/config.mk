# marg on ASAP7, read by the OpenROAD flow scripts as DESIGN_CONFIG

export MARG_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_DIR = $(MARG_ROOT)/flow

export PLATFORM = asap7
export DESIGN_NAME = marg
export DESIGN_NICKNAME = marg
export NUM_CORES = 8

# sources and constraints
export VERILOG_FILES := $(shell $(MARG_ROOT)/flow/design_files.py)
export SDC_FILE = $(MARG_ROOT)/constraints/flow.sdc
export MARG_SDC = $(MARG_ROOT)/constraints/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1111

# macros
export MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export ADDITIONAL_LEFS = $(MACRO_LEFS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# corners; the macros have a single typical view, so it serves both
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# synthesis
# LVT gives the flops and clock buffers, SLVT serves critical paths. RVT is
# loaded only because the SDC's port drivers and the RTL's clock gates are RVT
# cells; flow/stage.sh puts it in DONT_USE_CELLS with DFFHQx4 (the platform
# overwrites that variable unless it comes from make's command line).
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export ADDER_MAP_FILE =
# FSM extraction is off because a recoded state register keeps its RTL name
# with a new encoding, and the RTL comparison then pairs it with the wrong bits.
export SYNTH_ARGS = -noabc -nofsm
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/synth_canonicalize.tcl
export ABC_AREA = 0

# floorplan; the RTL-freeze outline: flow/outline.py on the synthesis of the
# frozen RTL, at 52% utilization over the core less the keep-out, aspect 1.3
export DIE_AREA = 0 0 231.174 177.930
export CORE_AREA = 1.08 1.08 230.094 176.850
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/post_floorplan.tcl
export MACRO_ROWS_HALO_X = 0
export MACRO_ROWS_HALO_Y = 1.08
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# placement
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/io_pins.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PLACE_DENSITY = 0.62
# Repair buffers on long wires and tie cells land over the 84 um macros, and
# the stock reach of 100 rows cannot bring them back to a row.
export DETAIL_PLACEMENT_ARGS = -max_displacement {500 400}

# clock tree and repair
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
# Only the clock ports get a tree. flow/pre_cts.tcl gives every leaf cluster
# its own gate copy or buffer, which drives its flops without a subtree.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -clk_nets {core_clk apb_clk}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl

# routing repair
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0

# routing; M8 and M9 carry only the power mesh
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# A bound on the router's iterations, so that a stall ends with the
# remaining violations reported instead of running for hours.
export DETAILED_ROUTE_END_ITERATION = 20

# final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/pre_final_report.tcl
# Sign-off solves the static drop from the bumps' feed points, so the flow's
# own analysis, which stops the final report on any unconnected supply pin,
# is left out.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
