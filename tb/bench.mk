# Resets from a random start state with the design's assertions on: the unit's reset run
# and the slice's own bench, in the simulator and in Verilator, which sign-off runs.
# A run passes when its last line is BENCH PASS; every failing start is listed.

RESET_BUILD  = build/reset_start
RESET_SEEDS ?= $(shell seq 1 24)
RESET_TIMEOUT = 120

DESIGN_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SLICE_FILES  = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/rgu_slice.json"))["files"]))')
UNIT_BENCH   = $(DESIGN_FILES) tb/models/fakeram_256x64.v tb/models/ICGx2_ASAP7_75t_L.v tb/rgu_tb_pkg.sv tb/rgu_tb.sv
SLICE_BENCH  = $(SLICE_FILES) tb/models/fakeram_256x64.v tb/models/ICGx2_ASAP7_75t_L.v tb/rgu_tb_pkg.sv tb/rgu_slice_tb.sv

VERILATOR_BENCH = verilator --binary --timing --timescale 1ns/1ps --assert -Wno-fatal -Wno-lint -Wno-style \
                  -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
                  --output-groups 4 --output-split-cfuncs 1000 -j 4

.PHONY: reset-start reset-start-sim reset-start-verilator

reset-start: reset-start-sim reset-start-verilator

# $(call reset_runs,NAME,COMMAND) runs COMMAND once for each seed in $$seed and counts the failures
reset_runs = failed=0; for seed in $(RESET_SEEDS); do \
	  timeout $(RESET_TIMEOUT) $(2) > $(RESET_BUILD)/$(1)_$$seed.log 2>&1; code=$$?; \
	  if [ $$code -ne 0 ] || [ "$$(tail -n 20 $(RESET_BUILD)/$(1)_$$seed.log | grep -c '^BENCH PASS')" != 1 ] \
	     || grep -q -i -E 'BENCH FAIL|error' $(RESET_BUILD)/$(1)_$$seed.log; then \
	    failed=$$((failed + 1)); \
	    echo "FAIL $(1) start $$seed (exit $$code): $$(grep -m1 -i -E 'BENCH FAIL|error' $(RESET_BUILD)/$(1)_$$seed.log | cut -c1-160)"; \
	  fi; \
	done; \
	echo "$(1): $$failed of $(words $(RESET_SEEDS)) random starts failed" | tee -a $(RESET_BUILD)/summary.txt; \
	test $$failed -eq 0

# The simulator draws the state of every instance of the named module
reset-start-sim:
	mkdir -p $(RESET_BUILD)
	rm -f $(RESET_BUILD)/summary.txt
	printf '%s\n' $(UNIT_BENCH) > $(RESET_BUILD)/unit.f
	printf '%s\n' $(SLICE_BENCH) > $(RESET_BUILD)/slice.f
	@status=0; \
	$(call reset_runs,sim_unit,$(call sim_run,$(RESET_BUILD)/unit.f,rgu_tb) \
	  $(call sim_random_start,$$seed,rgu) +test=reset) || status=1; \
	$(call reset_runs,sim_slice,$(call sim_run,$(RESET_BUILD)/slice.f,rgu_slice_tb) \
	  $(call sim_random_start,$$seed,rgu_slice) +test=reset +seed=$$seed) || status=1; \
	exit $$status

# Verilator draws every register and memory of the design and bench
$(RESET_BUILD)/verilator_unit/bench: $(UNIT_BENCH)
	$(VERILATOR_BENCH) --Mdir $(@D) --top-module rgu_tb -o bench $(UNIT_BENCH) > $(RESET_BUILD)/verilator_unit.log 2>&1 \
	  || { tail -20 $(RESET_BUILD)/verilator_unit.log; exit 1; }

$(RESET_BUILD)/verilator_slice/bench: $(SLICE_BENCH)
	$(VERILATOR_BENCH) --Mdir $(@D) --top-module rgu_slice_tb -o bench $(SLICE_BENCH) > $(RESET_BUILD)/verilator_slice.log 2>&1 \
	  || { tail -20 $(RESET_BUILD)/verilator_slice.log; exit 1; }

reset-start-verilator: $(RESET_BUILD)/verilator_unit/bench $(RESET_BUILD)/verilator_slice/bench
	@status=0; \
	$(call reset_runs,verilator_unit,$(RESET_BUILD)/verilator_unit/bench +verilator+seed+$$seed \
	  +verilator+rand+reset+2 +test=reset +period_ns=0.909) || status=1; \
	$(call reset_runs,verilator_slice,$(RESET_BUILD)/verilator_slice/bench +verilator+seed+$$seed \
	  +verilator+rand+reset+2 +test=reset +seed=$$seed +period_ns=0.909) || status=1; \
	exit $$status
