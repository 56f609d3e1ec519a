# The project's own checks of targets that sign-off does not measure

CHECK_DIR ?= build/checks
CHECK_SIM ?= tools/sim_checks.sh
export CHECK_DIR CHECK_SIM

.PHONY: checks check-lookup-latency check-xcheck check-slvt check-scan-shift check-utilization \
  check-channels check-flat-timing check-ir-drop check-memory-pin-vias

checks: check-lookup-latency check-xcheck check-slvt check-scan-shift check-utilization \
  check-channels check-flat-timing check-ir-drop check-memory-pin-vias

check-lookup-latency:
	python3 scripts/lookup_latency.py

check-xcheck:
	python3 scripts/xcheck.py

check-slvt:
	python3 scripts/slvt_share.py

check-scan-shift:
	python3 scripts/scan_shift.py
	python3 scripts/scan_shift.py --stage final --work $(CHECK_DIR)/scan_shift_final

check-utilization:
	python3 scripts/utilization.py

check-channels:
	python3 scripts/check_floorplan.py --channels build/lro_tile/final/lro_tile.def

# The timer runs two sessions side by side, so each gets two threads.
check-flat-timing: THREADS = 2
check-flat-timing:
	PNR='$(PNR)' python3 scripts/flat_timing.py

check-ir-drop: THREADS = 2
check-ir-drop:
	PNR='$(PNR)' python3 scripts/ir_drop.py

# Stands in for the tile's sign-off DRC where the slices' memories have no
# pins there (the tool row of the pending list): reads the markers of the
# tile's sign-off run, so it follows that run.
check-memory-pin-vias:
	python3 scripts/memory_pin_vias.py
