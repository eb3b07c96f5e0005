# Equivalence of the placed slice with its RTL, by eqcheck
# Takes SLICE_* from flow/slice/slice.mk and SLICE_SS_LIBS from flow/ci.mk.

EQUIV_SLICE         = build/ci/equiv_slice
EQUIV_SLICE_VERDICT = $(EQUIV_SLICE)/verdict.txt
EQUIV_REF           = gatesyn ref
EQUIV_THREADS      ?= 4
EQUIV_BUDGET_S     ?= 1200

STAMP_equiv-slice = $(SLICE_RESULTS)/3_place.odb $(SLICE_RTL) $(wildcard $(SLICE_BUILD)/synth/stages/*) \
                    flow/write_netlist.tcl tools/equiv_slice.mk

$(STAMPS)/equiv-slice.sha: | $(SLICE_RESULTS)/3_place.odb

$(EQUIV_SLICE_VERDICT): $(STAMPS)/equiv-slice.sha
	rm -rf $(EQUIV_SLICE)
	mkdir -p $(EQUIV_SLICE)/in $(SLICE_BUILD)/netlist

# Placed netlist, and a copy without the scan outputs that the RTL ties low
	NETLIST_FROM=$(SLICE_RESULTS)/3_place.odb NETLIST_TO=$(SLICE_BUILD)/netlist/3_place.v \
	  $(PNR) flow/write_netlist.tcl > $(EQUIV_SLICE)/netlist.log 2>&1 || { cat $(EQUIV_SLICE)/netlist.log; exit 1; }
	NETLIST_FROM=$(SLICE_RESULTS)/3_place.odb NETLIST_TO=$(EQUIV_SLICE)/in/rgu_slice.v NETLIST_PORTS_OFF='scan_out*' \
	  $(PNR) flow/write_netlist.tcl >> $(EQUIV_SLICE)/netlist.log 2>&1 || { cat $(EQUIV_SLICE)/netlist.log; exit 1; }

# Reference from the RTL, with the same cells and SRAM as synthesis
	$(EQUIV_REF) --top rgu_slice $(addprefix --lib ,$(SLICE_SS_LIBS)) --remove-port scan_out \
	  -o $(EQUIV_SLICE)/in/ref.v --findings $(EQUIV_SLICE)/in/ref.findings $(SLICE_RTL) \
	  > $(EQUIV_SLICE)/ref.log 2>&1 || { cat $(EQUIV_SLICE)/ref.log; exit 1; }

# An x, z or undriven net in the reference would need golden_x: dont_care, which is a choice made by hand.
	if grep -E '^(x|z|undriven|full_case|parallel_case|stop) ' $(EQUIV_SLICE)/in/ref.findings; then \
	  echo "equiv-slice: the reference has the findings above; the job needs golden_x: dont_care"; exit 1; fi
	cp -r $(SLICE_BUILD)/synth/stages $(EQUIV_SLICE)/in/stages

# Job: scan_en held low, as in functional mode
	libs=$$(printf "'%s', " $(SLICE_SS_LIBS)); \
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/rgu_slice.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'rgu_slice'"; \
	  echo "verilog_design2_top: 'rgu_slice'"; \
	  echo "liberty_files: [$${libs%, }]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(EQUIV_SLICE)/job.yaml

# eqcheck refuses a path through the build link, so it runs in the real folder.
	(cd $$(realpath $(EQUIV_SLICE)) && $(EQUIV) --config job.yaml > eqcheck.out 2>&1); \
	  status=$$?; grep -h "Verdict" $(EQUIV_SLICE)/eqcheck.out || tail -20 $(EQUIV_SLICE)/eqcheck.out; \
	  [ $$status -eq 0 ] || { echo "equiv-slice: eqcheck exit $$status, see $(EQUIV_SLICE)/eqcheck.out"; exit 1; }
	grep -h "Verdict" $(EQUIV_SLICE)/eqcheck.out > $@
