# Layout of the slice (rgu_slice) in ASAP7, on the stock flow

SLICE_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR    := $(abspath $(SLICE_FLOW_DIR)/../..)
SLICE_BUILD    ?= $(PROJECT_DIR)/build/slice

export PLATFORM        = asap7
export DESIGN_NAME     = rgu_slice
export DESIGN_NICKNAME = rgu_slice
export WORK_HOME       = $(SLICE_BUILD)/flow
export NUM_CORES       = 6

include $(PROJECT_DIR)/tools/tools.mk
export OPENROAD_EXE = $(PNR_EXE)

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(SLICE_BUILD)/synth/rgu_slice.v
export VERILOG_FILES       = $(SYNTH_NETLIST_FILES)
export SDC_FILE            = $(PROJECT_DIR)/constraints/rgu_slice.sdc
export SLICE_SDC_FILE      = $(SDC_FILE)

# Cells and corners
# The platform sets DONT_USE_CELLS after this file is read, so slice.mk gives the list on make's command line.
export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export SRAM_LEF        = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export SRAM_LIB        = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LEFS = $(SRAM_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIB)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(SRAM_LIB)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(SRAM_LIB)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SRAM_LIB)

# Floorplan: die, macro slots and channel settings come from floorplan.py
export SLICE_FLOORPLAN = $(SLICE_BUILD)/floorplan/floorplan.tcl
-include $(SLICE_BUILD)/floorplan/floorplan.mk
export POST_FLOORPLAN_TCL  = $(SLICE_FLOW_DIR)/scan_swap.tcl
export IO_CONSTRAINTS      = $(SLICE_FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(SLICE_FLOW_DIR)/macros.tcl
export PDN_TCL             = $(SLICE_FLOW_DIR)/pdn.tcl

# Routing layers; clock trunks on M5 and M6, whose resistance the estimates take (parasitics.tcl)
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M5
export MAX_ROUTING_LAYER     = M6
export LAYER_PARASITICS_FILE = $(SLICE_FLOW_DIR)/parasitics.tcl

# Placement
export PLACE_DENSITY                 = 0.60
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SLICE_FLOW_DIR)/scan_stitch.tcl

# Spare clusters, placed before the stitch (spares.tcl)
export SPARE_LEVEL = slice
export SPARE_PLAN  = $(PROJECT_DIR)/flow/spare_plan.txt
export POST_RESIZE_TCL               = $(SLICE_FLOW_DIR)/scan_enable.tcl

# Clock tree
# LVT buffers keep the insertion near the slice's 290 ps at SS; the tree builder otherwise takes RVT.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L

# Port budgets follow the built tree, so timing repair waits for the SDC to be read again
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(SLICE_FLOW_DIR)/post_cts.tcl

# Timing repair, in ps
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN  = 10

# ECO on the routed database: slews repaired to this percentage below the limit
export ECO_SLEW_MARGIN = 10
# and on the scan enable's tree, which case analysis holds constant in the flow's timing: seven SE
# pins of one leaf net read 331 ps against the limit of 320 at sign-off
export ECO_SLEW_HELD_PORTS = scan_en

# Routing
# The kit has no antenna rules, so the antenna steps run and find nothing. Fillers come in each
# threshold voltage, since each one continues its neighbours' implant.
export PRE_DETAIL_ROUTE_TCL = $(SLICE_FLOW_DIR)/fill.tcl
