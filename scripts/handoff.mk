# Hand-off views of both levels, before and after the ECO, in build/handoff/

HANDOFF := build/handoff
HANDOFF_SIGNOFF ?= build/signoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift

.PHONY: handoff handoff-views-frozen handoff-views-eco

# constraints of each mode as the timer reads them on the final layout
SLICE_MODE_SDC := $(HANDOFF_MODES:%=build/lro_slice/views/lro_slice_%.sdc)

$(SLICE_MODE_SDC): build/lro_slice/views/lro_slice_%.sdc: build/lro_slice/final/lro_slice.odb constraints/lro_slice.sdc flow/mode_sdc.tcl
	$(call run_stage,slice constraints $*,build/lro_slice/views/$*_sdc.log,BLOCK=lro_slice MODE=$* $(PNR) flow/mode_sdc.tcl)

TILE_MODE_SDC := $(HANDOFF_MODES:%=build/lro_tile/views/lro_tile_%.sdc)

$(TILE_MODE_SDC): build/lro_tile/views/lro_tile_%.sdc: build/lro_tile/final/lro_tile.odb build/lro_slice/views/lro_slice_slow.lib constraints/lro_tile.sdc flow/mode_sdc.tcl
	$(call run_stage,tile constraints $*,build/lro_tile/views/$*_sdc.log,BLOCK=lro_tile MODE=$* $(PNR) flow/mode_sdc.tcl)

# The tile's views follow the slice's rules: one corner a session, from
# constraints without the pin drivers, each with the slice's view of its
# own corner.
build/lro_tile/views/lro_tile.sdc: constraints/lro_tile.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

TILE_VIEW_INPUTS := build/lro_tile/final/lro_tile.odb build/lro_tile/views/lro_tile.sdc flow/views.tcl flow/common/stage.tcl

build/lro_tile/views/lro_tile.lef build/lro_tile/views/lro_tile_slow.lib &: $(TILE_VIEW_INPUTS) build/lro_slice/views/lro_slice_slow.lib
	$(call run_stage,slow views of the tile,build/lro_tile/views/slow.log,BLOCK=lro_tile CORNER=SS $(PNR) flow/views.tcl)

build/lro_tile/views/lro_tile_typical.lib: $(TILE_VIEW_INPUTS) build/lro_slice/views/lro_slice_typical.lib
	$(call run_stage,typical view of the tile,build/lro_tile/views/typical.log,BLOCK=lro_tile CORNER=TT $(PNR) flow/views.tcl)

build/lro_tile/views/lro_tile_fast.lib: $(TILE_VIEW_INPUTS) build/lro_slice/views/lro_slice_fast.lib
	$(call run_stage,fast view of the tile,build/lro_tile/views/fast.log,BLOCK=lro_tile CORNER=FF $(PNR) flow/views.tcl)

# the slice's port budgets, from its sign-off configuration
build/lro_slice/views/lro_slice_budgets.txt: signoff/lro_slice.toml build/lro_slice/views/lro_slice.lef scripts/port_budgets.py
	python3 scripts/port_budgets.py --block lro_slice --config signoff/lro_slice.toml --lef build/lro_slice/views/lro_slice.lef \
	  --clock core_clk --out $@

handoff-views-frozen: views-slice $(SLICE_MODE_SDC) build/lro_slice/views/lro_slice_budgets.txt \
  $(TILE_MODE_SDC) build/lro_tile/views/lro_tile.lef $(HANDOFF_CORNERS:%=build/lro_tile/views/lro_tile_%.lib) gds-tile

# The same after the ECO, in the ECO's root, where build/lro_slice is the
# ECO slice and the tile's final database is the frozen one.
ECO_SLICE_MODE_SDC := $(HANDOFF_MODES:%=$(ECO_SLICE)/views/lro_slice_%.sdc)

$(ECO_SLICE_MODE_SDC): $(ECO_SLICE)/views/lro_slice_%.sdc: $(ECO_SLICE)/final/lro_slice.odb constraints/lro_slice.sdc flow/mode_sdc.tcl
	$(call run_stage,ECO slice constraints $*,$(CURDIR)/$(ECO_SLICE)/views/$*_sdc.log,cd $(ECO_ROOT) && BLOCK=lro_slice MODE=$* $(PNR) flow/mode_sdc.tcl)

ECO_TILE_MODE_SDC := $(HANDOFF_MODES:%=$(ECO_TILE)/views/lro_tile_%.sdc)

$(ECO_TILE_MODE_SDC): $(ECO_TILE)/views/lro_tile_%.sdc: $(ECO_ROOT)/root.txt build/lro_tile/final/lro_tile.odb $(ECO_SLICE)/views/lro_slice_slow.lib \
  constraints/lro_tile.sdc flow/mode_sdc.tcl
	$(call run_stage,ECO tile constraints $*,$(CURDIR)/$(ECO_TILE)/views/$*_sdc.log,cd $(ECO_ROOT) && BLOCK=lro_tile MODE=$* $(PNR) flow/mode_sdc.tcl)

$(ECO_TILE)/views/lro_tile.sdc: build/lro_tile/views/lro_tile.sdc $(ECO_ROOT)/root.txt
	@mkdir -p $(@D)
	cp $< $@

