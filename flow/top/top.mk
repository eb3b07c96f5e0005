# Top targets: synthesis, floorplan and placement of rgu

ifndef PNR_FLOW
include tools/tools.mk
endif

TOP_BUILD   = build/top
TOP_RESULTS = $(TOP_BUILD)/flow/results/asap7/rgu/base
TOP_RTL    ?= rtl/rgu_pkg.sv rtl/rgu_top_pkg.sv rtl/rgu_clock_gate.sv rtl/rgu_skid_buffer.sv \
              rtl/rgu_producer_port.sv rtl/rgu_config.sv rtl/rgu_router.sv rtl/rgu_launch_arbiter.sv \
              rtl/rgu_clock_reset.sv rtl/rgu.sv
TOP_SDC    ?= constraints/rgu.sdc
TOP_HOOKS   = $(wildcard flow/top/*.tcl) flow/top/config.mk flow/slice/scan_swap.tcl $(PNR_REPAIR_TCL)
TECH_LEF_ASAP7 = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
TOP_THREADS ?= 4

# The slice's abstract and timing view
SLICE_LEF ?= build/slice/rgu_slice.lef
SLICE_LIB ?= build/slice/rgu_slice.lib

# The abstract and the timing view come from one step of the slice's flow.
$(SLICE_LIB): $(SLICE_LEF) ;

# The strip fences find their cells by these modules, so synthesis keeps them whole.
TOP_MODULES = rgu_producer_port rgu_config rgu_router rgu_launch_arbiter rgu_clock_reset

TOP_FLOW = $(PNR_FLOW) DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk NUM_CORES=$(TOP_THREADS) \
           SDC_FILE=$(CURDIR)/$(TOP_SDC) REPAIR_SETTINGS_TCL=$(PNR_REPAIR_TCL) SLICE_LEF=$(abspath $(SLICE_LEF)) SLICE_LIB=$(abspath $(SLICE_LIB))

.PHONY: synth-top floorplan-top place-top congestion-top picture-top

synth-top: $(TOP_BUILD)/synth/rgu.v

# rgu_slice.sv only declares the black box; its logic is the slice's own build.
$(TOP_BUILD)/synth/rgu.v: $(TOP_RTL) rtl/rgu_slice.sv $(TOP_SDC) tools/synth.tcl
	mkdir -p $(@D)
	$(SYNTH) -threads $(TOP_THREADS) -top rgu -out $(@D) -sdc $(TOP_SDC) -blackbox rgu_slice \
	  $(addprefix -keep ,$(TOP_MODULES)) $(TOP_RTL) rtl/rgu_slice.sv > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }

$(TOP_BUILD)/floorplan/floorplan.tcl: flow/top/floorplan.py $(SLICE_LEF)
	python3 flow/top/floorplan.py --slice-lef $(SLICE_LEF) --tech-lef $(TECH_LEF_ASAP7) --out $(@D)

floorplan-top: $(TOP_RESULTS)/2_floorplan.odb

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_BUILD)/synth/rgu.v $(TOP_BUILD)/floorplan/floorplan.tcl $(TOP_HOOKS) \
                                $(TOP_SDC) $(SLICE_LIB)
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
