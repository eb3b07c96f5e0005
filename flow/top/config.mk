# Design
export DESIGN_NAME = rgu
export DESIGN_NICKNAME = rgu
export PLATFORM = asap7

TOP_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(TOP_DIR)/../..)
TOP_BUILD ?= $(PROJECT_DIR)/build/top
export WORK_HOME = $(TOP_BUILD)/flow

export SYNTH_NETLIST_FILES = $(TOP_BUILD)/synth/rgu.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/rgu.sdc

# Slice abstract, placed as a hard macro eight times
export SLICE_LEF ?= $(PROJECT_DIR)/build/slice/rgu_slice.lef
export SLICE_LIB ?= $(PROJECT_DIR)/build/slice/rgu_slice.lib
export ADDITIONAL_LEFS = $(SLICE_LEF)
export ADDITIONAL_LIBS = $(SLICE_LIB)

# Corner and cells
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export NUM_CORES ?= 4

# Floorplan
-include $(TOP_BUILD)/floorplan/floorplan.mk
export RGU_FLOORPLAN = $(TOP_BUILD)/floorplan/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(TOP_DIR)/slices.tcl
export PDN_TCL = $(TOP_DIR)/pdn.tcl
# Scan flops as in the slice, swapped on the database after the floorplan, but for the scan I/O flops
export POST_FLOORPLAN_TCL = $(TOP_DIR)/scan_swap.tcl
export POST_PDN_TCL = $(TOP_DIR)/regions.tcl

# Routing layers; M8 and M9 carry only the supply
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Wire values for estimates, fitted to sign-off's extraction of the routed top
export LAYER_PARASITICS_FILE = $(TOP_DIR)/layer_rc.tcl

# Placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_DIR)/boundary.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_DIR)/global_place_done.tcl
# Spare clusters, placed before the stitch (spares.tcl)
export SPARE_LEVEL = top
export SPARE_PLAN = $(PROJECT_DIR)/flow/spare_plan.txt
export PRE_IO_PLACEMENT_TCL = $(TOP_DIR)/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PLACE_DENSITY = 0.45
# The launch muxes gather where the slices' beats meet, and global routing after the tree
# overflowed on single edges among them. A site of padding on each side spreads them.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
# Buffers that timing-driven placement keeps join no fence and end up in the channels, so the
# placer only weights nets here and repair adds the buffers, which regroup.tcl puts in their fence.
export GPL_KEEP_OVERFLOW = 0
# Port buffers also join no fence, and the placer put them in the margins, far from their pins.
# Every port is registered, so its register drives or takes the pin itself.
export DONT_BUFFER_PORTS = 1
export POST_RESIZE_TCL = $(TOP_DIR)/repair.tcl
# Longest unbuffered wire in um: 200 um of M2 or M3 alone gives about 175 ps of slew at SS with
# the fitted wire values, which leaves the driver the rest of the 320 ps limit less the ECO's margin.
export MAX_WIRE_LENGTH = 200

# Timing repair, in ps
export SETUP_SLACK_MARGIN = 20

# Final report
export PRE_FINAL_REPORT_TCL = $(TOP_DIR)/layer_rc.tcl
