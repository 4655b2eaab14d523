# TILE VIEWS
# The top is laid out against the routed tile's abstract and its timing views at SS, TT and
# FF. The Makefile writes them, each corner in a session of its own.
TILE_VIEWS := $(TOP)/tile
TILE_LEF := $(TILE_VIEWS)/mlse_tile.lef
TILE_LIB := $(TILE_VIEWS)/mlse_tile_ss.lib

# TOP LAYOUT
TILE_FAST_LIB := $(TILE_VIEWS)/mlse_tile_ff.lib
TOP_ENV := RESULTS=$(TOP) NETLIST=$(TOP)/synth.v SDC=$(TOP_SDC) SHIFT_SDC=$(TOP_SHIFT_SDC) TILE_LEF=$(TILE_LEF) \
	TILE_LIB=$(TILE_LIB) TILE_FAST_LIB=$(TILE_FAST_LIB)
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

$(TOP)/8_placed.stamp: $(TOP)/7_stitched.odb flow/top/place.tcl $(TOP_SDC) $(TOP_SHIFT_SDC) FORCE
	$(stamp)
$(TOP)/8_placed.odb: $(TOP)/8_placed.stamp
	$(call top_stage,flow/top/place.tcl)
	@grep -E "^(worst slack|tns)" $(TOP)/logs/place.log

$(TOP)/9_cts.stamp: $(TOP)/8_placed.odb $(TILE_LIB) $(TILE_FAST_LIB) flow/top/sizes.tcl flow/top/corners.tcl \
		flow/top/cts.tcl $(TOP_SDC) $(TOP_SHIFT_SDC) FORCE
	$(stamp)
$(TOP)/9_cts.odb: $(TOP)/9_cts.stamp
	$(call top_stage,flow/top/cts.tcl)
	@grep -E "^(balance:|tns)" $(TOP)/logs/cts.log

$(TOP)/10_routed.stamp: $(TOP)/9_cts.odb flow/top/route.tcl FORCE
	$(stamp)
$(TOP)/10_routed.odb: $(TOP)/10_routed.stamp
	$(call top_stage,flow/top/route.tcl)
	@grep "DRT-0199" $(TOP)/logs/route.log | tail -1

$(TOP)/10_eco.stamp: $(TOP)/10_routed.odb flow/top/corners.tcl flow/top/eco.tcl $(TOP_SDC) $(TOP_SHIFT_SDC) FORCE
	$(stamp)
$(TOP)/10_eco.odb: $(TOP)/10_eco.stamp
	$(call top_stage,flow/top/eco.tcl)
	@grep -E "^eco:|DRT-0199" $(TOP)/logs/eco.log | tail -4

$(TOP)/final.stamp: $(TOP)/10_eco.odb flow/top/finish.tcl FORCE
	$(stamp)
$(TOP)/final.odb $(TOP)/final.def $(TOP)/final.v $(TOP)/mlse_top.spef &: $(TOP)/final.stamp
	$(call top_stage,flow/top/finish.tcl)
	@grep -E "^(worst slack|tns)" $(TOP)/logs/finish.log

# GDS
# The top's DEF is streamed like the tile's, with the tile's own GDS as the layout of its
# eight instances. The reader takes relative LEF and GDS paths from the DEF's folder, so the
# tile's are made absolute.
TOP_STREAM := $(TILE_STREAM) $(abspath $(TILE_LEF) $(TILE)/9_route.gds)
$(TOP)/final.gds: $(TOP)/final.def $(TILE)/9_route.gds flow/tile/gds.py
	python3 flow/tile/gds.py $(TOP)/final.def $@ $(TOP_STREAM) > $(TOP)/logs/gds.log 2>&1 || { tail -5 $(TOP)/logs/gds.log; false; }

# FLAT TIMING
# The top and every tile copy, flat with their own extracted wires, in each mode at SS and FF.
FLAT_ENV = TOP_NETLIST=$(TOP)/final.v TOP_SPEF=$(TOP)/mlse_top.spef TILE_NETLIST=$(TILE)/9_route.v \
	TILE_SPEF=$(TILE)/9_route.spef
$(TOP)/flat_%.check: $(TOP)/final.v $(TOP)/mlse_top.spef $(TILE)/9_route.v $(TILE)/9_route.spef \
		scripts/flat_timing.tcl constraints/mlse_top_%.sdc
	MODE=$* SDC=constraints/mlse_top_$*.sdc $(FLAT_ENV) $(call place_and_route,scripts/flat_timing.tcl,$(TOP)/logs/flat_$*.log)
	@grep -E "^(pass|FAIL)" $(TOP)/logs/flat_$*.log | tee $@

