# Layout of the top after placement: clock tree, routing and final layout
# The placed design comes from config.mk's flow; these settings only add to it.

ROUTE_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

# Slice views of the routed slice, one Liberty file a corner
SLICE_VIEWS ?= $(abspath $(ROUTE_DIR)/../../build/slice/views)
export SLICE_LIB = $(SLICE_VIEWS)/rgu_slice_slow.lib

include $(ROUTE_DIR)/config.mk

# Corners: setup at SS, hold at FF
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_VIEWS)/rgu_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_VIEWS)/rgu_slice_fast.lib

# Clock wires on M5 to M7, estimated with M5 (layer_rc.tcl)
export MIN_CLK_ROUTING_LAYER = M5

# Clock tree
# clock_trunk.tcl builds the trunk to the slices, the delay chains and the strip taps by hand; the
# tree builder grows the strips' trees from the taps.
export PRE_CTS_TCL = $(ROUTE_DIR)/clock_trunk.tcl
# Buffers ahead of the top's registers, about 25 ps each at SS
export CLOCK_REGISTER_CHAIN = 2
# and on the free clock beside the gate. The south strip's trunk hangs on this chain, with its gated
# registers behind copies of the unit gate. With three stages the top's latest register came at
# 591.9 ps at sign-off (runs/top_hold_trial.rst), with two at 575.8 ps. The channel and the north
# strip get the third stage back in their own chains.
export CLOCK_PORT_CHAIN = 2
# Further buffers ahead of the registers in the channel, which the strip trunks do not reach
export CLOCK_CHANNEL_CHAIN = 7
# and on the free clock, whose channel registers (scan ports) came 20 to 30 ps after the mean, the
# latest of the top's registers; one of them stands in for the free chain's third stage
export CLOCK_PORT_CHANNEL_CHAIN = 7
# and ahead of the free clock's trunk in the north strip, whose reset relays came at 431 to 438 ps
# against 450 to 533 ps for the other registers (skew 101.9 ps over the top's registers). One of the
# two stands in for the free chain's third stage; with a further one the relays came 109.7 ps after
# the north strip's earliest.
export CLOCK_PORT_NORTH_CHAIN = 2
# and the north strip's register trunk its own chain from the gate, shorter by a buffer, to clock the
# registers that take the slices' outputs ahead of the slices' flops
export CLOCK_REGISTER_NORTH_CHAIN = 1
# A BUFx16f there took the north strip's earliest registers to 403 ps against 505 ps for the latest
# of the top (own skew limit 100 ps), so a weaker buffer gives back part of the gain.
export CLOCK_REGISTER_NORTH_CELL = BUFx8_ASAP7_75t_L
# Port registers earlier than this, in ps at SS, against the mean of all registers get a buffer ahead
# of their clock pins once the tree stands. Sign-off allows 45 ps; at 25 ps, the raised registers
# took the top's own skew to 107 ps (limit 100).
export CLOCK_PORT_EARLY = 32
# and those that only drive outputs up to the mean: sign-off read 97 ps of setup to spare at the
# launch outputs, and -17 ps on paths from the launch muxes into their registers when these were left
# 22 ps ahead of the mean
export CLOCK_PORT_OUTPUT_LATE = 0
export CLOCK_PORT_DELAY_CELL = BUFx4_ASAP7_75t_L
# registers for each such buffer: one buffer for 40 took the clock's slew to 70 ps at TT (limit 60)
export CLOCK_PORT_DELAY_FANOUT = 12
# The top's own registers against the latest, in ps of late arrival at SS: a register more than
# CLOCK_LATE_GAP after the tenth latest is moved above its leaf buffer, and every register more than
# CLOCK_SKEW_WINDOW ahead of the latest is delayed. The unit allows 100 ps over all sinks, and the
# slices' latest flops came 2.6 ps after the top's latest registers on run e. The north strip's
# registers read about 30 ps earlier on sign-off's parasitics than on the estimate here, so at a
# window of 75 they came at 471.3 ps against 578.0 for the latest slice flop (unit skew 106.7 ps);
# at 62 they came at 480.4 ps.
export CLOCK_LATE_GAP = 5
export CLOCK_SKEW_WINDOW = 62
# Windows of the register groups of the clock plan, in ps against the mean of all registers at SS,
# which the report after the tree's repair holds the tree to, and the aim for the latest late arrival
export CLOCK_GROUP_CORNER = slow
export CLOCK_GROUP_WINDOWS = producer_entry {-35 35} producer {-35 35} router {-20 35} config {-20 35} \
                             clock_reset {-35 35} scan_io {-35 35} launch {-35 35}
