# TILE VIEWS
# The top is laid out against the placed tile's abstract and its timing views at SS, TT and
# FF, each corner in a session of its own.
TILE_VIEWS := $(TOP)/tile
TILE_LEF := $(TILE_VIEWS)/mlse_tile.lef
TILE_LIB := $(TILE_VIEWS)/mlse_tile_ss.lib
VIEW_ENV = VIEWS=$(TILE_VIEWS) TILE_DB=$(TILE)/7_placed.odb SDC=$(TILE_SDC)

$(TILE_VIEWS)/views.stamp: $(TILE)/7_placed.odb flow/top/abstract.tcl $(TILE_SDC) FORCE
	$(stamp)
$(TILE_LEF) $(TILE_LIB) &: $(TILE_VIEWS)/views.stamp
	@mkdir -p $(TOP)/logs
	CORNER=SS $(VIEW_ENV) $(call place_and_route,flow/top/abstract.tcl,$(TOP)/logs/abstract_ss.log)
$(TILE_VIEWS)/mlse_tile_tt.lib: $(TILE_VIEWS)/views.stamp
	@mkdir -p $(TOP)/logs
	CORNER=TT $(VIEW_ENV) $(call place_and_route,flow/top/abstract.tcl,$(TOP)/logs/abstract_tt.log)
$(TILE_VIEWS)/mlse_tile_ff.lib: $(TILE_VIEWS)/views.stamp
	@mkdir -p $(TOP)/logs
	CORNER=FF $(VIEW_ENV) $(call place_and_route,flow/top/abstract.tcl,$(TOP)/logs/abstract_ff.log)

# TOP LAYOUT
TOP_ENV := RESULTS=$(TOP) NETLIST=$(TOP)/synth.v SDC=$(TOP_SDC) TILE_LEF=$(TILE_LEF) TILE_LIB=$(TILE_LIB)
top_stage = $(TOP_ENV) $(call place_and_route,$(1),$(TOP)/logs/$(basename $(notdir $(1))).log)

$(TOP)/1_floorplan.stamp: $(TOP)/synth.v $(TILE_LEF) $(TILE_LIB) flow/common.tcl flow/top/sizes.tcl \
		flow/top/floorplan.tcl $(TOP_SDC) FORCE
	$(stamp)
$(TOP)/1_floorplan.odb: $(TOP)/1_floorplan.stamp
	@mkdir -p $(TOP)/logs
	$(call top_stage,flow/top/floorplan.tcl)

$(TOP)/2_scan.stamp: $(TOP)/1_floorplan.odb flow/top/scan_swap.tcl FORCE
	$(stamp)
$(TOP)/2_scan.odb: $(TOP)/2_scan.stamp
	$(call top_stage,flow/top/scan_swap.tcl)

$(TOP)/3_tiles.stamp: $(TOP)/2_scan.odb flow/top/sizes.tcl flow/top/tiles.tcl FORCE
	$(stamp)
$(TOP)/3_tiles.odb: $(TOP)/3_tiles.stamp
	$(call top_stage,flow/top/tiles.tcl)

$(TOP)/4_pins.stamp: $(TOP)/3_tiles.odb flow/top/pins.tcl FORCE
	$(stamp)
$(TOP)/4_pins.odb: $(TOP)/4_pins.stamp
	$(call top_stage,flow/top/pins.tcl)

$(TOP)/5_grid.stamp: $(TOP)/4_pins.odb flow/top/pdn.tcl FORCE
	$(stamp)
$(TOP)/5_grid.odb: $(TOP)/5_grid.stamp
	$(call top_stage,flow/top/pdn.tcl)

$(TOP)/6_global.stamp: $(TOP)/5_grid.odb flow/top/global_place.tcl $(TOP_SDC) FORCE
	$(stamp)
$(TOP)/6_global.odb: $(TOP)/6_global.stamp
	$(call top_stage,flow/top/global_place.tcl)

$(TOP)/7_stitched.stamp: $(TOP)/6_global.odb flow/top/scan_stitch.tcl FORCE
	$(stamp)
$(TOP)/7_stitched.odb: $(TOP)/7_stitched.stamp
	$(call top_stage,flow/top/scan_stitch.tcl)

$(TOP)/8_placed.stamp: $(TOP)/7_stitched.odb flow/top/place.tcl $(TOP_SDC) FORCE
	$(stamp)
$(TOP)/8_placed.odb: $(TOP)/8_placed.stamp
	$(call top_stage,flow/top/place.tcl)
	@grep -E "^(worst slack|tns)" $(TOP)/logs/place.log

# BUMPS
# The bump checkerboard is the top's only supply feed in sign-off. Its points on the M9 straps
# are written to a file that the top's configuration includes, and committed.
bumps: $(TOP)/5_grid.odb scripts/bumps.py
	python3 scripts/bumps.py $(TOP)/5_grid.def signoff/mlse_top.bumps.toml

# PICTURE
CELL_LEFS := $(foreach flavor,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)
doc/img/mlse_top_placed.png: $(TOP)/8_placed.odb flow/top/picture.py
	@mkdir -p $(@D)
	python3 flow/top/picture.py $(TOP)/8_placed.def $@ $(TILE_LEF) $(CELL_LEFS)

# CHECKS
$(TOP)/floorplan.check: $(TOP)/8_placed.odb flow/top/check_floorplan.tcl flow/top/sizes.tcl
	DEF=$(TOP)/8_placed.def TILE_LEF=$(TILE_LEF) openroad -no_splash -exit flow/top/check_floorplan.tcl 2>&1 \
		| grep -v '^\[INFO' | tee $@.log
	@mv $@.log $@

early-top-placed: $(TOP)/8_placed.odb tile-views
	signoff run signoff/mlse_top.toml --early $(TOP)/8_placed.def

# The top's placement and its floorplan check run in CI with the tile's.
CI_CHECKS += check-top

.PHONY: tile-views place-top picture-top check-top early-top-placed bumps
tile-views: $(TILE_LEF) $(TILE_LIB) $(TILE_VIEWS)/mlse_tile_tt.lib $(TILE_VIEWS)/mlse_tile_ff.lib
place-top: $(TOP)/8_placed.odb
picture-top: doc/img/mlse_top_placed.png
check-top: $(TOP)/floorplan.check
