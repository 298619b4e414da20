# Tests and the continuous-integration target

PYTHON_TEST := /usr/bin/python3
DESIGN_FILES = $(shell /usr/bin/python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SIGNOFF_OUT := build/signoff

.PHONY: lint model-test cases bench-selftest function mutants ci

# Lint the RTL with the simulation models of the macro and the clock gate
lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-DECLFILENAME --top-module $(DESIGN) $(DESIGN_FILES) tb/models/*.sv

# Run the reference model's own tests
model-test:
	$(PYTHON_TEST) -m pytest -q model

# Check that the committed bench data equal what the model writes now
cases:
	rm -rf build/cases && mkdir -p build/cases
	$(PYTHON_TEST) model/make_cases.py --out build/cases
	for file in build/cases/*.hex; do cmp $$file tests/cases/$$(basename $$file) || exit 1; done
	@echo "cases: the committed bench data match the model"

# Spoil a copy of the RTL with each bench case and show that its run fails with the line the case
# names. The copies are built without optimization, which takes about two minutes each.
BENCH_CASES := $(sort $(wildcard tests/cases/bench_*.patch))
BENCH_SELFTEST_DIR = $(BUILD_DIR)/bench_selftest
BENCH_JOBS ?= 3

bench-selftest:
	@for case in $(BENCH_CASES); do \
	  name=$$(basename $$case .patch); \
	  dir=$(BENCH_SELFTEST_DIR)/$$name; \
	  run=$$(sed -n 's/^Run: //p' $$case); \
	  text=$$(sed -n 's/^Fails with: //p' $$case); \
	  echo "bench-selftest: $$case, run $$run"; \
	  rm -rf $$dir && mkdir -p $$dir/rtl && cp rtl/*.sv $$dir/rtl/; \
	  if ! patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d $$dir -i $(CURDIR)/$$case > $$dir/patch.log 2>&1; then \
	    cat $$dir/patch.log; echo "FAIL bench-selftest: $$case does not apply"; exit 1; \
	  fi; \
	  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	      -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= -j $(BENCH_JOBS) \
	      -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" --Mdir $$dir/obj --top-module elgon_gfpm_tb -o bench \
	      $(patsubst rtl/%,$$dir/rtl/%,$(DESIGN_FILES)) tb/models/*.sv tb/bench_pkg.sv tb/elgon_gfpm_tb.sv \
	      > $$dir/build.log 2>&1; then \
	    tail -20 $$dir/build.log; echo "FAIL bench-selftest: $$case does not build"; exit 1; \
	  fi; \
	  $$dir/obj/bench +test=$$run +period_ns=0.8889 > $$dir/run.log 2>&1; \
	  if grep -q "^BENCH PASS" $$dir/run.log; then \
	    echo "FAIL bench-selftest: $$case passed run $$run, but it must fail"; exit 1; \
	  fi; \
	  if ! grep "^BENCH FAIL" $$dir/run.log | grep -q -F "$$text"; then \
	    grep "^BENCH FAIL" $$dir/run.log | head -3; echo "FAIL bench-selftest: $$case failed without '$$text'"; exit 1; \
	  fi; \
	  grep "^BENCH FAIL" $$dir/run.log | grep -F "$$text" | head -1 | cut -c1-160; \
	done; \
	echo "PASS bench-selftest: every bench case failed"

# Design rules, every bench run on the RTL, coverage and mutants
FUNCTION_JOBS ?= 8
function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j $(FUNCTION_JOBS) --out $(SIGNOFF_OUT)/function

# Mutants alone, while improving the bench
mutants:
	signoff run signoff/$(DESIGN).toml --only mutants -j 8 --out $(SIGNOFF_OUT)/mutants

# CI takes the flow through global placement and runs the function checks beside it. It has the
# machine's 15 cores to itself: 9 sign-off jobs, 4 placer threads, and Yosys, Icarus and the
# floorplan checks on one each.
CI_JOBS ?= 6
CI_FUNCTION_JOBS ?= 9
CI_CHECKS := lint model-test cases function x-check x-check-selftest check-floorplan check-floorplan-selftest check-metal-gaps-selftest early

ci:
	@$(MAKE) --no-print-directory -k -j $(CI_JOBS) PLACED_STAGE=global_place FUNCTION_JOBS=$(CI_FUNCTION_JOBS) $(CI_CHECKS)