export CLOCK_LATEST_AIM = 585
# With 1, the south strip's gated registers hang on the free clock's stretch taps behind copies of
# the unit gate, so that producers and router share their clock path down to the stretch
# (runs/top_hold_trial.rst). Release 1.0 was built with 0.
export CLOCK_SOUTH_SHARED = 1
# Longest stretch of registers, in um, that one leaf gate clocks; the gate is copied for each
export CLOCK_GATE_STRETCH = 40
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export CTS_ARGS = -buf_list {$(CTS_BUF_LIST)} -max_skew 25 -repair_clock_nets

# Port budgets follow the built tree, so timing repair waits for the SDC to be read again
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(ROUTE_DIR)/post_cts.tcl
# The flow unsets SDC_FILE after synthesis, so the constraints go by a name of their own
export TOP_SDC_FILE = $(PROJECT_DIR)/constraints/rgu.sdc

# Timing repair, in ps
export HOLD_SLACK_MARGIN = 10
# Delay cells for hold repair alone, which the platform keeps out of every step. An HB4xp67 gives
# about 70 ps at SS and 35 ps at FF in the room of a BUFx4, where a BUFx2 gives 25 and 13.
export HOLD_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# ECO on the routed database: slews repaired to this percentage below the limit, and hold to this
# margin in ps. On nets of 50 um and more sign-off's extraction reads at most 9% more capacitance
# than the flow's in 99 nets of 100, and 1% more resistance (runs/top_rc.rst).
export ECO_SLEW_MARGIN = 10
# Sign-off read hold at FF 1 ps below the flow at the end that the repair left at its margin (run
# expB: +5.3 and +4.3 ps), so the margin keeps 2 ps over the aim of +5 ps.
export ECO_HOLD_MARGIN = 7
# and, for the ends of paths from ports and slice pins, which sign-off read up to 11.1 ps below the
# flow, this one, with one buffer of this cell in front of each end in a round. A margin of 15 ps on
# every end took 11,883 hold buffers and cost 90 ps of setup. At 12 ps, sign-off read +3.2 ps at FF
# on prd0_data[236], an end that the flow had left above 12 ps (R46), so the margin keeps 11 ps of
# that gap over the aim of +5 ps.
export ECO_BOUNDARY_HOLD_MARGIN = 16
export ECO_HOLD_BUFFER = BUFx2_ASAP7_75t_R
# Three rounds: after the first, hold buffers and rerouting left setup at -76.8 ps in the launch muxes,
# and after the second, slews up to 558 ps on nets of the second round's new buffers
export ECO_ROUNDS = 3
# Slews on the scan enable's tree, which case analysis holds constant in the flow's timing, were the
# most of 233 pins over the limit at sign-off
export ECO_SLEW_HELD_PORTS = scan_en
# A full global route in each ECO round: after an incremental one the router went on from parts of
# the changed nets' old wires, and new nets ran up to nine times their span (eco.tcl)
export ECO_FULL_GLOBAL_ROUTE = 1

# Routing: fillers before detailed routing, as in the slice
# No repair at global routing: there its design repair added 28,000 buffers against the estimated
# wires and global routing then failed on congestion. The ECO repairs on extracted wires instead.
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_DETAIL_ROUTE_TCL = $(ROUTE_DIR)/../slice/fill.tcl
export POST_DETAIL_ROUTE_TCL = $(ROUTE_DIR)/routed.tcl

# Final layout with the eight slice copies merged in
export ADDITIONAL_GDS = $(abspath $(ROUTE_DIR)/../../build/slice/final/rgu_slice.gds)
