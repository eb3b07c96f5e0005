# Hand-off views of both levels from their final layouts: GDS, LEF abstract, Liberty at each corner,
# netlists, SPEF at each corner and the SDC of each mode

ifndef PNR_FLOW
include tools/tools.mk
endif

# The final layout that the unit's views come from
UNIT_VIEWS   ?= $(TOP_BUILD)/views
UNIT_FINAL   ?= $(TOP_FINAL)
UNIT_RESULTS ?= $(TOP_ECO_RESULTS)
UNIT_SDC     ?= $(TOP_SDC)
UNIT_SIGNOFF_RUN ?= $(TOP_SIGNOFF_RUN)
VIEW_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
VIEW_CORNERS = SS TT FF
VIEW_MODES   = func shift

# The kit's cells at a corner, and the slice's view of the same corner
view_role     = $(if $(filter SS,$(1)),slow,$(if $(filter TT,$(1)),typical,fast))
view_cells    = $(foreach group,AO_%_$(1)_nldm_211120.lib.gz INVBUF_%_$(1)_nldm_220122.lib.gz \
                  OA_%_$(1)_nldm_211120.lib.gz SEQ_%_$(1)_nldm_220123.lib SIMPLE_%_$(1)_nldm_211120.lib.gz, \
                  $(foreach vt,LVT RVT SLVT,$(VIEW_LIB_DIR)/asap7sc7p5t_$(subst %,$(vt),$(group)))) \
                $(VIEW_LIB_DIR)/fakeram_256x64.lib
view_libraries = $(call view_cells,$(1)) $(SLICE_VIEWS)/rgu_slice_$(call view_role,$(1)).lib

.PHONY: views views-top check-views compare-views views-check

views: views-slice views-top

views-top: $(UNIT_VIEWS)/rgu.gds $(UNIT_VIEWS)/rgu.lef $(UNIT_VIEWS)/rgu.v \
           $(foreach corner,$(VIEW_CORNERS),$(UNIT_VIEWS)/rgu_$(corner).lib $(UNIT_VIEWS)/rgu_$(corner).spef) \
           $(foreach mode,$(VIEW_MODES),$(UNIT_VIEWS)/rgu_$(mode).sdc)

# The final GDS holds the eight slices already.
$(UNIT_VIEWS)/rgu.gds: $(UNIT_FINAL)/rgu.gds
	mkdir -p $(@D)
	cp $< $@

$(UNIT_VIEWS)/rgu.v: $(UNIT_FINAL)/rgu.gds
	mkdir -p $(@D)
	cp $(UNIT_RESULTS)/6_final.v $@

# Parasitics: sign-off's extraction of the final layout where its run is there, since it counts
# via resistance, else the layout tool's. The kit has one set of extraction rules, so the corners
# share one extraction.
view_spef = $(firstword $(wildcard $(1)/parasitics/$(2).spef) $(3))

$(UNIT_VIEWS)/rgu_%.spef: $(UNIT_FINAL)/rgu.gds
	mkdir -p $(@D)
	cp $(call view_spef,$(UNIT_SIGNOFF_RUN),$*,$(UNIT_RESULTS)/6_final.spef) $@

$(UNIT_VIEWS)/rgu.lef: $(UNIT_FINAL)/rgu.gds flow/views.tcl
	mkdir -p $(@D)
	VIEW=lef VIEW_ODB=$(UNIT_FINAL)/rgu.odb VIEW_FILE=$@ $(PNR) flow/views.tcl > $(@D)/rgu_lef.log 2>&1 \
	  || { tail -20 $(@D)/rgu_lef.log; exit 1; }

# The views' SDC has no set_driving_cell: the model would count the clock port's driver into every arc.
$(UNIT_VIEWS)/rgu_views.sdc: $(UNIT_SDC)
	mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(UNIT_VIEWS)/rgu_%.lib: $(UNIT_FINAL)/rgu.gds $(UNIT_VIEWS)/rgu_%.spef $(UNIT_VIEWS)/rgu_views.sdc flow/views.tcl $(PNR_VIEWS_TCL)
	VIEW=liberty VIEW_MODE=func VIEW_LIBS="$(call view_libraries,$*)" VIEW_ODB=$(UNIT_FINAL)/rgu.odb \
	  VIEW_SPEF=$(UNIT_VIEWS)/rgu_$*.spef VIEW_SDC=$(UNIT_VIEWS)/rgu_views.sdc VIEW_SETTINGS=$(PNR_VIEWS_TCL) \
	  VIEW_LIBRARY=rgu_$* VIEW_FILE=$@ \
	  $(PNR) flow/views.tcl > $(@D)/rgu_$*_lib.log 2>&1 || { tail -20 $(@D)/rgu_$*_lib.log; exit 1; }

# Constraints of each mode as the timer read them, at the slow corner
$(UNIT_VIEWS)/rgu_%.sdc: $(UNIT_FINAL)/rgu.gds $(UNIT_VIEWS)/rgu_SS.spef $(UNIT_SDC) flow/views.tcl
	VIEW=sdc VIEW_MODE=$* VIEW_LIBS="$(call view_libraries,SS)" VIEW_ODB=$(UNIT_FINAL)/rgu.odb \
	  VIEW_SPEF=$(UNIT_VIEWS)/rgu_SS.spef VIEW_SDC=$(UNIT_SDC) VIEW_FILE=$@ \
	  $(PNR) flow/views.tcl > $(@D)/rgu_$*_sdc.log 2>&1 || { tail -20 $(@D)/rgu_$*_sdc.log; exit 1; }

