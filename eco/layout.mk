# The ECO on the signed-off layouts. Its results stand in a root of their
# own, build/eco/layout/, laid out like the project's: the flow, constraints,
# scripts and tools are links to the project's, rtl, tb and tests links to
# the patched copy of build/eco/src/, and build/ holds the ECO's slice
# (synthesis of the patched RTL, the edited final database, its stream and
# views) beside links to the frozen stages. The tile after the ECO is the
# frozen tile's database with the ECO slice merged into its stream. The
# project's own scripts then run unchanged from that root.

ECO_ROOT := build/eco/layout
ECO_SLICE := $(ECO_ROOT)/build/lro_slice
ECO_TILE := $(ECO_ROOT)/build/lro_tile
ECO_SLICE_RTL = $(addprefix $(CURDIR)/build/eco/src/,$(SLICE_RTL))
FROZEN_SLICE_STAGES := floorplan place resize cts groute route eco
FROZEN_TILE_STAGES := synth floorplan place resize cts groute route eco
FROZEN_TILE_FINAL := lro_tile.odb lro_tile.def lro_tile.v lro_tile.spef

.PHONY: eco-picture eco-root eco-slice-synth eco-slice-layout eco-slice-views eco-slice-equiv eco-tile-gds eco-layout eco-checks

eco-root: $(ECO_ROOT)/root.txt

# The root holds links only, so it is made once and never again when the
# patches or the cases change: the stages below stamp the content they read.
$(ECO_ROOT)/root.txt: | build/eco/src/applied
	rm -rf $(ECO_ROOT)
	mkdir -p $(ECO_SLICE)/final $(ECO_SLICE)/views $(ECO_SLICE)/synth $(ECO_SLICE)/equiv $(ECO_TILE)/final
	for link in flow constraints scripts tools model designs signoff; do ln -s $(CURDIR)/$$link $(ECO_ROOT)/$$link; done
	for link in rtl tb tests; do ln -s $(CURDIR)/build/eco/src/$$link $(ECO_ROOT)/$$link; done
	mkdir -p $(ECO_ROOT)/build/eco
	ln -s $(CURDIR)/build/eco/src $(ECO_ROOT)/build/eco/src
	for stage in $(FROZEN_SLICE_STAGES); do ln -s $(CURDIR)/build/lro_slice/$$stage $(ECO_SLICE)/$$stage; done
	for stage in $(FROZEN_TILE_STAGES); do ln -s $(CURDIR)/build/lro_tile/$$stage $(ECO_TILE)/$$stage; done
	for file in $(FROZEN_TILE_FINAL); do ln -s $(CURDIR)/build/lro_tile/final/$$file $(ECO_TILE)/final/$$file; done
	echo "ECO root over $(CURDIR)" > $@

# synthesis of the patched RTL, the reference of the ECO's equivalence
eco-slice-synth: $(ECO_SLICE)/synth/lro_slice.v

$(ECO_SLICE)/synth/inputs.sha: $(ECO_ROOT)/root.txt FORCE
	$(call stamp,$@,$(addprefix build/eco/src/,$(SLICE_RTL)) constraints/lro_slice.sdc tools/synth.tcl,$(SYNTH_VERSION))

$(ECO_SLICE)/synth/lro_slice.v: $(ECO_SLICE)/synth/inputs.sha
	$(call run_stage,synthesis of the patched slice,$(CURDIR)/$(ECO_SLICE)/synth/synth.log,cd $(ECO_ROOT) && $(SYNTH) lro_slice build/lro_slice/synth $(ECO_SLICE_RTL))

# the netlist edit on the signed-off database, placed and routed
eco-slice-layout: $(ECO_SLICE)/final/lro_slice.odb

# the cones of the registers that the patched RTL adds, and the compare
# that AE's read register feeds in front of the window's
$(ECO_SLICE)/final/eco_cones.tcl: $(ECO_SLICE)/synth/lro_slice.v build/lro_slice/synth/lro_slice.v scripts/eco_cones.py
	python3 scripts/eco_cones.py --patched $< --frozen build/lro_slice/synth/lro_slice.v \
	  --tap 'ae_equal:u_update.key_read_ae$$_DFFE_PP_:u_update.window_equal$$_DFFE_PP_' --out $@

