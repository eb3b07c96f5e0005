# Record gather unit: simulation, models, layout of both levels and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/tools.mk

# Yosys, which the sign-off command runs, can spin for hours in its
# multi-threaded opt_clean on the flattened unit (seen in the mutant check);
# on one thread the same pass takes seconds.
export YOSYS_MAX_THREADS := 1

# A stage is redone when the content of its inputs changes, not their dates.
# Each stage depends on a stamp that holds the checksums of its inputs and is
# rewritten only when one of them differs. Inputs are named relative to the
# project, so that a stamp does not depend on where the project is checked out.
# Top synthesis and the floorplan scripts still go by date, so a build folder
# copied beside a fresh checkout is redone from synthesis unless it is touched
# in stage order.
STAMPS = build/stamps

# Sub-makes that run side by side may check one stamp at once, so each writes its own new copy.
$(STAMPS)/%.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(patsubst $(CURDIR)/%,%,$(STAMP_$*)) > $@.$$$$.new; \
	if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

.PHONY: FORCE
FORCE:

include flow/slice/slice.mk
include flow/top/top.mk
include flow/views.mk
include scripts/checks.mk
include flow/ci.mk
include tb/bench.mk

.PHONY: help test ci model model-test bench-slice bench-top early mutants mutants-top mutants-slice \
        proof-mutant13 coverage-top coverage-slice

help:
	@echo "make test        bench, design and lock checks at both levels, model tests"
	@echo "make ci          what CI runs: test, mutants, coverage, slice flow to placement, equivalence, early checks"
	@echo "make model       scheduler rate table"
	@echo "make reset-start resets from random start states at both levels, assertions on"
	@echo "make place-slice / place-top    layout through global placement"
	@echo "make final-slice views-slice / final-top    each level to GDS, and the slice's views"
	@echo "make views       hand-off views of the unit and the slice (views-slice, views-top); make check-views reads them back"
	@echo "make signoff     both levels to GDS, the sign-off command at each level, the own checks and the views"
	@echo "make -k checks   the project's own checks of the targets beside sign-off (scripts/checks.mk)"
	@echo "make compare-views   the unit's views against an earlier release's (VIEWS_BEFORE)"
	@echo "make views-1.3       release 1.3's views from its commit, the comparison's default"
	@echo "make spare-list / test-spare-check / picture-spares   list, check test and picture of the spare cells"

# Models
model:
	python3 model/rates.py

model-test:
	python3 -m pytest -q tests/model tests/views/test_compare_views.py

# Sign-off command on the sources: lock, design and bench
bench-slice:
	signoff run signoff/rgu_slice.toml --only lock,design,bench --out build/signoff/bench_slice

bench-top:
	signoff run signoff/rgu.toml --only lock,design,bench --out build/signoff/bench_top

test: model-test bench-top bench-slice

# Mutants of the RTL, caught by the bench
mutants-top:
	signoff run signoff/rgu.toml --only mutants --out build/signoff/mutants_top -j 8

mutants-slice:
	signoff run signoff/rgu_slice.toml --only mutants --out build/signoff/mutants_slice -j 8

# The top's mutant 13 (the producer entry gate's valid term) by proof: every output of the port
# stage that the router reads stays equal, so no port-level test can catch it. The live task, which
# also asks for the head beat while it is not valid, must fail, since the entries do differ.
MUTANT13 = build/mutant13

proof-mutant13:
	rm -rf $(MUTANT13)
	mkdir -p $(MUTANT13)
	python3 tests/cases/mutant13/ports.py --rtl rtl/rgu_producer_port.sv --out $(MUTANT13)
	cp rtl/rgu_pkg.sv rtl/rgu_top_pkg.sv tests/cases/mutant13/miter.sv tests/cases/mutant13/mutant13.sby $(MUTANT13)/
	(cd $(MUTANT13) && timeout 600 sby -f mutant13.sby proof > proof.log 2>&1); \
	  grep -q "DONE (PASS" $(MUTANT13)/proof.log || { tail -5 $(MUTANT13)/proof.log; echo "FAIL mutant13: not proved"; exit 1; }
	(cd $(MUTANT13) && timeout 600 sby -f mutant13.sby live > live.log 2>&1); \
	  grep -q "DONE (FAIL" $(MUTANT13)/live.log || { tail -5 $(MUTANT13)/live.log; echo "FAIL mutant13: the live task found no difference"; exit 1; }
	@echo "PASS mutant13: the port stage's outputs are equal under the mutant, and its entries are not"

# Line and branch coverage of the RTL by the benches
coverage-top:
	signoff run signoff/rgu.toml --only coverage --out build/signoff/coverage_top -j 8

coverage-slice:
	signoff run signoff/rgu_slice.toml --only coverage --out build/signoff/coverage_slice -j 8

# Sign-off: every level rebuilt from the sources to GDS, the command's whole run
# at each level (the slice first, since the top reads its views), and the own checks
.PHONY: signoff signoff-slice signoff-top

signoff-slice: final-slice views-slice
	signoff run signoff/rgu_slice.toml -j 8 --out build/signoff/rgu_slice

signoff-top: signoff-slice final-top
	signoff run signoff/rgu.toml -j 8 --out build/signoff/rgu

# The own checks read the sign-off runs' databases and parasitics, so they come after the runs,
# and run even when a level fails; the views, their read-back and their comparison follow.
# Release 1.3's views, which the comparison reads by default, are built beside the two levels.
signoff:
	@status=0; \
	$(MAKE) -k signoff-top $(filter $(RELEASE_13_DIR)/views,$(VIEWS_BEFORE)) || status=1; \
	$(MAKE) -k checks views-check || status=1; \
	exit $$status

# CI: each step runs even when an earlier one failed, and the last line counts them
CI_STEPS = model-test bench-top bench-slice mutants proof-mutant13 coverage-top coverage-slice ci-flow

# The two mutant runs side by side
mutants:
	$(MAKE) --no-print-directory -j2 mutants-top mutants-slice

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "CI step failed: $$step"; fi; \
	  echo "== $$step took $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
