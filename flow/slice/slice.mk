# Slice targets: synthesis, floorplan and placement of rgu_slice

ifndef PNR_FLOW
include tools/tools.mk
endif

SLICE_BUILD   = build/slice
SLICE_RESULTS = $(SLICE_BUILD)/flow/results/asap7/rgu_slice/base
SLICE_RTL    ?= rtl/rgu_pkg.sv $(filter-out rtl/rgu_pkg.sv,$(sort $(wildcard rtl/rgu_slice*.sv))) \
                rtl/rgu_sram.sv rtl/rgu_clock_gate.sv
SLICE_SDC     = constraints/rgu_slice.sdc
SLICE_HOOKS   = $(wildcard flow/slice/*.tcl) flow/slice/config.mk
PLATFORM_LEF  = $(FLOW_HOME)/platforms/asap7/lef
SLICE_LEFS    = $(PLATFORM_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
                $(PLATFORM_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_LEF)/fakeram_256x64.lef

# The platform's list is replaced whole: scan flops may be resized, and flops without a scan twin stay barred.
SLICE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ* DFFASRHQNx1* DHLx* DLLx*
SLICE_FLOW     = $(PNR_FLOW) DESIGN_CONFIG=$(CURDIR)/flow/slice/config.mk DONT_USE_CELLS='$(SLICE_DONT_USE)'

.PHONY: synth-slice floorplan-slice place-slice check-floorplan abstract-slice

synth-slice: $(SLICE_BUILD)/synth/rgu_slice.v

$(SLICE_BUILD)/synth/rgu_slice.v: $(SLICE_RTL) $(SLICE_SDC) tools/synth.tcl
	mkdir -p $(@D)
	$(SYNTH) -top rgu_slice -out $(@D) -sdc $(SLICE_SDC) $(SLICE_RTL) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	grep -h "FLOW-040\|PROOF-001" $(@D)/synth.log

floorplan-slice: $(SLICE_RESULTS)/2_floorplan.odb

$(SLICE_RESULTS)/2_floorplan.odb: $(SLICE_BUILD)/synth/rgu_slice.v flow/slice/floorplan.py $(SLICE_HOOKS) $(SLICE_SDC)
	python3 flow/slice/floorplan.py --netlist $< $(addprefix --lef ,$(SLICE_LEFS)) --out $(SLICE_BUILD)/floorplan
	$(SLICE_FLOW) do-yosys do-1_synth do-floorplan
	mkdir -p $(SLICE_BUILD)/def
	DEF_FROM=$@ DEF_TO=$(SLICE_BUILD)/def/2_floorplan.def $(PNR) flow/slice/write_def.tcl

place-slice: $(SLICE_RESULTS)/3_place.odb

$(SLICE_RESULTS)/3_place.odb: $(SLICE_RESULTS)/2_floorplan.odb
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
