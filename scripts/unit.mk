# Unit testbenches, which neither CI nor sign-off runs

UNIT_DIR ?= build/unit
UNIT_SIM ?= tools/sim_checks.sh
UNIT_BENCHES ?= buf_mgr csum ctx_update egress slice_smoke tile_buf tile_egress tile_ingress tile_regs

# pass lines, each printed only as the last line of a passing run
UNIT_PASS_buf_mgr := PASS buf_mgr_tb
UNIT_PASS_csum := PASS: [0-9]+ frames, [0-9]+ passed and [0-9]+ failed their checksum
UNIT_PASS_ctx_update := PASS ctx_update_tb
UNIT_PASS_egress := PASS egress_tb
UNIT_PASS_slice_smoke := PASS: [0-9]+ frames, [0-9]+ beats staged
UNIT_PASS_tile_buf := tile_buf_tb: [0-9]+ passed, 0 failed
UNIT_PASS_tile_egress := tile_egress_tb: [0-9]+ passed, 0 failed
UNIT_PASS_tile_ingress := tile_ingress_tb: [0-9]+ passed, 0 failed
UNIT_PASS_tile_regs := tile_regs_tb: [0-9]+ passed, 0 failed

.PHONY: unit-test

# Every bench runs twice, one simulation at a time: in the two-state build and in
# four-state simulation. The four-state run carries on past a failed RTL assertion
# and reports it only in its exit status, so a run passes when it exits with 0 and
# the last line of its log is the bench's pass line.
# two build threads
unit-test: THREADS = 2
unit-test:
	@passes=0; failures=0; \
	ends_in() { [ "$$2" -eq 0 ] && [ -s "$$1" ] && tail -n 1 "$$1" | grep -Eqx "$$3"; }; \
	printf '%-14s %-10s %s\n' bench two-state four-state; \
	for entry in $(foreach bench,$(UNIT_BENCHES),'$(bench)=$(UNIT_PASS_$(bench))'); do \
	  bench=$${entry%%=*}; line=$${entry#*=}; dir=$(UNIT_DIR)/$$bench; \
	  mkdir -p $$dir; rm -f $$dir/run.log $$dir/four_state.log; \
	  $(UNIT_SIM) bench $$dir $${bench}_tb -f tb/unit/$$bench.f > $$dir/bench.out 2>&1; two=$$?; \
	  $(UNIT_SIM) run $$dir/four_state.log $${bench}_tb -f tb/unit/$$bench.f; four=$$?; \
	  ends_in $$dir/run.log $$two "$$line" && two=pass || two=FAIL; \
	  ends_in $$dir/four_state.log $$four "$$line" && four=pass || four=FAIL; \
	  printf '%-14s %-10s %s\n' $$bench $$two $$four; \
	  [ $$two = pass ] && [ $$four = pass ] && passes=$$((passes + 1)) || failures=$$((failures + 1)); \
	done; \
	echo "unit-test: $$passes passed, $$failures failed"; \
	[ $$failures -eq 0 ]
