# Top targets: synthesis, floorplan, placement, clock tree, routing and final layout of rgu

ifndef PNR_FLOW
include tools/tools.mk
endif

TOP_BUILD   = build/top
TOP_RESULTS = $(TOP_BUILD)/flow/results/asap7/rgu/base
TOP_RTL    ?= rtl/rgu_pkg.sv rtl/rgu_top_pkg.sv rtl/rgu_clock_gate.sv rtl/rgu_skid_buffer.sv \
              rtl/rgu_producer_port.sv rtl/rgu_config.sv rtl/rgu_router.sv rtl/rgu_launch_half.sv rtl/rgu_launch_arbiter.sv \
              rtl/rgu_clock_reset.sv rtl/rgu_scan_io.sv rtl/rgu.sv
TOP_SDC    ?= constraints/rgu.sdc
# Settings and hooks of the stages after placement, which the placement does not depend on
TOP_ROUTE_HOOKS = flow/top/route.mk flow/top/clock_trunk.tcl flow/top/post_cts.tcl flow/top/clock_report.tcl flow/top/port_balance.tcl \
                  flow/top/scan_order.tcl flow/top/routed.tcl
TOP_HOOKS   = $(filter-out $(TOP_ROUTE_HOOKS),$(wildcard flow/top/*.tcl)) flow/top/config.mk flow/slice/scan_swap.tcl flow/scan_chain.tcl \
              flow/spares.tcl flow/spare_plan.txt $(PNR_REPAIR_TCL)
TECH_LEF_ASAP7 = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
TOP_THREADS ?= 4

# The slice's abstract and timing view
SLICE_LEF ?= build/slice/rgu_slice.lef
SLICE_LIB ?= build/slice/rgu_slice.lib

# The abstract and the timing view come from one step of the slice's flow.
$(SLICE_LIB): $(SLICE_LEF) ;

# The strip fences find their cells by these modules, so synthesis keeps them whole.
TOP_MODULES = rgu_producer_port rgu_config rgu_router rgu_launch_half rgu_launch_arbiter rgu_clock_reset rgu_scan_io

TOP_FLOW = $(PNR_FLOW) DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk NUM_CORES=$(TOP_THREADS) \
           SDC_FILE=$(CURDIR)/$(TOP_SDC) REPAIR_SETTINGS_TCL=$(PNR_REPAIR_TCL) SLICE_LEF=$(abspath $(SLICE_LEF)) SLICE_LIB=$(abspath $(SLICE_LIB))

.PHONY: synth-top floorplan-top place-top congestion-top picture-top cts-top route-top eco-top final-top \
        picture-routed-top picture-final-top

synth-top: $(TOP_BUILD)/synth/rgu.v

# rgu_slice.sv only declares the black box; its logic is the slice's own build.
$(TOP_BUILD)/synth/rgu.v: $(TOP_RTL) rtl/rgu_slice.sv $(TOP_SDC) tools/synth.tcl
	mkdir -p $(@D)
	$(SYNTH) -threads $(TOP_THREADS) -top rgu -out $(@D) -sdc $(TOP_SDC) -blackbox rgu_slice \
	  $(addprefix -keep ,$(TOP_MODULES)) $(TOP_RTL) rtl/rgu_slice.sv > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }

$(TOP_BUILD)/floorplan/floorplan.tcl: flow/top/floorplan.py $(SLICE_LEF)
	python3 flow/top/floorplan.py --slice-lef $(SLICE_LEF) --tech-lef $(TECH_LEF_ASAP7) --out $(@D)
	cmp -s $(@D)/power_sources.toml signoff/rgu_power_sources.toml || \
	  { echo "The bump plan changed: copy $(@D)/power_sources.toml to signoff/rgu_power_sources.toml"; exit 1; }

floorplan-top: $(TOP_RESULTS)/2_floorplan.odb

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_BUILD)/synth/rgu.v $(TOP_BUILD)/floorplan/floorplan.tcl $(TOP_HOOKS) \
                                $(TOP_SDC) $(SLICE_LIB) $(PNR_REPAIR_TCL)
	$(TOP_FLOW) do-yosys do-1_synth do-floorplan
	mkdir -p $(TOP_BUILD)/def
	LAYOUT_ODB=$@ LAYOUT_DEF=$(TOP_BUILD)/def/2_floorplan.def $(PNR) flow/top/export_def.tcl

place-top: $(TOP_RESULTS)/3_place.odb

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb
	$(TOP_FLOW) do-place
	for stage in 3_3_place_gp 3_4_place_resized 3_place; do \
	  LAYOUT_ODB=$(TOP_RESULTS)/$$stage.odb LAYOUT_DEF=$(TOP_BUILD)/def/$$stage.def $(PNR) flow/top/export_def.tcl || exit 1; \
	done

congestion-top: $(TOP_RESULTS)/3_place.odb
	LAYOUT_ODB=$< CONGESTION_REPORT=$(TOP_BUILD)/congestion.rpt $(PNR) flow/top/congestion.tcl \
	  > $(TOP_BUILD)/congestion.log 2>&1 || { tail -20 $(TOP_BUILD)/congestion.log; exit 1; }
	grep -A 12 'Final congestion report' $(TOP_BUILD)/congestion.log

picture-top: $(TOP_RESULTS)/3_place.odb
	QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF_ASAP7) SLICE_LEF=$(SLICE_LEF) \
	  SC_LEF="$(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)" \
	  LAYOUT_DEF=$(TOP_BUILD)/def/3_place.def LAYOUT_PNG=$(TOP_BUILD)/rgu_placed.png \
	  openroad -no_init -exit flow/top/picture.tcl

# Clock tree, routing and final layout, in a flow variant of their own that starts from a copy of
# the placement, so that a new placement does not change a run under way
TOP_ROUTE_RESULTS = $(TOP_BUILD)/flow/results/asap7/rgu/route
TOP_ROUTE_LOGS    = $(TOP_BUILD)/flow/logs/asap7/rgu/route
TOP_ROUTE_FLOW    = $(PNR_FLOW) DESIGN_CONFIG=$(CURDIR)/flow/top/route.mk FLOW_VARIANT=route NUM_CORES=$(TOP_THREADS) \
                    REPAIR_SETTINGS_TCL=$(PNR_REPAIR_TCL)
TOP_SLICE_VIEWS   = build/slice/views/rgu_slice.lef build/slice/views/rgu_slice_slow.lib build/slice/views/rgu_slice_fast.lib
TOP_FINAL         = $(TOP_BUILD)/final

cts-top: $(TOP_ROUTE_RESULTS)/4_cts.odb

STAMP_top-cts = $(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.sdc flow/top/config.mk $(TOP_ROUTE_HOOKS) \
                flow/top/regroup.tcl $(TOP_SDC) $(TOP_SLICE_VIEWS) $(PNR_REPAIR_TCL)

$(STAMPS)/top-cts.sha: | $(TOP_RESULTS)/3_place.odb

$(TOP_ROUTE_RESULTS)/4_cts.odb: $(STAMPS)/top-cts.sha
	mkdir -p $(@D) $(TOP_BUILD)/def
	cp $(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.sdc $(@D)/
	$(TOP_ROUTE_FLOW) do-cts
	LAYOUT_ODB=$@ LAYOUT_DEF=$(TOP_BUILD)/def/4_cts.def $(PNR) flow/top/export_def.tcl

# Global routing first: the flow stops there on overflow above TOP_OVERFLOW_LIMIT tracks, and the
# congestion report tells where. The aim is none, but the strips still leave 16 edges each one track
# over on the layout of release 1.1 (runs/top_recovery.rst), which detailed routing must then clear,
# and 29 to 54 before it (runs/top_congestion.rst). The stop is for a
# floorplan or setting that overflows by hundreds of tracks or more, as R15 did with 1,704.
TOP_OVERFLOW_LIMIT ?= 100
# The router ends global routing without an error while every edge over its derated capacity still
# has a free track, so the total of the final congestion report is checked here.
route-top: $(TOP_ROUTE_RESULTS)/5_route.odb

STAMP_top-route = $(TOP_ROUTE_RESULTS)/4_cts.odb flow/top/route.mk flow/slice/fill.tcl flow/top/routed.tcl

$(STAMPS)/top-route.sha: | $(TOP_ROUTE_RESULTS)/4_cts.odb

$(TOP_ROUTE_RESULTS)/5_route.odb: $(STAMPS)/top-route.sha
	$(TOP_ROUTE_FLOW) do-5_1_grt || { grep -h "overflow\|GRT-0" $(TOP_ROUTE_LOGS)/5_1_grt.log | tail -20; exit 1; }
	overflow=$$(awk '/Final congestion report/ { table = 1 } table && $$1 == "Total" { print $$NF; exit }' \
	  $(TOP_ROUTE_LOGS)/5_1_grt.log); \
	test -n "$$overflow" && test "$$overflow" -le $(TOP_OVERFLOW_LIMIT) || { echo "Global routing left an overflow of '$$overflow' tracks: see $(TOP_BUILD)/flow/reports/asap7/rgu/route/congestion.rpt"; exit 1; }
	$(TOP_ROUTE_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	for stage in 5_1_grt 5_route; do \
	  LAYOUT_ODB=$(TOP_ROUTE_RESULTS)/$$stage.odb LAYOUT_DEF=$(TOP_BUILD)/def/$$stage.def $(PNR) flow/top/export_def.tcl || exit 1; \
	done

# Final database, DEF and GDS with the eight slices merged in
# ECO on the routed database, written as the routed stage of its own variant
TOP_ECO_FLOW    = $(TOP_ROUTE_FLOW) FLOW_VARIANT=eco
TOP_ECO_RESULTS = $(TOP_BUILD)/flow/results/asap7/rgu/eco

eco-top: $(TOP_ECO_RESULTS)/5_route.odb

STAMP_top-eco = $(TOP_ROUTE_RESULTS)/5_route.odb flow/top/route.mk flow/eco.tcl $(PNR_REPAIR_TCL) $(PNR_ECO_TCL)

$(STAMPS)/top-eco.sha: | $(TOP_ROUTE_RESULTS)/5_route.odb

$(TOP_ECO_RESULTS)/5_route.odb: $(STAMPS)/top-eco.sha
	$(TOP_ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_SOURCE=$(CURDIR)/$(TOP_ROUTE_RESULTS) ECO_SDC_FILE=$(CURDIR)/$(TOP_SDC) ECO_SETTINGS_TCL=$(PNR_ECO_TCL)
	LAYOUT_ODB=$@ LAYOUT_DEF=$(TOP_BUILD)/def/5_4_eco.def $(PNR) flow/top/export_def.tcl

final-top: $(TOP_FINAL)/rgu.gds

STAMP_top-final = $(TOP_ECO_RESULTS)/5_route.odb flow/top/route.mk flow/top/layer_rc.tcl build/slice/final/rgu_slice.gds

$(STAMPS)/top-final.sha: | $(TOP_ECO_RESULTS)/5_route.odb

$(TOP_FINAL)/rgu.gds: $(STAMPS)/top-final.sha
	$(TOP_ECO_FLOW) do-finish do-gds
	mkdir -p $(TOP_FINAL)
	cp $(TOP_ECO_RESULTS)/6_final.odb $(TOP_FINAL)/rgu.odb
	cp $(TOP_ECO_RESULTS)/6_final.def $(TOP_FINAL)/rgu.def
	cp $(TOP_ECO_RESULTS)/6_final.gds $@

picture-final-top: $(TOP_BUILD)/rgu_final.png

$(TOP_BUILD)/rgu_final.png: $(TOP_FINAL)/rgu.gds flow/top/picture.tcl
	QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF_ASAP7) SLICE_LEF=$(SLICE_LEF) \
	  SC_LEF="$(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)" \
	  LAYOUT_DEF=$(TOP_FINAL)/rgu.def LAYOUT_PNG=$@ openroad -no_init -exit flow/top/picture.tcl

picture-routed-top: $(TOP_BUILD)/rgu_routed.png

# The routed DEF comes from the router's own step, so that a route with faults can be drawn too.
$(TOP_BUILD)/rgu_routed.png: $(TOP_ROUTE_RESULTS)/5_2_route.def flow/top/picture.tcl
	QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF_ASAP7) SLICE_LEF=$(SLICE_LEF) \
	  SC_LEF="$(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)" \
	  LAYOUT_DEF=$< LAYOUT_PNG=$@ openroad -no_init -exit flow/top/picture.tcl
