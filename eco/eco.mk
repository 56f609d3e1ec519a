# The ECO after sign-off: the frozen RTL and testbench copied to build/eco/src/
# with the patches of eco/ applied there, and every case file written again
# by the reference model under the ECO revision of the merging rules. The
# frozen files stay as they are, so the frozen database still rebuilds.
# Included by the Makefile, or run alone with make -f eco/eco.mk.

ifndef SIM
include tools/tools.mk
endif

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/rtl.patch eco/tests.patch
ECO_MODELS := $(sort $(wildcard rtl/models/*.sv))
ECO_COPIED := $(sort $(wildcard rtl/*.sv)) $(ECO_MODELS) tb/lro_tile_tb.sv
ECO_GENERATOR := model/lro_model.py model/gen_cases.py
ECO_SIM ?= tools/sim_checks.sh
ECO_THREADS ?= 2

eco_design_files = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"] + d["bench"]["files"]))' designs/$(1).json)
eco_bench_tests = $(shell python3 -c 'import json, sys; print(" ".join(a.split("=", 1)[1] for a in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' designs/lro_tile_eco.json)

.PHONY: FORCE eco-src eco-bench eco-test

# A hash of the patches, the copied files and the generator, rewritten only
# when it differs, so the copy is made again when their content changes.
$(ECO_DIR)/inputs.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_PATCHES) $(ECO_COPIED) $(ECO_GENERATOR) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

eco-src: $(ECO_SRC)/applied

# The patches must apply exactly, so that a change to a frozen file stops here.
$(ECO_SRC)/applied: $(ECO_DIR)/inputs.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests/cases
	cp --parents $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; done
	python3 model/gen_cases.py --eco --out $(ECO_SRC)/tests/cases > $(ECO_DIR)/cases.log
	cp $< $@

# Each directed case of the ECO runs also as a run of its own, eco_case_NAME,
# so that a case can be seen to fail alone on the frozen RTL.
ECO_CASE_RUNS = $(shell python3 -c 'import sys; sys.path.insert(0, "model"); import gen_cases; print(" ".join("eco_case_" + name for name in gen_cases.ECO_CASES))')

.PHONY: eco-cases eco-case-test

eco-cases: $(ECO_SRC)/applied
	python3 model/gen_cases.py --eco --out $(ECO_SRC)/tests/cases $(ECO_CASE_RUNS) > $(ECO_DIR)/case_runs.log

# make eco-case-test [ECO_RTL=frozen]: every case alone, as eco-test runs them
eco-case-test: eco-cases
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) eco-test ECO_RTL=$(ECO_RTL) ECO_TESTS="$(ECO_CASE_RUNS)"

# The testbench on the patched RTL, and the same testbench and cases on the
# frozen RTL, which the ECO's own runs must fail.
eco-bench: $(ECO_DIR)/bench/obj/Vlro_tile_tb $(ECO_DIR)/frozen_bench/obj/Vlro_tile_tb

$(ECO_DIR)/bench/obj/Vlro_tile_tb: $(ECO_SRC)/applied designs/lro_tile_eco.json
	FLOW_THREADS=$(ECO_THREADS) $(ECO_SIM) build $(ECO_DIR)/bench lro_tile_tb \
	  $(call eco_design_files,lro_tile_eco) $(addprefix $(ECO_SRC)/,$(ECO_MODELS))

$(ECO_DIR)/frozen_bench/obj/Vlro_tile_tb: $(ECO_SRC)/applied designs/lro_tile.json
	FLOW_THREADS=$(ECO_THREADS) $(ECO_SIM) build $(ECO_DIR)/frozen_bench lro_tile_tb \
	  $(filter-out tb/%,$(call eco_design_files,lro_tile)) $(ECO_MODELS) $(ECO_SRC)/tb/lro_tile_tb.sv

# make eco-test [ECO_RTL=frozen] [ECO_TESTS="eco_marks eco_corners"]: the runs
# one after another, each log in build/eco/runs/, failing when any run fails
ECO_RTL ?= eco
ECO_TESTS ?= $(eco_bench_tests)
ECO_PROGRAM = $(ECO_DIR)/$(if $(filter frozen,$(ECO_RTL)),frozen_bench,bench)/obj/Vlro_tile_tb

eco-test: $(ECO_PROGRAM)
	@failed=0; \
	for test in $(ECO_TESTS); do \
	  log=$(ECO_DIR)/runs/$(ECO_RTL)/$$test.log; \
	  mkdir -p $$(dirname $$log); \
	  $(ECO_PROGRAM) +test=$$test +period_ns=1 > $$log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1); \
	  echo "$(ECO_RTL) RTL, $$test: $${verdict:-no verdict}, $$(grep -c '^ERROR' $$log) error lines, log $$log"; \
	  [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done; \
	exit $$failed