ECO_SCRIPTS := flow/lro_slice/eco_function.tcl flow/lro_slice/eco_route.tcl flow/lro_slice/eco_hold.tcl \
  flow/lro_slice/eco_finish.tcl scripts/eco_splice.py eco/route_changed.sh

$(ECO_SLICE)/final/inputs.sha: $(ECO_ROOT)/root.txt build/lro_slice/final/lro_slice.odb build/lro_slice/final/lro_slice.spef $(ECO_SLICE)/final/eco_cones.tcl FORCE
	$(call stamp,$@,build/lro_slice/final/lro_slice.odb build/lro_slice/final/lro_slice.spef $(ECO_SLICE)/final/eco_cones.tcl $(ECO_SCRIPTS) constraints/lro_slice.sdc $(FLOW_COMMON) flow/lro_slice/setup.tcl,$(PNR_VERSION))

# The edit and its placement, the changed nets routed with every other net
# held, the hold buffers and their nets, and the finish, each in a session
# of its own; the routed nets are spliced into the placed layout between them.
ECO_FINAL = $(CURDIR)/$(ECO_SLICE)/final

$(ECO_SLICE)/final/lro_slice.odb: $(ECO_SLICE)/final/inputs.sha
	$(call run_stage,functional ECO,$(ECO_FINAL)/eco.log,cd $(ECO_ROOT) && BLOCK=lro_slice FROZEN_ROOT=$(CURDIR) \
	  ECO_CONES=build/lro_slice/final/eco_cones.tcl $(PNR) flow/lro_slice/eco_function.tcl)
	cd $(ECO_ROOT) && PNR="$(PNR)" $(CURDIR)/eco/route_changed.sh build/lro_slice/final/eco_placed.def build/lro_slice/final/eco_nets.txt \
	  build/lro_slice/final/eco_nets_routed.def build/lro_slice/final/eco_routed.def build/lro_slice/final/eco_route.log
	$(call run_stage,hold buffers,$(ECO_FINAL)/eco_hold.log,cd $(ECO_ROOT) && ECO_IN=build/lro_slice/final/eco_routed.def \
	  ECO_NETS=build/lro_slice/final/eco_hold_nets.txt ECO_OUT=build/lro_slice/final/eco_hold_placed.def $(PNR) flow/lro_slice/eco_hold.tcl)
	cd $(ECO_ROOT) && PNR="$(PNR)" $(CURDIR)/eco/route_changed.sh build/lro_slice/final/eco_hold_placed.def build/lro_slice/final/eco_hold_nets.txt \
	  build/lro_slice/final/eco_hold_routed.def build/lro_slice/final/eco_final.def build/lro_slice/final/eco_hold_route.log
	$(call run_stage,finish of the ECO slice,$(ECO_FINAL)/eco_finish.log,cd $(ECO_ROOT) && ECO_IN=build/lro_slice/final/eco_final.def \
	  $(PNR) flow/lro_slice/eco_finish.tcl)

$(ECO_SLICE)/final/lro_slice.gds: $(ECO_SLICE)/final/lro_slice.odb flow/gds.py
	$(call run_stage,stream of the ECO slice,$(CURDIR)/$(ECO_SLICE)/final/gds.log,cd $(ECO_ROOT) && $(STREAM) -rd block=lro_slice -rd platform=$(PLATFORM_DIR) -r flow/gds.py)

# views, one corner a session, from the same constraints as the frozen ones
eco-slice-views: $(ECO_SLICE)/views/lro_slice.lef $(ECO_SLICE)/views/lro_slice_slow.lib $(ECO_SLICE)/views/lro_slice_typical.lib $(ECO_SLICE)/views/lro_slice_fast.lib

