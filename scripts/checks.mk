# The project's own checks of targets that sign-off does not measure

CHECK_DIR ?= build/checks
CHECK_SIM ?= tools/sim_checks.sh
export CHECK_DIR CHECK_SIM

.PHONY: checks check-lookup-latency check-xcheck check-slvt check-scan-shift check-utilization

checks: check-lookup-latency check-xcheck check-slvt check-scan-shift check-utilization

check-lookup-latency:
	python3 scripts/lookup_latency.py

check-xcheck:
	python3 scripts/xcheck.py

check-slvt:
	python3 scripts/slvt_share.py

check-scan-shift:
	python3 scripts/scan_shift.py

check-utilization:
	python3 scripts/utilization.py
