# Layout settings of pixel_packer for the stock flow (asap7), by stage

export DESIGN_NAME = pixel_packer
export DESIGN_NICKNAME = pixel_packer
export PLATFORM = asap7

LAYOUT_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
MACRO_LEF = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
MACRO_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# Netlist and constraints, from flow.mk
export SYNTH_NETLIST_FILES = $(FLOW_NETLIST)
export SDC_FILE = $(FLOW_SDC)

# Libraries: RVT and LVT from synthesis, SLVT for repair only
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIB)
export ADDITIONAL_LEFS = $(MACRO_LEF)
export ADDITIONAL_LIBS = $(MACRO_LIB)
export GDS_ALLOW_EMPTY = fake.*

# Floorplan: the outline frozen with the RTL, in um
# scripts/floorplan_size.py derived it from the frozen netlist at 56%
# utilization, and now reports what the current netlist gives in it.
export DIE_AREA = 0 0 152.982 306.180
export CORE_AREA = 1.080 1.080 151.902 305.100
export PRE_FLOORPLAN_TCL = $(LAYOUT_DIR)vt_limits.tcl
export FOOTPRINT_TCL = $(LAYOUT_DIR)floorplan_footprint.tcl
export POST_FLOORPLAN_TCL = $(LAYOUT_DIR)floorplan_post.tcl

# Keep-outs around the macros, rows and placement alike
# Rows stop 2.7 um above and below the macros, which also leaves the 5.28 um
# lane between the two rows of a shelf without rows.
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 2.7
export TAPCELL_TCL = $(LAYOUT_DIR)floorplan_taps.tcl
export PDN_TCL = $(LAYOUT_DIR)floorplan_grid.tcl
export POST_PDN_TCL = $(LAYOUT_DIR)floorplan_grid_post.tcl

# Routing: signals on M2 to M7, supplies on M8 and M9
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LAYOUT_DIR)place_first.tcl
export PRE_GLOBAL_PLACE_TCL = $(LAYOUT_DIR)vt_limits.tcl
export PRE_RESIZE_TCL = $(LAYOUT_DIR)vt_limits.tcl
export POST_RESIZE_TCL = $(LAYOUT_DIR)resize_post.tcl
export POST_DETAIL_PLACE_TCL = $(LAYOUT_DIR)place_reports.tcl

# Final report
export PRE_FINAL_REPORT_TCL = $(LAYOUT_DIR)final_report_pre.tcl

# Clock tree
export PRE_CTS_TCL = $(LAYOUT_DIR)cts_pre.tcl
export POST_CTS_TCL = $(LAYOUT_DIR)cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TREE_SDC_FILE = $(FLOW_SDC)
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export HOLD_SLACK_MARGIN = 10

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(LAYOUT_DIR)route_global.tcl
export PRE_DETAIL_ROUTE_TCL = $(LAYOUT_DIR)route_detail.tcl
export POST_DETAIL_ROUTE_TCL = $(LAYOUT_DIR)route_detail_post.tcl
export FILL_CELLS = FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R \
  DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R

# Final report, per-corner timing
export POST_FINAL_REPORT_TCL = $(LAYOUT_DIR)final_post.tcl
