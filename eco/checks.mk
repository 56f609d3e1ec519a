# The project's checks from the ECO's root (see eco/layout.mk)

include tools/tools.mk
include scripts/checks.mk

.PHONY: eco-layout-checks check-frozen-tile

# The tile's layout after the ECO against the signed-off one (stands in for
# sign-off's frozen check of the tile, a tool row of the pending list).
FROZEN_DEF ?= ../../lro_tile/final/lro_tile.def

check-frozen-tile:
	python3 scripts/frozen_tile.py --signed-off $(FROZEN_DEF) --after build/lro_tile/final/lro_tile.def

# The memory pin via check reads the markers of the tile's sign-off run
# after the ECO.
eco-layout-checks: check-lookup-latency check-xcheck check-slvt check-scan-shift check-utilization \
  check-channels check-flat-timing check-ir-drop check-frozen-tile
	python3 scripts/memory_pin_vias.py --violations $(SIGNOFF_DIR)/lro_tile_eco/drc/violations.txt
