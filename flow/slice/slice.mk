# Slice targets: synthesis, floorplan, placement, clock tree, routing, ECO, final layout and views of rgu_slice

ifndef PNR_FLOW
include tools/tools.mk
endif

SLICE_BUILD   = build/slice
SLICE_RESULTS = $(SLICE_BUILD)/flow/results/asap7/rgu_slice/base
SLICE_RTL    ?= rtl/rgu_pkg.sv $(filter-out rtl/rgu_pkg.sv,$(sort $(wildcard rtl/rgu_slice*.sv))) \
                rtl/rgu_sram.sv rtl/rgu_clock_gate.sv
SLICE_SDC     = constraints/rgu_slice.sdc
SLICE_HOOKS   = $(wildcard flow/slice/*.tcl) flow/scan_chain.tcl flow/slice/config.mk flow/spares.tcl flow/spare_plan.txt
PLATFORM_LEF  = $(FLOW_HOME)/platforms/asap7/lef
SLICE_LEFS    = $(PLATFORM_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
                $(PLATFORM_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_LEF)/fakeram_256x64.lef

# The platform's list is replaced whole: scan flops may be resized, and flops without a scan twin stay barred.
SLICE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ* DFFASRHQNx1* DHLx* DLLx*
SLICE_FLOW     = $(PNR_FLOW) DESIGN_CONFIG=$(CURDIR)/flow/slice/config.mk DONT_USE_CELLS='$(SLICE_DONT_USE)'

.PHONY: synth-slice floorplan-slice place-slice check-floorplan abstract-slice cts-slice route-slice eco-slice \
        final-slice views-slice picture-slice

synth-slice: $(SLICE_BUILD)/synth/rgu_slice.v

STAMP_slice-synth = $(SLICE_RTL) $(SLICE_SDC) tools/synth.tcl

$(SLICE_BUILD)/synth/rgu_slice.v: $(STAMPS)/slice-synth.sha
	mkdir -p $(@D)
	$(SYNTH) -top rgu_slice -out $(@D) -sdc $(SLICE_SDC) $(SLICE_RTL) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	grep -h "FLOW-040\|PROOF-001" $(@D)/synth.log

floorplan-slice: $(SLICE_RESULTS)/2_floorplan.odb

# The core is frozen with the top's floorplan (runs/freeze.rst), so that a netlist change moves no pin
SLICE_CORE = 124.362 137.7

STAMP_slice-floorplan = $(SLICE_BUILD)/synth/rgu_slice.v flow/slice/floorplan.py $(SLICE_HOOKS) $(SLICE_SDC) \
                        flow/slice/slice.mk

$(STAMPS)/slice-floorplan.sha: | $(SLICE_BUILD)/synth/rgu_slice.v

$(SLICE_RESULTS)/2_floorplan.odb: $(STAMPS)/slice-floorplan.sha
	python3 flow/slice/floorplan.py --netlist $(SLICE_BUILD)/synth/rgu_slice.v $(addprefix --lef ,$(SLICE_LEFS)) \
	  --core $(SLICE_CORE) --out $(SLICE_BUILD)/floorplan
	$(SLICE_FLOW) do-yosys do-1_synth do-floorplan
	mkdir -p $(SLICE_BUILD)/def
	DEF_FROM=$@ DEF_TO=$(SLICE_BUILD)/def/2_floorplan.def $(PNR) flow/slice/write_def.tcl

place-slice: $(SLICE_RESULTS)/3_place.odb

# The hooks count here too: spares and the stitch come in at placement, and leave the floorplan as it was.
STAMP_slice-place = $(SLICE_RESULTS)/2_floorplan.odb $(SLICE_HOOKS)

$(STAMPS)/slice-place.sha: | $(SLICE_RESULTS)/2_floorplan.odb

$(SLICE_RESULTS)/3_place.odb: $(STAMPS)/slice-place.sha
	$(SLICE_FLOW) do-place
	for stage in 3_3_place_gp 3_4_place_resized 3_place; do \
	  DEF_FROM=$(SLICE_RESULTS)/$$stage.odb DEF_TO=$(SLICE_BUILD)/def/$$stage.def $(PNR) flow/slice/write_def.tcl || exit 1; \
	done

check-floorplan: $(SLICE_RESULTS)/3_place.odb
	openroad -python -exit scripts/check_floorplan.py --placed $(SLICE_BUILD)/def/3_place.def \
	  --start $(SLICE_BUILD)/def/2_floorplan.def --floorplan $(SLICE_BUILD)/floorplan/floorplan.tcl \
	  --config flow/slice/config.mk $(addprefix --lef ,$(SLICE_LEFS))

# Early views for the top: LEF and a slow-corner timing model of the placed slice, with ideal
# clocks and estimated wires. They stand in until the routed slice gives its own.
abstract-slice: $(SLICE_BUILD)/rgu_slice.lef

$(SLICE_BUILD)/rgu_slice.lef: $(SLICE_RESULTS)/3_place.odb
	$(SLICE_FLOW) ABSTRACT_SOURCE=3_place CORNERS=slow do-generate_abstract
	cp $(SLICE_RESULTS)/rgu_slice_slow.lib $(SLICE_BUILD)/rgu_slice.lib
	cp $(SLICE_RESULTS)/rgu_slice.lef $@

# Clock tree
# From here on a stage's stamp also holds its own settings and hooks, since an earlier stage whose
# output comes out the same stops the rebuild there.
cts-slice: $(SLICE_RESULTS)/4_cts.odb

STAMP_slice-cts = $(SLICE_RESULTS)/3_place.odb flow/slice/config.mk flow/slice/parasitics.tcl flow/slice/post_cts.tcl

$(STAMPS)/slice-cts.sha: | $(SLICE_RESULTS)/3_place.odb

$(SLICE_RESULTS)/4_cts.odb: $(STAMPS)/slice-cts.sha
	$(SLICE_FLOW) do-cts
	DEF_FROM=$@ DEF_TO=$(SLICE_BUILD)/def/4_cts.def $(PNR) flow/slice/write_def.tcl

# Global and detailed routing, fillers
route-slice: $(SLICE_RESULTS)/5_route.odb

STAMP_slice-route = $(SLICE_RESULTS)/4_cts.odb flow/slice/config.mk flow/slice/slice.mk flow/slice/parasitics.tcl \
                    flow/slice/fill.tcl

$(STAMPS)/slice-route.sha: | $(SLICE_RESULTS)/4_cts.odb

$(SLICE_RESULTS)/5_route.odb: $(STAMPS)/slice-route.sha
	$(SLICE_FLOW) do-route
	for stage in 5_1_grt 5_route; do \
	  DEF_FROM=$(SLICE_RESULTS)/$$stage.odb DEF_TO=$(SLICE_BUILD)/def/$$stage.def $(PNR) flow/slice/write_def.tcl || exit 1; \
	done

# ECO on the routed database, written as the routed stage of its own variant
SLICE_ECO_FLOW    = $(SLICE_FLOW) FLOW_VARIANT=eco
SLICE_ECO_RESULTS = $(SLICE_BUILD)/flow/results/asap7/rgu_slice/eco

eco-slice: $(SLICE_ECO_RESULTS)/5_route.odb

STAMP_slice-eco = $(SLICE_RESULTS)/5_route.odb flow/slice/config.mk flow/slice/slice.mk flow/slice/parasitics.tcl \
                  flow/eco.tcl

$(STAMPS)/slice-eco.sha: | $(SLICE_RESULTS)/5_route.odb

$(SLICE_ECO_RESULTS)/5_route.odb: $(STAMPS)/slice-eco.sha
	$(SLICE_ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_SOURCE=$(CURDIR)/$(SLICE_RESULTS) ECO_SDC_FILE=$(CURDIR)/$(SLICE_SDC)
	DEF_FROM=$@ DEF_TO=$(SLICE_BUILD)/def/5_4_eco.def $(PNR) flow/slice/write_def.tcl

# Final database, DEF and merged GDS for sign-off
SLICE_FINAL = $(SLICE_BUILD)/final

final-slice: $(SLICE_FINAL)/rgu_slice.gds

STAMP_slice-final = $(SLICE_ECO_RESULTS)/5_route.odb flow/slice/config.mk flow/slice/slice.mk

$(STAMPS)/slice-final.sha: | $(SLICE_ECO_RESULTS)/5_route.odb

$(SLICE_FINAL)/rgu_slice.gds: $(STAMPS)/slice-final.sha
	$(SLICE_ECO_FLOW) do-finish do-gds
	mkdir -p $(SLICE_FINAL)
	cp $(SLICE_ECO_RESULTS)/6_final.odb $(SLICE_FINAL)/rgu_slice.odb
	cp $(SLICE_ECO_RESULTS)/6_final.def $(SLICE_FINAL)/rgu_slice.def
	cp $(SLICE_ECO_RESULTS)/6_final.gds $@

# Views for the top: abstract, Liberty at SS, TT and FF, netlist and parasitics
SLICE_VIEWS = $(SLICE_BUILD)/views

views-slice: $(SLICE_VIEWS)/rgu_slice.lef

$(SLICE_VIEWS)/rgu_slice.lef: $(SLICE_FINAL)/rgu_slice.gds flow/slice/views.tcl $(SLICE_SDC)
	mkdir -p $(SLICE_VIEWS)
	grep -v set_driving_cell $(SLICE_SDC) > $(SLICE_VIEWS)/rgu_slice_views.sdc
	for corner in slow typical fast; do \
	  $(SLICE_ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/slice/views.tcl RUN_LOG_NAME_STEM=7_view_$$corner \
	    VIEW=liberty CORNERS=$$corner VIEW_SDC=$(CURDIR)/$(SLICE_VIEWS)/rgu_slice_views.sdc \
	    VIEW_FILE=$(CURDIR)/$(SLICE_VIEWS)/rgu_slice_$$corner.lib || exit 1; \
	done
	cp $(SLICE_ECO_RESULTS)/6_final.v $(SLICE_VIEWS)/rgu_slice.v
	cp $(SLICE_ECO_RESULTS)/6_final.spef $(SLICE_VIEWS)/rgu_slice.spef
	$(SLICE_ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/slice/views.tcl RUN_LOG_NAME_STEM=7_view_lef \
	  VIEW=lef VIEW_FILE=$(CURDIR)/$@

# Picture of the routed slice
picture-slice: $(SLICE_BUILD)/rgu_slice.png

$(SLICE_BUILD)/rgu_slice.png: $(SLICE_FINAL)/rgu_slice.gds flow/slice/picture.tcl
	QT_QPA_PLATFORM=offscreen TECH_LEF=$(PLATFORM_LEF)/asap7_tech_1x_201209.lef CELL_LEFS="$(SLICE_LEFS)" \
	  LAYOUT_DEF=$(SLICE_FINAL)/rgu_slice.def LAYOUT_PNG=$@ openroad -no_init -exit flow/slice/picture.tcl
