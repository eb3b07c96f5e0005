# CI checks of the layout: placed slice, equivalence and early sign-off of both levels
# Read after slice.mk and top.mk, whose variables it takes.

CI_BUILD   = build/ci
CI_THREADS = 4

ASAP7_NLDM    = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLICE_SS_LIBS = $(foreach vt,LVT RVT SLVT,$(sort $(wildcard $(ASAP7_NLDM)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))) \
                $(ASAP7_NLDM)/fakeram_256x64.lib

include tools/equiv_slice.mk

.PHONY: ci-flow check-placed-slice equiv-slice early-slice early-top

# In this order, also under make -j
.NOTPARALLEL: ci-flow
ci-flow: place-slice check-floorplan check-placed-slice equiv-slice early-slice early-top

# Placed slice: constraints in both modes, macros and supply pins
PLACED_SLICE_DEF ?= $(SLICE_BUILD)/def/3_place.def
PLACED_SLICE_SDC ?= $(SLICE_SDC)
PLACED_SLICE_LOG  = $(CI_BUILD)/placed_slice.log

check-placed-slice: $(CI_BUILD)/placed_slice.txt

STAMP_ci-placed-slice = $(PLACED_SLICE_DEF) $(PLACED_SLICE_SDC) flow/check_placed.tcl

$(STAMPS)/ci-placed-slice.sha: | $(SLICE_RESULTS)/3_place.odb

$(CI_BUILD)/placed_slice.txt: $(STAMPS)/ci-placed-slice.sha
	mkdir -p $(@D)
	rm -f $@
	CHECK_DEF=$(PLACED_SLICE_DEF) CHECK_SDC=$(PLACED_SLICE_SDC) CHECK_MODES='func shift' \
	CHECK_LEFS='$(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(SLICE_LEFS)' CHECK_LIBS='$(SLICE_SS_LIBS)' \
	CHECK_POWER=VDD CHECK_GROUND=VSS CHECK_REPORTS=$(CI_BUILD)/placed_slice \
	  $(PNR) flow/check_placed.tcl > $(PLACED_SLICE_LOG) 2>&1 \
	  || { grep -E '^(PASS|FAIL)  |checks missed|Error' $(PLACED_SLICE_LOG); exit 1; }
	grep -E '^(PASS|FAIL)  |checks passed' $(PLACED_SLICE_LOG) | tee $@

# Equivalence of the placed slice with the RTL
equiv-slice: $(EQUIV_SLICE_VERDICT)
	cat $<

# Early sign-off: constraints, exceptions and taps
# Its best verdict is PARTIAL, and any other stops CI.
EARLY_SLICE_DEF  = $(SLICE_BUILD)/def/3_place.def
EARLY_SLICE_LOG  = $(CI_BUILD)/early_slice.log

early-slice: $(CI_BUILD)/early_slice.txt

STAMP_ci-early-slice = $(EARLY_SLICE_DEF) $(SLICE_SDC) $(SLICE_RTL) designs/rgu_slice.json \
                       signoff/rgu_slice.toml signoff/rgu_slice.limits.toml

$(STAMPS)/ci-early-slice.sha: | $(SLICE_RESULTS)/3_place.odb

$(CI_BUILD)/early_slice.txt: $(STAMPS)/ci-early-slice.sha
	mkdir -p $(@D)
	rm -f $@
	signoff run signoff/rgu_slice.toml --early $(EARLY_SLICE_DEF) --out build/signoff/early_slice -j $(CI_THREADS) \
	  > $(EARLY_SLICE_LOG) 2>&1 || { tail -30 $(EARLY_SLICE_LOG); exit 1; }
	tail -1 $(EARLY_SLICE_LOG) | grep -q '^SIGNOFF PARTIAL' || { tail -30 $(EARLY_SLICE_LOG); exit 1; }
	grep -E '^(PASS|FAIL|ERROR|N/A) |^SIGNOFF' $(EARLY_SLICE_LOG) | cut -c1-160 | tee $@

# The top is judged on its placed DEF once its flow has written one, else on the synthesized netlist.
# Until the slice's views exist (views-slice), the slice is a box without arcs, and paths into and out
# of it are not judged.
EARLY_TOP_INPUT ?= $(or $(wildcard $(TOP_BUILD)/def/3_place.def),$(TOP_BUILD)/synth/rgu.v)
EARLY_TOP_VIEWS  = $(wildcard $(SLICE_BUILD)/views/rgu_slice.lef $(SLICE_BUILD)/views/rgu_slice_*.lib)
EARLY_TOP_LOG    = $(CI_BUILD)/early_top.log

early-top: $(CI_BUILD)/early_top.txt

STAMP_ci-early-top = $(EARLY_TOP_INPUT) $(EARLY_TOP_VIEWS) $(TOP_SDC) $(TOP_RTL) rtl/rgu_slice.sv design.json \
                     signoff/rgu.toml signoff/rgu.limits.toml

$(STAMPS)/ci-early-top.sha: | $(EARLY_TOP_INPUT)

$(CI_BUILD)/early_top.txt: $(STAMPS)/ci-early-top.sha
	mkdir -p $(@D)
	rm -f $@
	signoff run signoff/rgu.toml --early $(EARLY_TOP_INPUT) --out build/signoff/early_top -j $(CI_THREADS) \
	  > $(EARLY_TOP_LOG) 2>&1 || { tail -30 $(EARLY_TOP_LOG); exit 1; }
	tail -1 $(EARLY_TOP_LOG) | grep -q '^SIGNOFF PARTIAL' || { tail -30 $(EARLY_TOP_LOG); exit 1; }
	grep -E '^(PASS|FAIL|ERROR|N/A) |^SIGNOFF' $(EARLY_TOP_LOG) | cut -c1-160 | tee $@