$(ECO_SLICE)/views/lro_slice.sdc: build/lro_slice/views/lro_slice.sdc $(ECO_ROOT)/root.txt
	cp $< $@

$(ECO_SLICE)/views/lro_slice.lef $(ECO_SLICE)/views/lro_slice_slow.lib &: $(ECO_SLICE)/final/lro_slice.odb $(ECO_SLICE)/views/lro_slice.sdc flow/views.tcl
	$(call run_stage,slow views of the ECO slice,$(CURDIR)/$(ECO_SLICE)/views/slow.log,cd $(ECO_ROOT) && BLOCK=lro_slice CORNER=SS $(PNR) flow/views.tcl)

$(ECO_SLICE)/views/lro_slice_typical.lib: $(ECO_SLICE)/final/lro_slice.odb $(ECO_SLICE)/views/lro_slice.sdc flow/views.tcl
	$(call run_stage,typical view of the ECO slice,$(CURDIR)/$(ECO_SLICE)/views/typical.log,cd $(ECO_ROOT) && BLOCK=lro_slice CORNER=TT $(PNR) flow/views.tcl)

$(ECO_SLICE)/views/lro_slice_fast.lib: $(ECO_SLICE)/final/lro_slice.odb $(ECO_SLICE)/views/lro_slice.sdc flow/views.tcl
	$(call run_stage,fast view of the ECO slice,$(CURDIR)/$(ECO_SLICE)/views/fast.log,cd $(ECO_ROOT) && BLOCK=lro_slice CORNER=FF $(PNR) flow/views.tcl)

# the edited netlist against the patched RTL, through its synthesis
eco-slice-equiv: $(ECO_SLICE)/equiv/passed

$(ECO_SLICE)/equiv/passed: $(ECO_SLICE)/final/lro_slice.odb $(ECO_SLICE)/synth/lro_slice.v tools/equiv.sh
	@echo "equivalence of the ECO slice: $(ECO_SLICE)/equiv/"
	cd $(ECO_ROOT) && $(EQUIV) lro_slice final $(ECO_SLICE_RTL)
	touch $@

# the frozen tile with the ECO slice in its stream
eco-tile-gds: $(ECO_TILE)/final/lro_tile.gds

$(ECO_TILE)/final/lro_tile.gds: $(ECO_SLICE)/final/lro_slice.gds $(ECO_SLICE)/views/lro_slice.lef build/lro_tile/final/lro_tile.def flow/gds.py
	$(call run_stage,stream of the tile with the ECO slice,$(CURDIR)/$(ECO_TILE)/final/gds.log,cd $(ECO_ROOT) && $(STREAM) -rd block=lro_tile \
	  -rd platform=$(PLATFORM_DIR) -rd blocks=lro_slice -r flow/gds.py)

eco-layout: eco-slice-synth eco-slice-equiv eco-slice-views eco-tile-gds

# the changed area, with the new cells and the nets routed again highlighted
eco-picture: build/pictures/lro_slice_eco.png

$(ECO_SLICE)/final/eco_area.png: $(ECO_SLICE)/final/lro_slice.odb flow/lro_slice/eco_picture.tcl
	cd $(ECO_ROOT) && ECO_NETS="$$(sed -n 's/^nets_rerouted [0-9]* //p' build/lro_slice/final/eco_changes.txt)" \
	  PICTURE=$(CURDIR)/$@ $(PICTURE_SELECT) flow/lro_slice/eco_picture.tcl > build/lro_slice/final/picture.log 2>&1

build/pictures/lro_slice_eco.png: $(ECO_SLICE)/final/eco_area.png
	@mkdir -p $(@D)
	$(SHRINK) $< -resize 360x -colors 48 $@

# The project's checks of the layouts, from the ECO's root. The memory pin
# via check reads the markers of the tile's sign-off run after the ECO.
eco-checks: eco-layout
	cd $(ECO_ROOT) && $(MAKE) -k -f $(CURDIR)/eco/checks.mk eco-layout-checks SIGNOFF_DIR=$(CURDIR)/build/signoff