# IR MAPS
# Static drop of each rail from the sign-off run of each level. Both rails of a level share one
# fixed full scale, the level's share of the limit at 0.7 V (1.6% is 11.2 mV in the top, 0.8% is
# 5.6 mV in the tile), so maps of later grids can be set beside these. IR_TOP_RUN and IR_TILE_RUN
# may name other run folders.
IR_TOP_RUN ?= build/signoff/mlse_top
IR_TILE_RUN ?= build/signoff/mlse_tile
IR_TOP_NOTE := Each tile's whole current enters at one node in the tile's middle, so those pixels \
	are the run's model and not a measured hot spot.
ir_rail = --supply $(if $(filter VSS,$(1)),0,0.7) --percent-of 0.7

doc/img/ir_top_%.png: $(IR_TOP_RUN)/ir/%.voltage.csv scripts/ir_map.py
	python3 scripts/ir_map.py $< $@ --level mlse_top --full-scale 11.2 --limit 1.6 $(call ir_rail,$*) \
		--note "$(IR_TOP_NOTE)"
doc/img/ir_tile_%.png: $(IR_TILE_RUN)/ir/%.voltage.csv scripts/ir_map.py
	python3 scripts/ir_map.py $< $@ --level mlse_tile --full-scale 5.6 --limit 0.8 $(call ir_rail,$*) --bin 1

# GRID DROP
# The grid alone, with each tile at the power of the tile's own sign-off run and the bumps as
# feeds, ahead of placement. The drop analysis of sign-off feeds each tile at one node, and
# so does OpenROAD's, which the grid's design is judged by here (tools/README.rst).
TILE_POWER_MW ?= 84.70
$(TOP)/grid_drop_%.log: $(TOP)/5_grid.odb scripts/grid_drop.tcl signoff/mlse_top.bumps.toml
	NET=$* TILE_MW=$(TILE_POWER_MW) GRID_DEF=$(TOP)/5_grid.def TILE_LEF=$(TILE_LEF) BUMPS=signoff/mlse_top.bumps.toml \
		OUT=$(TOP)/grid_drop_$*.csv openroad -no_splash -no_init -threads 4 -exit scripts/grid_drop.tcl > $@.new 2>&1
	grep -A9 "IR report" $@.new | grep -E "Worstcase IR|Percentage" && mv $@.new $@
grid-drop:
	$(MAKE) $(TOP)/grid_drop_VDD.log
	$(MAKE) $(TOP)/grid_drop_VSS.log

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
doc/img/mlse_top.png: $(TOP)/final.def flow/top/picture.py
	@mkdir -p $(@D)
	python3 flow/top/picture.py $(TOP)/final.def $@ $(TILE_LEF) $(CELL_LEFS)

# CHECKS
$(TOP)/floorplan.check: $(TOP)/8_placed.odb flow/top/check_floorplan.tcl flow/top/sizes.tcl
	DEF=$(TOP)/8_placed.def TILE_LEF=$(TILE_LEF) openroad -no_splash -exit flow/top/check_floorplan.tcl 2>&1 \
		| grep -v '^\[INFO' | tee $@.log
	@mv $@.log $@

early-top-placed: $(TOP)/8_placed.odb tile-views
	signoff run signoff/mlse_top.toml --early $(TOP)/8_placed.def

# The top's placement and its floorplan check run in CI with the tile's.
CI_CHECKS += check-top

.PHONY: tile-views place-top route-top gds-top flat-timing ir-maps picture-top check-top early-top-placed bumps grid-drop
tile-views: $(TILE_LEF) $(TILE_LIB) $(TILE_VIEWS)/mlse_tile_tt.lib $(TILE_VIEWS)/mlse_tile_ff.lib
place-top: $(TOP)/8_placed.odb
route-top: $(TOP)/final.odb
gds-top: $(TOP)/final.gds
flat-timing: $(TOP)/flat_func.check $(TOP)/flat_shift.check
ir-maps: $(foreach net,VDD VSS,doc/img/ir_top_$(net).png doc/img/ir_tile_$(net).png)
picture-top: doc/img/mlse_top_placed.png doc/img/mlse_top.png
check-top: $(TOP)/floorplan.check
