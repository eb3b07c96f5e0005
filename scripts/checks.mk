# Checks of the targets that the sign-off command does not measure

ifndef PNR_FLOW
include tools/tools.mk
endif

CHECKS       = build/checks
ASAP7_DIR    = $(FLOW_HOME)/platforms/asap7
CHECK_LEFS   = $(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(SLICE_LEFS)
CHECK_RULES  = $(ASAP7_DIR)/rcx_patterns.rules
CHECK_WIRES  = flow/slice/parasitics.tcl
CELL_MODELS  = $(CHECKS)/cells/asap7_cells.v
SRAM_MODEL   = tb/models/fakeram_256x64.v
# The design's sources, bench, constraints and synthesized top; the ECO's checks name its own
CHECK_DESIGN    ?= design.json
CHECK_BENCH     ?= tb
CHECK_SDC       ?= $(TOP_SDC)
CHECK_TOP_SYNTH ?= $(TOP_BUILD)/synth/rgu.v

# Layouts by stage, latest first. The variables are expanded when a check runs, so they see the
# layouts that exist then.
slice_def_final = $(SLICE_BUILD)/final/rgu_slice.def
slice_odb_final = $(SLICE_BUILD)/final/rgu_slice.odb
slice_def_eco   = $(SLICE_BUILD)/def/5_4_eco.def
slice_odb_eco   = $(SLICE_BUILD)/flow/results/asap7/rgu_slice/eco/5_route.odb
slice_def_route = $(SLICE_BUILD)/def/5_route.def
slice_odb_route = $(SLICE_RESULTS)/5_route.odb
slice_def_cts   = $(SLICE_BUILD)/def/4_cts.def
slice_odb_cts   = $(SLICE_RESULTS)/4_cts.odb
slice_def_place = $(SLICE_BUILD)/def/3_place.def
slice_odb_place = $(SLICE_RESULTS)/3_place.odb

top_def_final = $(TOP_BUILD)/final/rgu.def
top_odb_final = $(TOP_BUILD)/final/rgu.odb
top_def_route = $(TOP_BUILD)/def/5_route.def
top_odb_route = $(TOP_ROUTE_RESULTS)/5_route.odb
top_def_cts   = $(TOP_BUILD)/def/4_cts.def
top_odb_cts   = $(TOP_ROUTE_RESULTS)/4_cts.odb
top_def_place = $(TOP_BUILD)/def/3_place.def
top_odb_place = $(TOP_RESULTS)/3_place.odb

latest = $(firstword $(foreach stage,$(2),$(if $(wildcard $($(1)_def_$(stage))),$(stage))))

SLICE_STAGE       = $(call latest,slice,final eco route cts place)
SLICE_CLOCK_STAGE = $(call latest,slice,final eco route cts)
TOP_STAGE         = $(call latest,top,final route cts place)
TOP_CLOCK_STAGE   = $(call latest,top,final route cts)
routed            = $(filter final eco route,$(1))

# The slice's own extracted parasitics go with its final layout only
SLICE_SPEF = $(if $(filter final,$(1)),$(wildcard $(SLICE_BUILD)/views/rgu_slice.spef))

# Views of the slice for the top: those of the final layout, else the placed abstract at SS
PARTITION_LEF      = $(firstword $(wildcard $(SLICE_BUILD)/views/rgu_slice.lef $(SLICE_BUILD)/rgu_slice.lef))
PARTITION_SLOW     = $(firstword $(wildcard $(SLICE_BUILD)/views/rgu_slice_slow.lib $(SLICE_BUILD)/rgu_slice.lib))
PARTITION_TYPICAL  = $(firstword $(wildcard $(SLICE_BUILD)/views/rgu_slice_typical.lib) $(PARTITION_SLOW))

.PHONY: checks check-clock-tree check-vt-share check-utilization check-gated-flops check-sram-enable \
        check-power-loads check-scan-shift check-xprop-reset check-flat-timing check-def-wires \
        check-spares-slice check-spares-top spare-list test-spare-check

checks: check-clock-tree check-vt-share check-utilization check-gated-flops check-sram-enable \
        check-power-loads check-scan-shift check-xprop-reset check-flat-timing check-def-wires \
        check-spares-slice check-spares-top

# Cell models and netlists of the layouts
$(CELL_MODELS): scripts/cell_models.py
	python3 scripts/cell_models.py --kit $(ASAP7_DIR)/verilog/stdcell --out $@

# $(call layout_netlist,ODB,NETLIST)
layout_netlist = mkdir -p $(dir $(2)) && NETLIST_FROM=$(1) NETLIST_TO=$(2) $(PNR) flow/write_netlist.tcl > $(2).log 2>&1 \
                 || { echo "FAIL netlist: none written from $(1), see $(2).log"; exit 1; }

# Sign-off runs of the levels, whose netlists, databases and parasitics the timing checks read
TOP_SIGNOFF_RUN   ?= build/signoff/rgu
SLICE_SIGNOFF_RUN ?= build/signoff/rgu_slice

# A level with a sign-off run is timed on that run's database and its parasitics at each corner.
signoff_run = $(if $(wildcard $(1)/layout/final.odb),$(1))

# Clock tree: insertion and skew over both levels, and clock-path slews where the constraints limit them
check-clock-tree:
	python3 scripts/check_clock_tree.py --work $(CHECKS)/clock --platform $(ASAP7_DIR) --constraints constraints \
	  --parasitics $(CHECK_WIRES) --extract-rules $(CHECK_RULES) $(addprefix --lef ,$(CHECK_LEFS)) \
	  $(addprefix --slice-run ,$(call signoff_run,$(SLICE_SIGNOFF_RUN))) \
	  --slice-def "$(slice_def_$(SLICE_CLOCK_STAGE))" --slice-sdc $(SLICE_SDC) \
	  $(if $(call routed,$(SLICE_CLOCK_STAGE)),--slice-routed) \
	  $(addprefix --slice-spef ,$(call SLICE_SPEF,$(SLICE_CLOCK_STAGE))) \
	  $(addprefix --top-run ,$(call signoff_run,$(TOP_SIGNOFF_RUN))) \
	  --top-def "$(top_def_$(TOP_CLOCK_STAGE))" --top-sdc $(CHECK_SDC) $(if $(call routed,$(TOP_CLOCK_STAGE)),--top-routed) \
	  $(addprefix --partition-lef ,$(PARTITION_LEF)) $(addprefix --partition-lib slow=,$(PARTITION_SLOW)) \
	  $(foreach corner,typical fast,$(addprefix --partition-lib $(corner)=,$(wildcard $(SLICE_BUILD)/views/rgu_slice_$(corner).lib)))

# SLVT share of the latest layouts
check-vt-share:
	python3 scripts/check_vt_share.py --slice "$(slice_def_$(SLICE_STAGE))" --top "$(top_def_$(TOP_STAGE))"

# Utilization of the slice at the start of placement
check-utilization:
	openroad -python -exit scripts/check_utilization.py --def $(SLICE_BUILD)/def/2_floorplan.def \
	  $(addprefix --lef ,$(CHECK_LEFS)) --target 54 --tolerance 2

# Flops behind clock gates, on the latest layouts
check-gated-flops:
	openroad -python -exit scripts/check_gated_flops.py --slice "$(slice_def_$(SLICE_STAGE))" \
	  $(if $(TOP_STAGE),--top $(top_def_$(TOP_STAGE))) $(addprefix --lef ,$(CHECK_LEFS)) \
	  $(addprefix --partition-lef ,$(PARTITION_LEF))

# SRAM enables against accesses, with a checker bound into every slice of the RTL
SRAM_RUNS = +test=workload +test=slice_rate +test=latency +test=idle +test=partial +test=reset +test=config \
            +test=errors +test=random,+seed=1 +test=random,+seed=2

check-sram-enable:
	mkdir -p $(CHECKS)/sram
	printf '%s\n' $$(python3 -c 'import json; print(" ".join(json.load(open("$(CHECK_DESIGN)"))["files"]))') \
	  tb/models/*.v $(CHECK_BENCH)/rgu_tb_pkg.sv $(CHECK_BENCH)/rgu_tb.sv scripts/sram_enable_check.sv > $(CHECKS)/sram/files.f
	python3 scripts/check_sram_enable.py --work $(CHECKS)/sram \
	  --simulate "$(call sim_run,$(CHECKS)/sram/files.f,rgu_tb)" $(foreach run,$(SRAM_RUNS),--run "$(subst $(comma), ,$(run))")

comma := ,

# Power at idle, partial and full load from the testbench runs on the netlists of the latest layouts.
# A window is a case of the run and a cycle offset; the offsets skip each run's warm-up.
POWER_LOADS = idle:+test=idle:idle+200:wake_after_idle+0 \
              partial:+test=partial:partial+500:partial+5500 \
              workload:+test=workload:workload+1500:workload+5500

check-power-loads: $(CELL_MODELS)
	@test -n "$(SLICE_STAGE)" || { echo "FAIL power_loads: no placed layout of the slice"; exit 1; }
	$(call layout_netlist,$(slice_odb_$(SLICE_STAGE)),$(CHECKS)/power/rgu_slice.v)
	$(if $(TOP_STAGE),$(call layout_netlist,$(top_odb_$(TOP_STAGE)),$(CHECKS)/power/rgu.v))
	printf '%s\n' rtl/rgu_pkg.sv rtl/rgu_top_pkg.sv \
	  $(if $(TOP_STAGE),$(CHECKS)/power/rgu.v,$(filter-out rtl/rgu_pkg.sv rtl/rgu_top_pkg.sv,$(TOP_RTL))) \
	  $(CHECKS)/power/rgu_slice.v $(CELL_MODELS) $(SRAM_MODEL) $(CHECK_BENCH)/rgu_tb_pkg.sv $(CHECK_BENCH)/rgu_tb.sv scripts/power_run.sv \
	  > $(CHECKS)/power/files.f
	python3 scripts/check_power_loads.py --work $(CHECKS)/power --platform $(ASAP7_DIR) \
	  --parasitics $(CHECK_WIRES) --extract-rules $(CHECK_RULES) $(addprefix --lef ,$(CHECK_LEFS)) \
	  --simulate "$(call sim_run,$(CHECKS)/power/files.f,power_run) $(SIM_NETLIST)" \
	  --activity "$(call sim_activity,{saif},{scope},{start})" $(addprefix --load ,$(POWER_LOADS)) \
	  --slice-netlist $(CHECKS)/power/rgu_slice.v --slice-def $(slice_def_$(SLICE_STAGE)) --slice-sdc $(SLICE_SDC) \
	  $(if $(call routed,$(SLICE_STAGE)),--slice-routed) $(addprefix --slice-spef ,$(call SLICE_SPEF,$(SLICE_STAGE))) \
	  $(if $(TOP_STAGE),--top-netlist $(CHECKS)/power/rgu.v --top-def $(top_def_$(TOP_STAGE)) --top-sdc $(CHECK_SDC)) \
	  $(if $(call routed,$(TOP_STAGE)),--top-routed) \
	  $(addprefix --partition-lef ,$(PARTITION_LEF)) $(addprefix --partition-lib ,$(PARTITION_TYPICAL))

# Scan shift through every chain of the latest layouts: 4 in the slice, 36 in the unit
check-scan-shift: $(CELL_MODELS)
	@test -n "$(SLICE_STAGE)" || { echo "FAIL scan_shift: no placed layout of the slice"; exit 1; }
	$(call layout_netlist,$(slice_odb_$(SLICE_STAGE)),$(CHECKS)/scan/rgu_slice.v)
	printf '%s\n' '`define SCAN_TOP rgu_slice' '`define SCAN_CHAINS 4' > $(CHECKS)/scan/slice_top.sv
	printf '%s\n' $(CHECKS)/scan/slice_top.sv $(CHECKS)/scan/rgu_slice.v $(CELL_MODELS) $(SRAM_MODEL) \
	  scripts/scan_shift_tb.sv > $(CHECKS)/scan/slice.f
	openroad -python -exit scripts/check_scan_shift.py --def $(slice_def_$(SLICE_STAGE)) --chains 4 \
	  $(addprefix --lef ,$(CHECK_LEFS)) --log $(CHECKS)/scan/slice.log \
	  --simulate "$(call sim_run,$(CHECKS)/scan/slice.f,scan_shift_tb) $(SIM_NETLIST)"
	@test -n "$(TOP_STAGE)" || { echo "FAIL scan_shift: the unit's 36 chains not shifted: no placed layout of the top"; exit 1; }
	$(call layout_netlist,$(top_odb_$(TOP_STAGE)),$(CHECKS)/scan/rgu.v)
	printf '%s\n' '`define SCAN_TOP rgu' '`define SCAN_CHAINS 36' > $(CHECKS)/scan/unit_top.sv
	printf '%s\n' $(CHECKS)/scan/unit_top.sv $(CHECKS)/scan/rgu.v $(CHECKS)/scan/rgu_slice.v $(CELL_MODELS) \
	  $(SRAM_MODEL) scripts/scan_shift_tb.sv > $(CHECKS)/scan/unit.f
	openroad -python -exit scripts/check_scan_shift.py --def $(top_def_$(TOP_STAGE)) --chains 36 \
	  $(addprefix --lef ,$(CHECK_LEFS)) $(addprefix --partition-lef ,$(PARTITION_LEF)) \
	  --partition-def $(slice_def_$(SLICE_STAGE)) --log $(CHECKS)/scan/unit.log \
	  --simulate "$(call sim_run,$(CHECKS)/scan/unit.f,scan_shift_tb) $(SIM_NETLIST)"

# Control outputs after the shortest reset, four-state, from an unknown state, on the synthesized netlists
check-xprop-reset: $(CELL_MODELS) $(SLICE_BUILD)/synth/rgu_slice.v
	mkdir -p $(CHECKS)/xprop
	printf '%s\n' rtl/rgu_pkg.sv $(SLICE_BUILD)/synth/rgu_slice.v $(CELL_MODELS) $(SRAM_MODEL) scripts/xprop_tb.sv \
	  > $(CHECKS)/xprop/slice.f
	set -o pipefail; $(call sim_run,$(CHECKS)/xprop/slice.f,xprop_slice_tb) $(SIM_NETLIST) 2>&1 \
	  | tee $(CHECKS)/xprop/slice.log | grep -E "^(PASS|FAIL|ERROR)|rgu_slice:" \
	  || { grep -q "^FAIL" $(CHECKS)/xprop/slice.log || echo "FAIL xprop_reset: the slice's run failed, see $(CHECKS)/xprop/slice.log"; exit 1; }
	@test -f $(CHECK_TOP_SYNTH) || { echo "FAIL xprop_reset: the unit not run: no synthesized netlist of the top"; exit 1; }
	printf '%s\n' rtl/rgu_pkg.sv $(CHECK_TOP_SYNTH) $(SLICE_BUILD)/synth/rgu_slice.v $(CELL_MODELS) \
	  $(SRAM_MODEL) scripts/xprop_tb.sv > $(CHECKS)/xprop/unit.f
	set -o pipefail; $(call sim_run,$(CHECKS)/xprop/unit.f,xprop_unit_tb) $(SIM_NETLIST) 2>&1 \
	  | tee $(CHECKS)/xprop/unit.log | grep -E "^(PASS|FAIL|ERROR)|rgu:" \
	  || { grep -q "^FAIL" $(CHECKS)/xprop/unit.log || echo "FAIL xprop_reset: the unit's run failed, see $(CHECKS)/xprop/unit.log"; exit 1; }

# Setup and hold of the unit, timed flat at every corner and mode on what sign-off timed: each
# level's final netlist and parasitics from its own sign-off run, with the slice's in every copy.
# A missing run fails the check.
check-flat-timing:
	python3 scripts/check_flat_timing.py --work $(CHECKS)/flat --platform $(ASAP7_DIR) \
	  --top-run $(TOP_SIGNOFF_RUN) --sdc $(CHECK_SDC) --slice-run $(SLICE_SIGNOFF_RUN) --slice-sdc $(SLICE_SDC)

# The top's final DEF, which sign-off reads, against its database: every net's routed wire length
# as OpenROAD reads the DEF back
DEF_WIRE_NETS = clock_input_clk clock_trunk_root_clk clock_trunk_0_clk clock_trunk_1_clk \
                clock_spur_0_clk clock_spur_1_clk clock_spur_2_clk clock_spur_3_clk

check-def-wires:
	@test -f $(top_def_final) || { echo "FAIL def_wires: no final DEF of the top ($(top_def_final))"; exit 1; }
	mkdir -p $(CHECKS)/wires
	WIRES_ODB=$(top_odb_final) WIRES_OUT=$(CHECKS)/wires/rgu.tsv $(PNR) scripts/net_wires.tcl > $(CHECKS)/wires/database.log 2>&1 \
	  || { echo "FAIL def_wires: the database's wires not listed, see $(CHECKS)/wires/database.log"; exit 1; }
	openroad -python -exit scripts/check_def_wires.py --def $(top_def_final) --database-wires $(CHECKS)/wires/rgu.tsv \
	  $(addprefix --lef ,$(CHECK_LEFS) $(PLATFORM_LEF)/asap7sc7p5t_28_SRAM_1x_220121a.lef $(PARTITION_LEF)) \
	  $(addprefix --show ,$(DEF_WIRE_NETS))

# Spare cells of the final layouts against the plan: clusters, ties, open outputs, the flops' clock,
# scan enable and chain, and the distance from the logic
SPARE_PLAN   = flow/spare_plan.txt
SPARE_CHECKS = $(CHECKS)/spares
SPARE_LIST   = runs/spare_cells.csv
spare_check  = openroad -python -exit scripts/check_spares.py --plan $(SPARE_PLAN)

check-spares-slice:
	@test -f $(slice_def_final) || { echo "FAIL spares: no final DEF of the slice ($(slice_def_final))"; exit 1; }
	mkdir -p $(SPARE_CHECKS)
	set -o pipefail; $(spare_check) --def $(slice_def_final) --level slice $(addprefix --lef ,$(CHECK_LEFS)) 2>&1 \
	  | tee $(SPARE_CHECKS)/slice.log | grep -E '^(PASS|FAIL|INFO)  |checks (missed|passed)' \
	  || { grep -q '^FAIL' $(SPARE_CHECKS)/slice.log || echo "FAIL spares: the check did not run, see $(SPARE_CHECKS)/slice.log"; exit 1; }

check-spares-top:
	@test -f $(top_def_final) || { echo "FAIL spares: no final DEF of the top ($(top_def_final))"; exit 1; }
	@test -n "$(PARTITION_LEF)" || { echo "FAIL spares: no LEF of the slice for the top"; exit 1; }
	mkdir -p $(SPARE_CHECKS)
	set -o pipefail; $(spare_check) --def $(top_def_final) --level top $(addprefix --lef ,$(CHECK_LEFS) $(PARTITION_LEF)) 2>&1 \
	  | tee $(SPARE_CHECKS)/top.log | grep -E '^(PASS|FAIL|INFO)  |checks (missed|passed)' \
	  || { grep -q '^FAIL' $(SPARE_CHECKS)/top.log || echo "FAIL spares: the check did not run, see $(SPARE_CHECKS)/top.log"; exit 1; }

spare-list:
	@test -f $(slice_def_final) -a -f $(top_def_final) || { echo "FAIL spare_list: no final DEF of the slice or the top"; exit 1; }
	mkdir -p $(SPARE_CHECKS)
	openroad -python -exit scripts/spare_list.py --plan $(SPARE_PLAN) --def $(slice_def_final) --level slice \
	  --def $(top_def_final) --level top $(addprefix --lef ,$(CHECK_LEFS) $(PARTITION_LEF)) --out $(SPARE_LIST) \
	  > $(SPARE_CHECKS)/list.log 2>&1 || { grep -E '^(FAIL|WARNING)' $(SPARE_CHECKS)/list.log; exit 1; }
	grep -E '^(WARNING|wrote|slice|top)' $(SPARE_CHECKS)/list.log

# Broken copies of the latest slice layout, each of which the spare checks must fail, and which
# check must catch it (listed by the script in cases.txt). The layout itself must pass.
SPARE_TEST     = $(SPARE_CHECKS)/test
SPARE_TEST_DEF = $(slice_def_$(SLICE_STAGE))
spare_test_run = $(spare_check) --level slice $(if $(filter place,$(SLICE_STAGE)),--stage placed) \
                 $(addprefix --lef ,$(CHECK_LEFS))

test-spare-check:
	@test -n "$(SLICE_STAGE)" || { echo "FAIL test_spare_check: no placed layout of the slice"; exit 1; }
	mkdir -p $(SPARE_TEST)
	python3 tests/cases/spares/bad_def.py --def $(SPARE_TEST_DEF) --out $(SPARE_TEST)
	$(spare_test_run) --def $(SPARE_TEST_DEF) > $(SPARE_TEST)/good.log 2>&1 \
	  || { grep '^FAIL' $(SPARE_TEST)/good.log; echo "FAIL  $(SPARE_TEST_DEF) fails, see $(SPARE_TEST)/good.log"; exit 1; }
	@echo "PASS  $(SPARE_TEST_DEF) passes"
	@while IFS='|' read -r -a fields; do \
	  name=$${fields[0]}; \
	  if $(spare_test_run) --def $(SPARE_TEST)/$$name.def > $(SPARE_TEST)/$$name.log 2>&1; then \
	    echo "FAIL  $$name.def passes, see $(SPARE_TEST)/$$name.log"; exit 1; \
	  fi; \
	  for check in "$${fields[@]:1}"; do \
	    grep -q "^FAIL  $$check  " $(SPARE_TEST)/$$name.log || { echo "FAIL  $$name.def not caught by $$check"; exit 1; }; \
	  done; \
	  echo "PASS  $$name.def fails: $$(grep '^FAIL' $(SPARE_TEST)/$$name.log | cut -c7-34 | sed 's/ *$$//' | paste -sd, -)"; \
	done < $(SPARE_TEST)/cases.txt

# Pictures of the spare clusters of both final levels over their logic, for the run records
.PHONY: picture-spares
spare_picture = python3 scripts/spare_picture.py --plan $(SPARE_PLAN)

picture-spares:
	@test -f $(slice_def_final) -a -f $(top_def_final) || { echo "FAIL spare_picture: no final DEF of the slice or the top"; exit 1; }
	@test -n "$(PARTITION_LEF)" || { echo "FAIL spare_picture: no LEF of the slice for the top"; exit 1; }
	mkdir -p $(SPARE_CHECKS)
	$(spare_picture) --def $(slice_def_final) --level slice $(addprefix --lef ,$(CHECK_LEFS)) \
	  --out $(SPARE_CHECKS)/rgu_slice_spares.png
	$(spare_picture) --def $(top_def_final) --level top $(addprefix --lef ,$(CHECK_LEFS) $(PARTITION_LEF)) \
	  --out $(SPARE_CHECKS)/rgu_spares.png