# The slice's SPEF at each corner and the SDC of each mode, beside the views of slice.mk
views-slice: $(foreach corner,$(VIEW_CORNERS),$(SLICE_VIEWS)/rgu_slice_$(corner).spef) \
             $(foreach mode,$(VIEW_MODES),$(SLICE_VIEWS)/rgu_slice_$(mode).sdc)

$(SLICE_VIEWS)/rgu_slice_%.spef: $(SLICE_VIEWS)/rgu_slice.lef
	cp $(call view_spef,$(SLICE_SIGNOFF_RUN),$*,$(SLICE_VIEWS)/rgu_slice.spef) $@

$(SLICE_VIEWS)/rgu_slice_%.sdc: $(SLICE_VIEWS)/rgu_slice.lef $(SLICE_SDC) flow/views.tcl
	VIEW=sdc VIEW_MODE=$* VIEW_LIBS="$(call view_cells,SS)" VIEW_ODB=$(SLICE_FINAL)/rgu_slice.odb \
	  VIEW_SPEF=$(SLICE_VIEWS)/rgu_slice.spef VIEW_SDC=$(SLICE_SDC) VIEW_FILE=$@ \
	  $(PNR) flow/views.tcl > $(@D)/rgu_slice_$*_sdc.log 2>&1 || { tail -20 $(@D)/rgu_slice_$*_sdc.log; exit 1; }

# The unit's views read back by a board design: LEF pins and obstructions, the Liberty views against
# the budgets and against timing of the views' netlist and parasitics
check-views:
	python3 tests/views/read_back.py --views $(UNIT_VIEWS) --slice-views $(SLICE_VIEWS) --work $(UNIT_VIEWS)/read_back \
	  --tech-lef $(TECH_LEF_ASAP7) --platform $(FLOW_HOME)/platforms/asap7

# Every port's arcs at each corner and the LEF against the views of an earlier release, by default
# release 1.3's, which the rule below builds from its commit; a missing folder fails the comparison
RELEASE_13     = e7e2afd
RELEASE_13_DIR = build/release_1.3
VIEWS_BEFORE  ?= $(RELEASE_13_DIR)/views
VIEWS_COMPARE  = $(UNIT_VIEWS)/compare

# Release 1.3's views, made as R48 made them: its commit's files in
# $(RELEASE_13_DIR)/src with a build folder of their own, both levels laid out and signed off by
# that commit's own rules, then its views, whose parasitics are its sign-off's extraction. The
# folder is made only when every step succeeded; the logs stay in $(RELEASE_13_DIR).
.PHONY: views-1.3
views-1.3: $(RELEASE_13_DIR)/views

$(RELEASE_13_DIR)/views:
	@git cat-file -e $(RELEASE_13)^{commit} 2>/dev/null \
	  || { echo "FAIL views-1.3: commit $(RELEASE_13) is not in this checkout's history; clone the whole repository, or set VIEWS_BEFORE"; exit 1; }
	@echo "release 1.3 ($(RELEASE_13)) to GDS, sign-off and views in $(RELEASE_13_DIR); logs there"
	rm -rf $(RELEASE_13_DIR)/src $(RELEASE_13_DIR)/build
	mkdir -p $(RELEASE_13_DIR)/src $(RELEASE_13_DIR)/build
	git archive $(RELEASE_13) | tar -x -C $(RELEASE_13_DIR)/src
	ln -s ../build $(RELEASE_13_DIR)/src/build
	$(MAKE) -C $(RELEASE_13_DIR)/src signoff-top > $(RELEASE_13_DIR)/signoff.log 2>&1 \
	  || { grep -h "^SIGNOFF\|^FAIL" $(RELEASE_13_DIR)/signoff.log; echo "FAIL views-1.3: release 1.3's layouts or sign-off failed, see $(RELEASE_13_DIR)/signoff.log"; exit 1; }
	$(MAKE) -C $(RELEASE_13_DIR)/src views-top > $(RELEASE_13_DIR)/views.log 2>&1 \
	  || { tail -20 $(RELEASE_13_DIR)/views.log; echo "FAIL views-1.3: release 1.3's views failed, see $(RELEASE_13_DIR)/views.log"; exit 1; }
	ln -s build/top/views $@

compare-views: $(filter $(RELEASE_13_DIR)/views,$(VIEWS_BEFORE))
	mkdir -p $(VIEWS_COMPARE)
	python3 tests/views/compare_views.py --before $(VIEWS_BEFORE) --after $(UNIT_VIEWS) --out $(VIEWS_COMPARE)

# Views of the unit, read back and compared
views-check:
	@status=0; \
	$(MAKE) --no-print-directory views || status=1; \
	$(MAKE) --no-print-directory check-views || status=1; \
	$(MAKE) --no-print-directory compare-views || status=1; \
	exit $$status
