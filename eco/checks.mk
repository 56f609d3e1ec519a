# The project's checks from the ECO's root (see eco/layout.mk)

include tools/tools.mk
include scripts/checks.mk

.PHONY: eco-layout-checks

# The memory pin via check reads the markers of the tile's sign-off run
# after the ECO.
eco-layout-checks: check-lookup-latency check-xcheck check-slvt check-scan-shift check-utilization \
  check-channels check-flat-timing check-ir-drop
	python3 scripts/memory_pin_vias.py --violations $(SIGNOFF_DIR)/lro_tile_eco/drc/violations.txt
