# Functional ECO of release 1.2 on the routed top of release 1.1: sources patched in a copy, the
# patched RTL synthesized as the equivalence reference, the ECO on 1.1's final layout, its final
# layout, sign-off, own checks and views
# Read after top.mk, views.mk and checks.mk, whose variables it takes.

ECO_BUILD   = build/eco
ECO_SOURCE  = $(ECO_BUILD)/source
ECO_PATCH   = eco/rgu_eco.patch
ECO_SDC     = eco/rgu_eco.sdc
ECO_VARIANT = function_eco
ECO_FLOW    = $(TOP_ROUTE_FLOW) FLOW_VARIANT=$(ECO_VARIANT)
ECO_RESULTS = $(TOP_BUILD)/flow/results/asap7/rgu/$(ECO_VARIANT)
ECO_FINAL   = $(ECO_BUILD)/final
ECO_RUN     = build/signoff/rgu_eco

.PHONY: eco-source eco-synth eco-layout eco-final signoff-eco checks-eco views-eco check-views-eco compare-views-eco \
        views-check-eco picture-eco

# Sources of release 1.1 with the patch applied, in a copy; a patch that no longer applies stops here
eco-source: $(ECO_BUILD)/source.done

STAMP_eco-source = $(wildcard rtl/*.sv tb/*.sv tb/models/*.v model/*.py tests/model/*.py) design.json $(ECO_PATCH)

$(ECO_BUILD)/source.done: $(STAMPS)/eco-source.sha
	rm -rf $(ECO_SOURCE) $@
	mkdir -p $(ECO_SOURCE)/tests
	cp -r rtl tb model $(ECO_SOURCE)/
	cp -r tests/model $(ECO_SOURCE)/tests/
	cp design.json $(ECO_SOURCE)/
	cd $(ECO_SOURCE) && patch -p1 --no-backup-if-mismatch --forward < $(CURDIR)/$(ECO_PATCH)
	touch $@

# The patched RTL synthesized as the top's own is, the equivalence reference of the ECO'd layout
eco-synth: $(ECO_BUILD)/synth/rgu.v

ECO_RTL = $(addprefix $(ECO_SOURCE)/,$(TOP_RTL))

STAMP_eco-synth = $(ECO_BUILD)/source.done $(ECO_RTL) $(ECO_SOURCE)/rtl/rgu_slice.sv $(TOP_SDC) tools/synth.tcl

$(STAMPS)/eco-synth.sha: | $(ECO_BUILD)/source.done

$(ECO_BUILD)/synth/rgu.v: $(STAMPS)/eco-synth.sha
	mkdir -p $(@D)
	$(SYNTH) -threads $(TOP_THREADS) -top rgu -out $(@D) -sdc $(TOP_SDC) -blackbox rgu_slice \
	  $(addprefix -keep ,$(TOP_MODULES)) $(ECO_RTL) $(ECO_SOURCE)/rtl/rgu_slice.sv > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }

# The ECO on the final layout of release 1.1, as the routed stage of its own flow variant
eco-layout: $(ECO_RESULTS)/5_route.odb

STAMP_eco-layout = $(TOP_FINAL)/rgu.odb eco/rgu_eco.tcl $(ECO_SDC) $(TOP_SDC) flow/top/route.mk flow/top/config.mk \
                   $(TOP_SLICE_VIEWS) $(PNR_REPAIR_TCL) $(PNR_ECO_TCL)

$(STAMPS)/eco-layout.sha: | $(TOP_FINAL)/rgu.gds

$(ECO_RESULTS)/5_route.odb: $(STAMPS)/eco-layout.sha
	mkdir -p $(ECO_BUILD) $(@D) $(ECO_BUILD)/def
	$(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/eco/rgu_eco.tcl RUN_LOG_NAME_STEM=5_5_function_eco \
	  ECO_START=$(CURDIR)/$(TOP_FINAL)/rgu.odb ECO_SDC_FILE=$(CURDIR)/$(TOP_SDC) ECO_EXTRA_SDC_FILE=$(CURDIR)/$(ECO_SDC) \
	  ECO_RECORD=$(CURDIR)/$(ECO_BUILD)/eco_record.txt ECO_SETTINGS_TCL=$(PNR_ECO_TCL)
	LAYOUT_ODB=$@ LAYOUT_DEF=$(ECO_BUILD)/def/5_5_function_eco.def $(PNR) flow/top/export_def.tcl

# Final database, DEF and GDS with the eight slices merged in
eco-final: $(ECO_FINAL)/rgu.gds

STAMP_eco-final = $(ECO_RESULTS)/5_route.odb flow/top/route.mk flow/top/layer_rc.tcl build/slice/final/rgu_slice.gds

$(STAMPS)/eco-final.sha: | $(ECO_RESULTS)/5_route.odb

$(ECO_FINAL)/rgu.gds: $(STAMPS)/eco-final.sha
	$(ECO_FLOW) do-finish do-gds
	mkdir -p $(ECO_FINAL)
	cp $(ECO_RESULTS)/6_final.odb $(ECO_FINAL)/rgu.odb
	cp $(ECO_RESULTS)/6_final.def $(ECO_FINAL)/rgu.def
	cp $(ECO_RESULTS)/6_final.gds $@

# Sign-off of the ECO level, after the slice's, whose views it reads
signoff-eco: signoff-slice eco-source eco-synth eco-final
	signoff run signoff/rgu_eco.toml -j 8 --out $(ECO_RUN)

# The own checks of the top on the ECO'd unit, with the patched sources and bench
# The unit's constraints with the ECO's, as one file for the checks and views that read one
ECO_UNIT_SDC = $(ECO_BUILD)/rgu_eco_unit.sdc

$(ECO_UNIT_SDC): $(TOP_SDC) $(ECO_SDC)
	mkdir -p $(@D)
	cat $^ > $@

ECO_CHECKS = $(MAKE) --no-print-directory top_def_final=$(ECO_FINAL)/rgu.def top_odb_final=$(ECO_FINAL)/rgu.odb \
             TOP_SIGNOFF_RUN=$(ECO_RUN) CHECK_SDC=$(ECO_UNIT_SDC) CHECK_TOP_SYNTH=$(ECO_BUILD)/synth/rgu.v \
             CHECKS=build/checks/eco CHECK_DESIGN=eco/rgu_eco.json CHECK_BENCH=$(ECO_SOURCE)/tb \
             UNIT_VIEWS=$(ECO_BUILD)/views UNIT_FINAL=$(ECO_FINAL) UNIT_RESULTS=$(ECO_RESULTS) UNIT_SDC=$(ECO_UNIT_SDC) \
             UNIT_SIGNOFF_RUN=$(ECO_RUN)

checks-eco: eco-source $(ECO_UNIT_SDC)
	$(ECO_CHECKS) -k checks

# Hand-off views of the ECO'd unit, read back as 1.1's were
views-eco: eco-final $(ECO_UNIT_SDC)
	$(ECO_CHECKS) views-top

check-views-eco:
	$(ECO_CHECKS) check-views

# Every port's Liberty arcs and the LEF of the ECO'd unit against release 1.1's
compare-views-eco:
	mkdir -p $(ECO_BUILD)/views
	python3 tests/views/compare_views.py --before $(TOP_BUILD)/views --after $(ECO_BUILD)/views \
	  --out $(ECO_BUILD)/views/compare.rst

# Views of both layouts, read back and compared
views-check-eco:
	@status=0; \
	$(MAKE) --no-print-directory views-top || status=1; \
	$(MAKE) --no-print-directory views-eco || status=1; \
	$(MAKE) --no-print-directory check-views-eco || status=1; \
	$(MAKE) --no-print-directory compare-views-eco || status=1; \
	exit $$status

# The ECO's cells in the south strip, over the cells of release 1.1
picture-eco: $(ECO_BUILD)/rgu_eco_cells.png

$(ECO_BUILD)/rgu_eco_cells.png: $(ECO_FINAL)/rgu.gds eco/picture.py
	python3 eco/picture.py --def $(ECO_FINAL)/rgu.def --start $(TOP_FINAL)/rgu.def --new-cells 92 \
	  $(foreach vt,L R SL,--lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) --out $@