ECO_TILE_VIEW_INPUTS := $(ECO_ROOT)/root.txt build/lro_tile/final/lro_tile.odb $(ECO_TILE)/views/lro_tile.sdc flow/views.tcl flow/common/stage.tcl

$(ECO_TILE)/views/lro_tile.lef $(ECO_TILE)/views/lro_tile_slow.lib &: $(ECO_TILE_VIEW_INPUTS) $(ECO_SLICE)/views/lro_slice_slow.lib
	$(call run_stage,slow views of the ECO tile,$(CURDIR)/$(ECO_TILE)/views/slow.log,cd $(ECO_ROOT) && BLOCK=lro_tile CORNER=SS $(PNR) flow/views.tcl)

$(ECO_TILE)/views/lro_tile_typical.lib: $(ECO_TILE_VIEW_INPUTS) $(ECO_SLICE)/views/lro_slice_typical.lib
	$(call run_stage,typical view of the ECO tile,$(CURDIR)/$(ECO_TILE)/views/typical.log,cd $(ECO_ROOT) && BLOCK=lro_tile CORNER=TT $(PNR) flow/views.tcl)

$(ECO_TILE)/views/lro_tile_fast.lib: $(ECO_TILE_VIEW_INPUTS) $(ECO_SLICE)/views/lro_slice_fast.lib
	$(call run_stage,fast view of the ECO tile,$(CURDIR)/$(ECO_TILE)/views/fast.log,cd $(ECO_ROOT) && BLOCK=lro_tile CORNER=FF $(PNR) flow/views.tcl)

$(ECO_SLICE)/views/lro_slice_budgets.txt: signoff/lro_slice_eco.toml $(ECO_SLICE)/views/lro_slice.lef scripts/port_budgets.py
	python3 scripts/port_budgets.py --block lro_slice --config signoff/lro_slice_eco.toml --lef $(ECO_SLICE)/views/lro_slice.lef \
	  --clock core_clk --out $@

handoff-views-eco: eco-slice-views $(ECO_SLICE_MODE_SDC) $(ECO_SLICE)/views/lro_slice_budgets.txt $(ECO_TILE_MODE_SDC) \
  $(ECO_TILE)/views/lro_tile.lef $(HANDOFF_CORNERS:%=$(ECO_TILE)/views/lro_tile_%.lib) eco-tile-gds

# What goes where: destination, source, and for a file of a sign-off run the
# layout that the run judged, which the file must be newer than. The
# parasitics are those that sign-off timed the level with, and the netlist
# is the one that run wrote from the same layout, without filler and tap
# cells, so that its names are the parasitics' own. Sign-off writes its one
# extraction once for each corner, so the three corners' files go to one
# destination, which the hand-off takes only if they are equal byte for
# byte. HANDOFF_SIGNOFF can point at the runs of another working copy.
corner_tag = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))

# $(1) hand-off folder, $(2) block, $(3) root of its layouts, $(4) sign-off
# configuration, $(5) the DEF that its run judged
define level_files
$(1)/$(2).gds $(3)build/$(2)/final/$(2).gds
$(1)/$(2).lef $(3)build/$(2)/views/$(2).lef
$(foreach corner,$(HANDOFF_CORNERS),$(1)/$(2)_$(corner).lib $(3)build/$(2)/views/$(2)_$(corner).lib
)$(foreach mode,$(HANDOFF_MODES),$(1)/$(2)_$(mode).sdc $(3)build/$(2)/views/$(2)_$(mode).sdc
)$(1)/$(2).v $(HANDOFF_SIGNOFF)/$(4)/layout/final.v $(5)
$(foreach corner,$(HANDOFF_CORNERS),$(1)/$(2).spef $(HANDOFF_SIGNOFF)/$(4)/parasitics/$(call corner_tag,$(corner)).spef $(5)
)
endef

define handoff_files
$(call level_files,frozen/lro_slice,lro_slice,,lro_slice,build/lro_slice/final/lro_slice.def)
frozen/lro_slice/lro_slice_budgets.txt build/lro_slice/views/lro_slice_budgets.txt
$(call level_files,frozen/lro_tile,lro_tile,,lro_tile,build/lro_tile/final/lro_tile.def)
$(call level_files,eco/lro_slice,lro_slice,$(ECO_ROOT)/,lro_slice_eco,$(ECO_SLICE)/final/lro_slice.def)
eco/lro_slice/lro_slice_budgets.txt $(ECO_SLICE)/views/lro_slice_budgets.txt
eco/lro_slice/lro_slice.odb $(ECO_SLICE)/final/lro_slice.odb
eco/lro_slice/lro_slice.def $(ECO_SLICE)/final/lro_slice.def
eco/lro_slice/eco_changes.txt $(ECO_SLICE)/final/eco_changes.txt
$(call level_files,eco/lro_tile,lro_tile,$(ECO_ROOT)/,lro_tile_eco,build/lro_tile/final/lro_tile.def)
endef

handoff: handoff-views-frozen handoff-views-eco
	$(file >$(HANDOFF).list,$(handoff_files))
	python3 scripts/handoff.py --list $(HANDOFF).list --out $(HANDOFF) --signoff $(HANDOFF_SIGNOFF)
