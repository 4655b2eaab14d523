include tools/flow.mk
-include tools/sim.mk
-include tools/scan.mk

export FLOW_HOME ?= /opt/orfs/flow

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := ci
.DELETE_ON_ERROR:

# SOURCES
PACKAGE := rtl/mlse_pkg.sv
TILE_RTL := $(PACKAGE) rtl/clock_gate.sv rtl/mlse_branch_metric.sv rtl/mlse_acs.sv \
	rtl/mlse_slicer.sv rtl/mlse_exchange.sv rtl/mlse_engine.sv rtl/lane_stage.sv rtl/mlse_tile.sv
TOP_RTL := $(PACKAGE) $(filter-out $(PACKAGE),$(sort $(wildcard rtl/*.sv)))

TILE := build/mlse_tile
TOP := build/mlse_top
TILE_SDC := constraints/mlse_tile_func.sdc
TOP_SDC := constraints/mlse_top_func.sdc
TILE_SHIFT_SDC := constraints/mlse_tile_shift.sdc
TOP_SHIFT_SDC := constraints/mlse_top_shift.sdc

# CONTENT STAMPS
# A stamp is rewritten only when the hash of its inputs changes, so a stage runs again after
# an edit, and not after a checkout or a touch that leaves the content as it was.
define stamp
	@mkdir -p $(@D)
	@cat $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FORCE:

# SYNTHESIS
$(TILE)/synth.stamp: $(TILE_RTL) $(TILE_SDC) tools/synth.tcl tools/flow.mk FORCE
	$(stamp)

$(TILE)/synth.v: $(TILE)/synth.stamp
	$(call synthesize,mlse_tile,$(TILE),$(TILE_SDC),$(TILE_RTL),-keep mlse_engine)

$(TOP)/synth.stamp: $(TOP_RTL) $(TOP_SDC) tools/synth.tcl tools/flow.mk FORCE
	$(stamp)

$(TOP)/synth.v: $(TOP)/synth.stamp
	$(call synthesize,mlse_top,$(TOP),$(TOP_SDC),$(TOP_RTL),-blackbox mlse_tile)

# Cells of each unit, from a build that keeps the hierarchy.
$(TILE)/units/synth.v: $(TILE)/synth.stamp
	@mkdir -p $(@D)
	$(call synthesize,mlse_tile,$(@D),$(TILE_SDC),$(TILE_RTL),-units)

$(TOP)/units/synth.v: $(TOP)/synth.stamp
	@mkdir -p $(@D)
	$(call synthesize,mlse_top,$(@D),$(TOP_SDC),$(TOP_RTL),-blackbox mlse_tile -units)

# TILE LAYOUT
TILE_ENV := RESULTS=$(TILE) NETLIST=$(TILE)/synth.v SDC=$(TILE_SDC) SHIFT_SDC=$(TILE_SHIFT_SDC)
tile_stage = $(TILE_ENV) $(call place_and_route,flow/tile/$(1).tcl,$(TILE)/logs/$(1).log)

$(TILE)/1_floorplan.stamp: $(TILE)/synth.v flow/common.tcl flow/tile/floorplan.tcl $(TILE_SDC) FORCE
	$(stamp)
$(TILE)/1_floorplan.odb: $(TILE)/1_floorplan.stamp
	@mkdir -p $(TILE)/logs
	$(call tile_stage,floorplan)

$(TILE)/2_scan.stamp: $(TILE)/1_floorplan.odb flow/tile/scan_swap.tcl FORCE
	$(stamp)
$(TILE)/2_scan.odb: $(TILE)/2_scan.stamp
	$(call tile_stage,scan_swap)

$(TILE)/3_pins.stamp: $(TILE)/2_scan.odb flow/tile/pins.tcl FORCE
	$(stamp)
$(TILE)/3_pins.odb: $(TILE)/3_pins.stamp
	$(call tile_stage,pins)

$(TILE)/4_grid.stamp: $(TILE)/3_pins.odb flow/tile/pdn.tcl FORCE
	$(stamp)
$(TILE)/4_grid.odb: $(TILE)/4_grid.stamp
	$(call tile_stage,pdn)

$(TILE)/5_global.stamp: $(TILE)/4_grid.odb flow/tile/global_place.tcl $(TILE_SDC) FORCE
	$(stamp)
$(TILE)/5_global.odb: $(TILE)/5_global.stamp
	$(call tile_stage,global_place)

$(TILE)/6_stitched.stamp: $(TILE)/5_global.odb flow/tile/scan_stitch.tcl FORCE
	$(stamp)
$(TILE)/6_stitched.odb: $(TILE)/6_stitched.stamp
	$(call tile_stage,scan_stitch)

$(TILE)/7_placed.stamp: $(TILE)/6_stitched.odb flow/tile/place.tcl $(TILE_SDC) $(TILE_SHIFT_SDC) FORCE
	$(stamp)
$(TILE)/7_placed.odb: $(TILE)/7_placed.stamp
	$(call tile_stage,place)
	@grep -E "^(worst slack|tns)" $(TILE)/logs/place.log

doc/img/mlse_tile_placed.png: $(TILE)/7_placed.odb scripts/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen DEF=$(TILE)/7_placed.def IMAGE=$@ openroad -no_splash -exit scripts/picture.tcl > $(TILE)/logs/picture.log 2>&1

# The stubs beside the tree's large buffers are drawn into the tree's database in place.
$(TILE)/8_cts.stamp: $(TILE)/7_placed.odb flow/tile/corners.tcl flow/tile/cts.tcl flow/tile/stubs.tcl $(TILE_SDC) $(TILE_SHIFT_SDC) FORCE
	$(stamp)
$(TILE)/8_cts.odb: $(TILE)/8_cts.stamp
	$(call tile_stage,cts)
	@grep -E "^(worst slack|tns)" $(TILE)/logs/cts.log
	$(call tile_stage,stubs)

$(TILE)/9_detailed.stamp: $(TILE)/8_cts.odb flow/tile/corners.tcl flow/tile/route.tcl $(TILE_SDC) $(TILE_SHIFT_SDC) FORCE
	$(stamp)
$(TILE)/9_detailed.odb: $(TILE)/9_detailed.stamp
	$(call tile_stage,route)
	@grep -E "^(worst slack|tns)" $(TILE)/logs/route.log
	@grep "DRT-0199" $(TILE)/logs/route.log | tail -1

$(TILE)/9_eco.stamp: $(TILE)/9_detailed.odb flow/tile/corners.tcl flow/tile/eco.tcl $(TILE_SDC) $(TILE_SHIFT_SDC) FORCE
	$(stamp)
$(TILE)/9_eco.odb: $(TILE)/9_eco.stamp
	$(call tile_stage,eco)
	@grep "DRT-0199" $(TILE)/logs/eco.log | tail -1

$(TILE)/9_route.stamp: $(TILE)/9_eco.odb flow/tile/corners.tcl flow/tile/finish.tcl $(TILE_SDC) $(TILE_SHIFT_SDC) FORCE
	$(stamp)
$(TILE)/9_route.odb: $(TILE)/9_route.stamp
	$(call tile_stage,finish)
	@grep -E "^(worst slack|tns)" $(TILE)/logs/finish.log

# GDS
# The routed DEF is streamed with the platform's layer map, and every cell keeps the kit's own
# layout as an instance.
PLATFORM := $(FLOW_HOME)/platforms/asap7
TILE_STREAM := $(PLATFORM)/KLayout/asap7.lyt $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavor,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef $(PLATFORM)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)

$(TILE)/gds.stamp: $(TILE)/9_route.odb flow/tile/gds.py FORCE
	$(stamp)
$(TILE)/9_route.gds: $(TILE)/gds.stamp
	python3 flow/tile/gds.py $(TILE)/9_route.def $@ $(TILE_STREAM) > $(TILE)/logs/gds.log 2>&1 || { tail -5 $(TILE)/logs/gds.log; false; }

doc/img/mlse_tile.png: $(TILE)/9_route.odb flow/tile/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen DEF=$(TILE)/9_route.def IMAGE=$@ openroad -no_splash -exit flow/tile/picture.tcl > $(TILE)/logs/picture_routed.log 2>&1

include flow/top/top.mk

# TILE VIEWS
# The routed tile's abstract and timing views go where the top reads them.
TILE_VIEW_ENV = RESULTS=$(TILE) VIEWS=$(TILE_VIEWS) SDC=$(TILE_SDC)
$(TILE_VIEWS)/routed.stamp: $(TILE)/9_route.odb flow/tile/views.tcl $(TILE_SDC) FORCE
	$(stamp)
$(TILE_LEF) $(TILE_LIB) &: $(TILE_VIEWS)/routed.stamp
	@mkdir -p $(TILE)/logs
	CORNER=SS $(TILE_VIEW_ENV) $(call place_and_route,flow/tile/views.tcl,$(TILE)/logs/views_ss.log)
$(TILE_VIEWS)/mlse_tile_tt.lib: $(TILE_VIEWS)/routed.stamp
	CORNER=TT $(TILE_VIEW_ENV) $(call place_and_route,flow/tile/views.tcl,$(TILE)/logs/views_tt.log)
$(TILE_VIEWS)/mlse_tile_ff.lib: $(TILE_VIEWS)/routed.stamp
	CORNER=FF $(TILE_VIEW_ENV) $(call place_and_route,flow/tile/views.tcl,$(TILE)/logs/views_ff.log)

# HAND-OFF VIEWS
# The top's abstract and timing views are written from its final database, one corner a
# session, with each tile standing in by its own view of the same corner.
TOP_VIEWS := $(TOP)/views
TOP_VIEW_ENV = RESULTS=$(TOP) VIEWS=$(TOP_VIEWS) TILE_VIEWS=$(TILE_VIEWS) SDC=$(TOP_SDC)
$(TOP_VIEWS)/mlse_top.lef $(TOP_VIEWS)/mlse_top_ss.lib &: $(TOP)/final.odb $(TILE_LIB) flow/top/views.tcl
	@mkdir -p $(TOP)/logs
	CORNER=SS $(TOP_VIEW_ENV) $(call place_and_route,flow/top/views.tcl,$(TOP)/logs/views_ss.log)
$(TOP_VIEWS)/mlse_top_tt.lib: $(TOP)/final.odb $(TILE_VIEWS)/mlse_tile_tt.lib flow/top/views.tcl
	CORNER=TT $(TOP_VIEW_ENV) $(call place_and_route,flow/top/views.tcl,$(TOP)/logs/views_tt.log)
$(TOP_VIEWS)/mlse_top_ff.lib: $(TOP)/final.odb $(TILE_VIEWS)/mlse_tile_ff.lib flow/top/views.tcl
	CORNER=FF $(TOP_VIEW_ENV) $(call place_and_route,flow/top/views.tcl,$(TOP)/logs/views_ff.log)

HANDOFF := build/handoff
HANDOFF_TILE_VIEWS := $(TILE_LEF) $(TILE_LIB) $(TILE_VIEWS)/mlse_tile_tt.lib $(TILE_VIEWS)/mlse_tile_ff.lib
HANDOFF_TOP_VIEWS := $(TOP_VIEWS)/mlse_top.lef $(TOP_VIEWS)/mlse_top_ss.lib $(TOP_VIEWS)/mlse_top_tt.lib \
	$(TOP_VIEWS)/mlse_top_ff.lib
IR_MAPS := $(foreach level,tile top,$(foreach net,VDD VSS,doc/img/ir_$(level)_$(net).png doc/img/ir_$(level)_$(net)_before.png))
CORNERS := ss tt ff

# The kit has one set of extraction rules, so each level's one SPEF is delivered under every
# corner's name, as sign-off reads it.
handoff: $(TILE)/9_route.gds $(HANDOFF_TILE_VIEWS) $(TOP)/final.gds $(HANDOFF_TOP_VIEWS) virus-activity \
		$(IR_MAPS) doc/interface.rst scripts/handoff_manifest.py
	@mkdir -p $(HANDOFF)/mlse_tile $(HANDOFF)/mlse_top $(HANDOFF)/ir_maps
	cp $(TILE)/9_route.gds $(HANDOFF)/mlse_tile/mlse_tile.gds
	cp $(HANDOFF_TILE_VIEWS) $(HANDOFF)/mlse_tile/
	cp $(TILE)/9_route.v $(HANDOFF)/mlse_tile/mlse_tile.v
	for corner in $(CORNERS); do cp $(TILE)/9_route.spef $(HANDOFF)/mlse_tile/mlse_tile_$$corner.spef; done
	cp constraints/mlse_tile_func.sdc constraints/mlse_tile_shift.sdc $(HANDOFF)/mlse_tile/
	cp $(TOP)/final.gds $(HANDOFF)/mlse_top/mlse_top.gds
	cp $(HANDOFF_TOP_VIEWS) $(HANDOFF)/mlse_top/
	cp $(TOP)/final.v $(HANDOFF)/mlse_top/mlse_top.v
	for corner in $(CORNERS); do cp $(TOP)/mlse_top.spef $(HANDOFF)/mlse_top/mlse_top_$$corner.spef; done
	cp constraints/mlse_top_func.sdc constraints/mlse_top_shift.sdc $(HANDOFF)/mlse_top/
	cp $(IR_MAPS) $(HANDOFF)/ir_maps/
	cp doc/interface.rst $(HANDOFF)/register_map.rst
	python3 scripts/handoff_manifest.py $(HANDOFF) \
		--entry "mlse_tile/mlse_tile.gds|tile layout, cells as the kit's own layouts|make gds-tile" \
		--entry "mlse_tile/mlse_tile.lef|tile abstract|make tile-views" \
		$(foreach corner,$(CORNERS),--entry "mlse_tile/mlse_tile_$(corner).lib|tile timing view at $(corner)|make tile-views" \
		--entry "mlse_tile/mlse_tile_$(corner).spef|tile parasitics for $(corner)|make route-tile" \
		--entry "mlse_top/mlse_top_$(corner).lib|top timing view at $(corner)|make handoff" \
		--entry "mlse_top/mlse_top_$(corner).spef|top parasitics for $(corner), tiles as blocks|make gds-top") \
		--entry "mlse_tile/mlse_tile.v|tile netlist as routed|make route-tile" \
		--entry "mlse_tile/mlse_tile_func.sdc|tile constraints, functional mode|committed" \
		--entry "mlse_tile/mlse_tile_shift.sdc|tile constraints, scan shift mode|committed" \
		--entry "mlse_top/mlse_top.gds|top layout with the tile's layout in its eight copies|make gds-top" \
		--entry "mlse_top/mlse_top.lef|top abstract|make handoff" \
		--entry "mlse_top/mlse_top.v|top netlist as routed, tiles as blocks|make gds-top" \
		--entry "mlse_top/mlse_top_func.sdc|top constraints, functional mode|committed" \
		--entry "mlse_top/mlse_top_shift.sdc|top constraints, scan shift mode|committed" \
		--entry "activity/mlse_top_virus.vcd.gz|four-state activity of the whole top over the +test=virus run|make virus-activity" \
		$(foreach map,$(IR_MAPS),--entry "ir_maps/$(notdir $(map))|static IR map, $(if $(findstring _before,$(map)),first grid,final grid)|committed, see runs/ir_grid.rst") \
		--entry "register_map.rst|ports and register map|committed"

# CHECKS
$(TILE)/floorplan.check: $(TILE)/7_placed.odb scripts/check_floorplan.tcl
	DEF=$(TILE)/7_placed.def openroad -no_splash -exit scripts/check_floorplan.tcl 2>&1 | grep -v '^\[INFO' | tee $@.log
	@mv $@.log $@

$(TILE)/equiv.stamp: $(TILE)/7_placed.odb $(TILE_RTL) tools/prove.sh FORCE
	$(stamp)
$(TILE)/equiv.pass: $(TILE)/equiv.stamp
	$(call prove,mlse_tile,$(TILE)/7_placed.v,$(TILE)/stages,$(TILE)/equiv,$(TILE_RTL))
	@touch $@

# Outline, Vt share and utilization of each level as routed.
$(TILE)/final.check: $(TILE)/9_route.odb scripts/check_final.tcl
	DEF=$(TILE)/9_route.def WIDTH=101.844 HEIGHT=203.688 MAX_AREA=20745 \
		openroad -no_splash -exit scripts/check_final.tcl 2>&1 | grep -v '^\[INFO' | tee $@.log
	@mv $@.log $@

$(TOP)/final.check: $(TOP)/final.odb $(TILE_LEF) scripts/check_final.tcl
	DEF=$(TOP)/final.def TILE_LEF=$(TILE_LEF) WIDTH=485.028 HEIGHT=426.330 MAX_AREA=206782 \
		openroad -no_splash -exit scripts/check_final.tcl 2>&1 | grep -v '^\[INFO' | tee $@.log
	@mv $@.log $@

# The placed tile's scan enable in shift mode: free, on its tree, and timed for setup and hold
# at every scan flop and clock gate.
$(TILE)/scan_enable.check: $(TILE)/7_placed.odb $(TILE_SHIFT_SDC) scripts/check_scan_enable.tcl
	DEF=$(TILE)/7_placed.def SDC=$(TILE_SHIFT_SDC) openroad -no_splash -exit scripts/check_scan_enable.tcl 2>&1 \
		| grep -v '^\[INFO\|^\[WARNING' | tee $@.log
	@mv $@.log $@

early-tile: $(TILE)/7_placed.odb
	signoff run signoff/mlse_tile.toml --early $(TILE)/7_placed.def

early-top: $(TOP)/synth.v $(TILE_LEF) $(TILE_LIB) $(TILE_VIEWS)/mlse_tile_tt.lib $(TILE_VIEWS)/mlse_tile_ff.lib
	signoff run signoff/mlse_top.toml --early $(TOP)/synth.v

# TARGETS
.PHONY: synth-tile synth-top units place-tile route-tile gds-tile picture early early-tile early-top \
	check-floorplan check-scan-enable check-final equiv-tile ci test check-model check-function handoff signoff \
	clean-flow

synth-tile: $(TILE)/synth.v
synth-top: $(TOP)/synth.v
units: $(TILE)/units/synth.v $(TOP)/units/synth.v
place-tile: $(TILE)/7_placed.odb
route-tile: $(TILE)/9_route.odb
gds-tile: $(TILE)/9_route.gds
picture: doc/img/mlse_tile_placed.png doc/img/mlse_tile.png
early: early-tile early-top
check-floorplan: $(TILE)/floorplan.check
check-scan-enable: $(TILE)/scan_enable.check
check-final: $(TILE)/final.check $(TOP)/final.check
equiv-tile: $(TILE)/equiv.pass

# CI runs the tile through global placement and its checks, the early sign-off of both
# levels, and the equivalence of the placed tile. Other checks join through CI_CHECKS.
CI_CHECKS += check-scan-enable
ci: place-tile check-floorplan early equiv-tile $(CI_CHECKS)

# FUNCTION CHECKS
# The bench on the RTL of both levels, its coverage, and the mutants that it must catch.
# Each level writes to its own folder, because a sign-off run empties the folder it is given,
# and each line of their output is marked with its level. The two levels run one after the
# other: the mutants check takes about 15 GB at the tile and 24 GB at the top, and a tile
# sign-off run beside the top's function run ran out of memory. The top's run is the longest
# job of the test target, so it goes first and gets the larger share of cores.
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
FUNCTION_JOBS_TOP ?= 8
FUNCTION_JOBS_TILE ?= 4

.PHONY: check-function-top check-function-tile
check-function:
	$(MAKE) check-function-top
	$(MAKE) check-function-tile

check-function-top:
	signoff run signoff/mlse_top.toml --only $(FUNCTION_CHECKS) -j $(FUNCTION_JOBS_TOP) \
		--out build/signoff/function-top 2>&1 | sed -u 's/^/mlse_top: /'

check-function-tile:
	signoff run signoff/mlse_tile.toml --only $(FUNCTION_CHECKS) -j $(FUNCTION_JOBS_TILE) \
		--out build/signoff/function-tile 2>&1 | sed -u 's/^/mlse_tile: /'

check-model:
	python3 -m pytest -q model scripts

# FORMAL PROOFS
# One proof file at a time, two of its tasks side by side. The prover exits non-zero when a
# task ends otherwise than its file expects, and an undecided proof is such an end.
.PHONY: proofs
proofs:
	rm -rf build/proofs
	mkdir -p build/proofs
	status=0; \
	for file in tb/*.sby; do \
		name=$$(basename $$file .sby); \
		sby -f -j 2 --prefix build/proofs/$$name $$file > build/proofs/$$name.log 2>&1 || status=1; \
		grep -E 'Elapsed clock time|DONE \(' build/proofs/$$name.log | sed 's/^SBY [0-9:]* //'; \
	done; \
	exit $$status

test: check-function check-model ci

# Every level from a clean build to GDS, then sign-off of the tile before the top (whose levels
# check and power read the tile's run), the project's own checks, and the hand-off views. One
# sign-off run at a time, because each needs most of the machine's memory. Both runs record
# their figures in runs/signoff.csv. The project's checks all run even when one fails, and
# make then fails at the end.
SIGNOFF_JOBS ?= 8
signoff:
	rm -rf $(TILE) $(TOP)
	$(MAKE) gds-tile tile-views gds-top
	signoff run signoff/mlse_tile.toml -j 4 --record
	signoff run signoff/mlse_top.toml -j $(SIGNOFF_JOBS) --record
	$(MAKE) -k check-floorplan check-top check-scan-enable check-final scan-tile scan-top flat-timing equiv-tile xcheck \
		crossing-timing ir-maps handoff

clean-flow:
	rm -rf $(TILE) $(TOP)
