# Lampeter-LRO build: both levels from synthesis to the layout stream

include tools/tools.mk

SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: FORCE synth-slice floorplan-slice place-slice resize-slice cts-slice groute-slice route-slice eco-slice finish-slice gds-slice equiv-slice views-slice picture-slice \
  synth-tile floorplan-tile place-tile resize-tile cts-tile groute-tile route-tile eco-tile finish-tile gds-tile picture-tile pictures ci-flow check-floorplan check-floorplan-tile model signoff clean-flow

FLOW_COMMON := $(sort $(wildcard flow/common/*.tcl))
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
SLICE_RTL := $(call design_files,lro_slice)
TILE_RTL := $(call design_files,lro_tile)

# A stage reruns when the content of its inputs or the tool changes, not
# their dates: each stage keeps a stamp of hashes that is rewritten only
# when it differs.
define stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo '$(3)'; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# Runs a stage with its log kept beside its results
define run_stage
	@mkdir -p $(dir $(2))
	@echo "$(1): $(2)"
	@$(3) > $(2) 2>&1 || { tail -n 30 $(2); exit 1; }
endef

# slice

synth-slice: build/lro_slice/synth/lro_slice.v
floorplan-slice: build/lro_slice/floorplan/lro_slice.odb
place-slice: build/lro_slice/place/lro_slice.odb

build/lro_slice/synth/inputs.sha: FORCE
	$(call stamp,$@,$(SLICE_RTL) constraints/lro_slice.sdc tools/synth.tcl,$(SYNTH_VERSION))

build/lro_slice/synth/lro_slice.v: build/lro_slice/synth/inputs.sha
	$(call run_stage,synthesis,build/lro_slice/synth/synth.log,$(SYNTH) lro_slice build/lro_slice/synth $(SLICE_RTL))

build/lro_slice/floorplan/inputs.sha: build/lro_slice/synth/lro_slice.v FORCE
	$(call stamp,$@,$< constraints/lro_slice.sdc flow/floorplan.tcl $(FLOW_COMMON) flow/lro_slice/setup.tcl flow/lro_slice/floorplan.tcl,$(PNR_VERSION))

build/lro_slice/floorplan/lro_slice.odb: build/lro_slice/floorplan/inputs.sha
	$(call run_stage,floorplan,build/lro_slice/floorplan/floorplan.log,BLOCK=lro_slice $(PNR) flow/floorplan.tcl)

build/lro_slice/place/inputs.sha: build/lro_slice/floorplan/lro_slice.odb FORCE
	$(call stamp,$@,$< constraints/lro_slice.sdc flow/place.tcl $(FLOW_COMMON) flow/lro_slice/setup.tcl flow/lro_slice/scan.tcl,$(PNR_VERSION))

build/lro_slice/place/lro_slice.odb: build/lro_slice/place/inputs.sha
	$(call run_stage,placement,build/lro_slice/place/place.log,BLOCK=lro_slice $(PNR) flow/place.tcl)

resize-slice: build/lro_slice/resize/lro_slice.odb

build/lro_slice/resize/inputs.sha: build/lro_slice/place/lro_slice.odb FORCE
	$(call stamp,$@,$< constraints/lro_slice.sdc flow/resize.tcl $(FLOW_COMMON) flow/lro_slice/setup.tcl,$(PNR_VERSION))

build/lro_slice/resize/lro_slice.odb: build/lro_slice/resize/inputs.sha
	$(call run_stage,placement repair,build/lro_slice/resize/resize.log,BLOCK=lro_slice $(PNR) flow/resize.tcl)

cts-slice: build/lro_slice/cts/lro_slice.odb

build/lro_slice/cts/inputs.sha: build/lro_slice/resize/lro_slice.odb FORCE
	$(call stamp,$@,$< constraints/lro_slice.sdc flow/cts.tcl $(FLOW_COMMON) flow/lro_slice/setup.tcl flow/lro_slice/clock.tcl,$(PNR_VERSION))

build/lro_slice/cts/lro_slice.odb: build/lro_slice/cts/inputs.sha
	$(call run_stage,clock tree,build/lro_slice/cts/cts.log,BLOCK=lro_slice $(PNR) flow/cts.tcl)

groute-slice: build/lro_slice/groute/lro_slice.odb
route-slice: build/lro_slice/route/lro_slice.odb

build/lro_slice/groute/inputs.sha: build/lro_slice/cts/lro_slice.odb FORCE
	$(call stamp,$@,$< constraints/lro_slice.sdc flow/groute.tcl $(FLOW_COMMON) flow/lro_slice/setup.tcl flow/lro_slice/route.tcl,$(PNR_VERSION))

build/lro_slice/groute/lro_slice.odb: build/lro_slice/groute/inputs.sha
	$(call run_stage,global routing,build/lro_slice/groute/groute.log,BLOCK=lro_slice $(PNR) flow/groute.tcl)

build/lro_slice/route/inputs.sha: build/lro_slice/groute/lro_slice.odb FORCE
	$(call stamp,$@,$< constraints/lro_slice.sdc flow/route.tcl $(FLOW_COMMON) flow/lro_slice/setup.tcl flow/lro_slice/route.tcl,$(PNR_VERSION))

build/lro_slice/route/lro_slice.odb: build/lro_slice/route/inputs.sha
	$(call run_stage,detailed routing,build/lro_slice/route/route.log,BLOCK=lro_slice $(PNR) flow/route.tcl)

finish-slice: build/lro_slice/final/lro_slice.odb
gds-slice: build/lro_slice/final/lro_slice.gds

eco-slice: build/lro_slice/eco/lro_slice.odb

# hold ECO on the routed slice, from its own extraction
build/lro_slice/eco/inputs.sha: build/lro_slice/route/lro_slice.odb FORCE
	$(call stamp,$@,$< constraints/lro_slice.sdc flow/extract.tcl flow/eco.tcl $(FLOW_COMMON) flow/lro_slice/setup.tcl flow/lro_slice/route.tcl,$(PNR_VERSION))

build/lro_slice/eco/lro_slice.odb: build/lro_slice/eco/inputs.sha
	$(call run_stage,extraction,build/lro_slice/eco/extract.log,BLOCK=lro_slice $(PNR) flow/extract.tcl)
	$(call run_stage,hold ECO,build/lro_slice/eco/eco.log,BLOCK=lro_slice $(PNR) flow/eco.tcl)

build/lro_slice/final/inputs.sha: build/lro_slice/eco/lro_slice.odb FORCE
	$(call stamp,$@,$< constraints/lro_slice.sdc flow/finish.tcl $(FLOW_COMMON) flow/lro_slice/setup.tcl,$(PNR_VERSION))

build/lro_slice/final/lro_slice.odb: build/lro_slice/final/inputs.sha
	$(call run_stage,finishing,build/lro_slice/final/finish.log,BLOCK=lro_slice $(PNR) flow/finish.tcl)

# the layout stream, with the kit's cell layouts
build/lro_slice/final/lro_slice.gds: build/lro_slice/final/lro_slice.odb flow/gds.py
	$(call run_stage,stream,build/lro_slice/final/gds.log,$(STREAM) -rd block=lro_slice -rd platform=$(PLATFORM_DIR) -r flow/gds.py)

equiv-slice: build/lro_slice/equiv/passed

build/lro_slice/equiv/inputs.sha: build/lro_slice/place/lro_slice.odb FORCE
	$(call stamp,$@,$< $(SLICE_RTL) tools/equiv.sh,$(EQUIV_VERSION))

build/lro_slice/equiv/passed: build/lro_slice/equiv/inputs.sha
	@echo "equivalence: build/lro_slice/equiv/"
	@$(EQUIV) lro_slice place $(SLICE_RTL)
	@cp build/lro_slice/equiv/inputs.sha $@

views-slice: build/lro_slice/views/lro_slice.lef build/lro_slice/views/lro_slice_slow.lib build/lro_slice/views/lro_slice_typical.lib build/lro_slice/views/lro_slice_fast.lib

build/lro_slice/views/lro_slice.sdc: constraints/lro_slice.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

# one corner a session, so that no view takes another corner's delays
build/lro_slice/views/lro_slice.lef build/lro_slice/views/lro_slice_slow.lib &: build/lro_slice/final/lro_slice.odb build/lro_slice/views/lro_slice.sdc flow/views.tcl flow/common/stage.tcl
	$(call run_stage,slow views,build/lro_slice/views/slow.log,BLOCK=lro_slice CORNER=SS $(PNR) flow/views.tcl)

build/lro_slice/views/lro_slice_typical.lib: build/lro_slice/final/lro_slice.odb build/lro_slice/views/lro_slice.sdc flow/views.tcl flow/common/stage.tcl
	$(call run_stage,typical view,build/lro_slice/views/typical.log,BLOCK=lro_slice CORNER=TT $(PNR) flow/views.tcl)

build/lro_slice/views/lro_slice_fast.lib: build/lro_slice/final/lro_slice.odb build/lro_slice/views/lro_slice.sdc flow/views.tcl flow/common/stage.tcl
	$(call run_stage,fast view,build/lro_slice/views/fast.log,BLOCK=lro_slice CORNER=FF $(PNR) flow/views.tcl)

picture-slice: build/lro_slice/place/lro_slice.png

# the small pictures that the documents show
build/pictures/lro_slice_place.png: build/lro_slice/place/lro_slice.png
	@mkdir -p $(@D)
	$(SHRINK) $< -resize 360x -colors 48 $@

build/pictures/lro_slice_route.png: build/lro_slice/route/lro_slice.png
	@mkdir -p $(@D)
	$(SHRINK) $< -resize 360x -colors 48 $@

build/lro_slice/route/lro_slice.png: build/lro_slice/route/lro_slice.odb
	BLOCK=lro_slice STAGE=route PICTURE=$(abspath $@) $(PICTURE) flow/common/picture.tcl > build/lro_slice/route/picture.log 2>&1

build/lro_slice/place/lro_slice.png: build/lro_slice/place/lro_slice.odb
	BLOCK=lro_slice STAGE=place PICTURE=$(abspath $@) $(PICTURE) flow/common/picture.tcl > build/lro_slice/place/picture.log 2>&1

# tile

synth-tile: build/lro_tile/synth/lro_tile.v

build/lro_tile/synth/inputs.sha: build/lro_slice/views/lro_slice_slow.lib build/lro_slice/views/lro_slice.lef FORCE
	$(call stamp,$@,$(TILE_RTL) $(filter %.lib %.lef,$^) constraints/lro_tile.sdc tools/synth.tcl,$(SYNTH_VERSION))

build/lro_tile/synth/lro_tile.v: build/lro_tile/synth/inputs.sha
	$(call run_stage,synthesis,build/lro_tile/synth/synth.log,$(SYNTH) lro_tile build/lro_tile/synth $(TILE_RTL))

TILE_VIEWS := build/lro_slice/views/lro_slice.lef build/lro_slice/views/lro_slice_slow.lib

floorplan-tile: build/lro_tile/floorplan/lro_tile.odb
place-tile: build/lro_tile/place/lro_tile.odb

build/lro_tile/floorplan/inputs.sha: build/lro_tile/synth/lro_tile.v $(TILE_VIEWS) FORCE
	$(call stamp,$@,$(filter-out FORCE,$^) constraints/lro_tile.sdc flow/floorplan.tcl $(FLOW_COMMON) flow/lro_tile/setup.tcl flow/lro_tile/floorplan.tcl,$(PNR_VERSION))

build/lro_tile/floorplan/lro_tile.odb: build/lro_tile/floorplan/inputs.sha
	$(call run_stage,floorplan,build/lro_tile/floorplan/floorplan.log,BLOCK=lro_tile $(PNR) flow/floorplan.tcl)

build/lro_tile/place/inputs.sha: build/lro_tile/floorplan/lro_tile.odb FORCE
	$(call stamp,$@,$< $(TILE_VIEWS) constraints/lro_tile.sdc $(FLOW_COMMON) flow/lro_tile/setup.tcl flow/lro_tile/place.tcl flow/lro_tile/scan.tcl,$(PNR_VERSION))

build/lro_tile/place/lro_tile.odb: build/lro_tile/place/inputs.sha
	$(call run_stage,placement,build/lro_tile/place/place.log,BLOCK=lro_tile $(PNR) flow/lro_tile/place.tcl)

picture-tile: build/lro_tile/place/lro_tile.png

build/lro_tile/place/lro_tile.png: build/lro_tile/place/lro_tile.odb flow/lro_tile/picture.tcl
	STAGE=place PICTURE=$(abspath $@) $(PICTURE) flow/lro_tile/picture.tcl > build/lro_tile/place/picture.log 2>&1

build/pictures/lro_tile_place.png: build/lro_tile/place/lro_tile.png
	@mkdir -p $(@D)
	$(SHRINK) $< -resize 360x -colors 48 $@

# The back-end stages time both corners, so they read the fast view too.
TILE_CORNER_VIEWS := $(TILE_VIEWS) build/lro_slice/views/lro_slice_fast.lib
TILE_STAGE_INPUTS := $(TILE_CORNER_VIEWS) constraints/lro_tile.sdc $(FLOW_COMMON) flow/lro_tile/setup.tcl

resize-tile: build/lro_tile/resize/lro_tile.odb

build/lro_tile/resize/inputs.sha: build/lro_tile/place/lro_tile.odb FORCE
	$(call stamp,$@,$< $(TILE_STAGE_INPUTS) flow/resize.tcl,$(PNR_VERSION))

build/lro_tile/resize/lro_tile.odb: build/lro_tile/resize/inputs.sha
	$(call run_stage,placement repair,build/lro_tile/resize/resize.log,BLOCK=lro_tile $(PNR) flow/resize.tcl)

cts-tile: build/lro_tile/cts/lro_tile.odb

build/lro_tile/cts/inputs.sha: build/lro_tile/resize/lro_tile.odb FORCE
	$(call stamp,$@,$< $(TILE_STAGE_INPUTS) flow/cts.tcl flow/lro_tile/clock.tcl,$(PNR_VERSION))

build/lro_tile/cts/lro_tile.odb: build/lro_tile/cts/inputs.sha
	$(call run_stage,clock tree,build/lro_tile/cts/cts.log,BLOCK=lro_tile $(PNR) flow/cts.tcl)

groute-tile: build/lro_tile/groute/lro_tile.odb
route-tile: build/lro_tile/route/lro_tile.odb

build/lro_tile/groute/inputs.sha: build/lro_tile/cts/lro_tile.odb FORCE
	$(call stamp,$@,$< $(TILE_STAGE_INPUTS) flow/groute.tcl flow/lro_tile/route.tcl,$(PNR_VERSION))

build/lro_tile/groute/lro_tile.odb: build/lro_tile/groute/inputs.sha
	$(call run_stage,global routing,build/lro_tile/groute/groute.log,BLOCK=lro_tile $(PNR) flow/groute.tcl)

build/lro_tile/route/inputs.sha: build/lro_tile/groute/lro_tile.odb FORCE
	$(call stamp,$@,$< $(TILE_STAGE_INPUTS) flow/route.tcl flow/lro_tile/route.tcl,$(PNR_VERSION))

build/lro_tile/route/lro_tile.odb: build/lro_tile/route/inputs.sha
	$(call run_stage,detailed routing,build/lro_tile/route/route.log,BLOCK=lro_tile $(PNR) flow/route.tcl)

eco-tile: build/lro_tile/eco/lro_tile.odb
finish-tile: build/lro_tile/final/lro_tile.odb
gds-tile: build/lro_tile/final/lro_tile.gds

# hold ECO on the routed tile, from its own extraction
build/lro_tile/eco/inputs.sha: build/lro_tile/route/lro_tile.odb FORCE
	$(call stamp,$@,$< $(TILE_STAGE_INPUTS) flow/extract.tcl flow/eco.tcl flow/lro_tile/route.tcl,$(PNR_VERSION))

build/lro_tile/eco/lro_tile.odb: build/lro_tile/eco/inputs.sha
	$(call run_stage,extraction,build/lro_tile/eco/extract.log,BLOCK=lro_tile $(PNR) flow/extract.tcl)
	$(call run_stage,hold ECO,build/lro_tile/eco/eco.log,BLOCK=lro_tile $(PNR) flow/eco.tcl)

build/lro_tile/final/inputs.sha: build/lro_tile/eco/lro_tile.odb FORCE
	$(call stamp,$@,$< $(TILE_STAGE_INPUTS) flow/finish.tcl,$(PNR_VERSION))

build/lro_tile/final/lro_tile.odb: build/lro_tile/final/inputs.sha
	$(call run_stage,finishing,build/lro_tile/final/finish.log,BLOCK=lro_tile $(PNR) flow/finish.tcl)

# the layout stream, with the slice's own layout merged in
build/lro_tile/final/lro_tile.gds: build/lro_tile/final/lro_tile.odb build/lro_slice/final/lro_slice.gds build/lro_slice/views/lro_slice.lef flow/gds.py
	$(call run_stage,stream,build/lro_tile/final/gds.log,$(STREAM) -rd block=lro_tile -rd platform=$(PLATFORM_DIR) \
	  -rd blocks=lro_slice -r flow/gds.py)

build/lro_tile/route/lro_tile.png: build/lro_tile/route/lro_tile.odb flow/lro_tile/picture.tcl
	STAGE=route PICTURE=$(abspath $@) $(PICTURE) flow/lro_tile/picture.tcl > build/lro_tile/route/picture.log 2>&1

build/pictures/lro_tile_route.png: build/lro_tile/route/lro_tile.png
	@mkdir -p $(@D)
	$(SHRINK) $< -resize 360x -colors 48 $@

# Builds draw into build/pictures/, so a release run leaves the checkout as
# it was. This target replaces the committed pictures in runs/ on purpose.
PICTURES := lro_slice_place lro_slice_route lro_tile_place lro_tile_route lro_slice_eco

pictures: $(PICTURES:%=build/pictures/%.png)
	cp $^ runs/

# checks

ci-flow: place-slice equiv-slice

check-floorplan: build/lro_slice/place/lro_slice.odb
	python3 scripts/check_floorplan.py

check-floorplan-tile: build/lro_slice/place/lro_slice.odb build/lro_tile/place/lro_tile.odb
	python3 scripts/check_floorplan.py --tile build/lro_tile/place/lro_tile.def

model:
	$(MAKE) -C formal

clean-flow:
	rm -rf build/lro_slice build/lro_tile

# the project's own checks, and the test command that CI runs

include scripts/checks.mk

.PHONY: ci
ci:
	scripts/ci.sh

# both levels before and after the ECO from the committed files to GDS,
# the sign-off command on all four, the project's checks on both layouts
# and the hand-off, ending in a table of the verdicts and the steps' times
# (kept in build/release/release.log); RECORD=1 writes runs/signoff.csv,
# and SIGNOFF_CORES sets the sign-off runs' cores, by default all but one
signoff:
	scripts/signoff.sh

# the ECO's patched copy of the sources and its testbench runs
include eco/eco.mk

# the ECO on the signed-off layouts, in a root of its own
include eco/layout.mk

# the hand-off views of both levels, before and after the ECO
include scripts/handoff.mk
include scripts/unit.mk
