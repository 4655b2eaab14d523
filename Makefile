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
TILE_ENV := RESULTS=$(TILE) NETLIST=$(TILE)/synth.v SDC=$(TILE_SDC)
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

$(TILE)/7_placed.stamp: $(TILE)/6_stitched.odb flow/tile/place.tcl $(TILE_SDC) FORCE
	$(stamp)
$(TILE)/7_placed.odb: $(TILE)/7_placed.stamp
	$(call tile_stage,place)
	@grep -E "^(worst slack|tns)" $(TILE)/logs/place.log

doc/img/mlse_tile_placed.png: $(TILE)/7_placed.odb scripts/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen DEF=$(TILE)/7_placed.def IMAGE=$@ openroad -no_splash -exit scripts/picture.tcl > $(TILE)/logs/picture.log 2>&1

# The stubs beside the tree's large buffers are drawn into the tree's database in place.
$(TILE)/8_cts.stamp: $(TILE)/7_placed.odb flow/tile/corners.tcl flow/tile/cts.tcl flow/tile/stubs.tcl $(TILE_SDC) FORCE
	$(stamp)
$(TILE)/8_cts.odb: $(TILE)/8_cts.stamp
	$(call tile_stage,cts)
	@grep -E "^(worst slack|tns)" $(TILE)/logs/cts.log
	$(call tile_stage,stubs)

$(TILE)/9_detailed.stamp: $(TILE)/8_cts.odb flow/tile/corners.tcl flow/tile/route.tcl $(TILE_SDC) FORCE
	$(stamp)
$(TILE)/9_detailed.odb: $(TILE)/9_detailed.stamp
	$(call tile_stage,route)
	@grep -E "^(worst slack|tns)" $(TILE)/logs/route.log
	@grep "DRT-0199" $(TILE)/logs/route.log | tail -1

$(TILE)/9_eco.stamp: $(TILE)/9_detailed.odb flow/tile/corners.tcl flow/tile/eco.tcl $(TILE_SDC) FORCE
	$(stamp)
$(TILE)/9_eco.odb: $(TILE)/9_eco.stamp
	$(call tile_stage,eco)
	@grep "DRT-0199" $(TILE)/logs/eco.log | tail -1

$(TILE)/9_route.stamp: $(TILE)/9_eco.odb flow/tile/corners.tcl flow/tile/finish.tcl $(TILE_SDC) FORCE
	$(stamp)
$(TILE)/9_route.odb: $(TILE)/9_route.stamp
	$(call tile_stage,finish)
	@grep -E "^(worst slack|tns)" $(TILE)/logs/finish.log

# GDS
# The routed DEF is streamed with the platform's layer map, and every cell keeps the kit's own
# layout as an instance.
PLATFORM := $(FLOW_HOME)/platforms/asap7
TILE_STREAM := $(PLATFORM)/KLayout/asap7.lyt $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavor,L R,$(PLATFORM)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef $(PLATFORM)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)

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

# The hand-off is release 1.2's: release 1.1's top with the ECO'd tile. Its top views are
# written from release 1.1's top database with the ECO'd tile's views.
HANDOFF := build/handoff
HANDOFF_TILE := build/mlse_tile_eco1
HANDOFF_TOP := build/mlse_top_eco1
HANDOFF_TILE_VIEWS := $(addprefix $(HANDOFF_TOP)/tile/,mlse_tile.lef mlse_tile_ss.lib mlse_tile_tt.lib mlse_tile_ff.lib)
ECO1_TOP_VIEWS := $(HANDOFF_TOP)/views
HANDOFF_TOP_VIEWS := $(addprefix $(ECO1_TOP_VIEWS)/,mlse_top.lef mlse_top_ss.lib mlse_top_tt.lib mlse_top_ff.lib)
ECO1_TOP_VIEW_ENV = RESULTS=$(TOP) VIEWS=$(ECO1_TOP_VIEWS) TILE_VIEWS=$(HANDOFF_TOP)/tile SDC=$(TOP_SDC)
$(ECO1_TOP_VIEWS)/mlse_top.lef $(ECO1_TOP_VIEWS)/mlse_top_ss.lib &: $(TOP)/final.odb $(HANDOFF_TOP)/tile/mlse_tile_ss.lib flow/top/views.tcl
	@mkdir -p $(HANDOFF_TOP)/logs
	CORNER=SS $(ECO1_TOP_VIEW_ENV) $(call place_and_route,flow/top/views.tcl,$(HANDOFF_TOP)/logs/views_ss.log)
$(ECO1_TOP_VIEWS)/mlse_top_tt.lib: $(TOP)/final.odb $(HANDOFF_TOP)/tile/mlse_tile_tt.lib flow/top/views.tcl
	CORNER=TT $(ECO1_TOP_VIEW_ENV) $(call place_and_route,flow/top/views.tcl,$(HANDOFF_TOP)/logs/views_tt.log)
$(ECO1_TOP_VIEWS)/mlse_top_ff.lib: $(TOP)/final.odb $(HANDOFF_TOP)/tile/mlse_tile_ff.lib flow/top/views.tcl
	CORNER=FF $(ECO1_TOP_VIEW_ENV) $(call place_and_route,flow/top/views.tcl,$(HANDOFF_TOP)/logs/views_ff.log)
IR_MAPS := $(foreach level,tile top,$(foreach net,VDD VSS,doc/img/ir_$(level)_$(net).png doc/img/ir_$(level)_$(net)_before.png))
CORNERS := ss tt ff

# The kit has one set of extraction rules, so each level's one SPEF is delivered under every
# corner's name, as sign-off reads it.
handoff: $(HANDOFF_TILE)/9_route.gds $(HANDOFF_TILE_VIEWS) $(HANDOFF_TOP)/final.gds $(HANDOFF_TOP_VIEWS) eco1-virus-activity \
		$(IR_MAPS) doc/interface.rst scripts/handoff_manifest.py
	@mkdir -p $(HANDOFF)/mlse_tile $(HANDOFF)/mlse_top $(HANDOFF)/ir_maps
	cp $(HANDOFF_TILE)/9_route.gds $(HANDOFF)/mlse_tile/mlse_tile.gds
	cp $(HANDOFF_TILE_VIEWS) $(HANDOFF)/mlse_tile/
	cp $(HANDOFF_TILE)/9_route.v $(HANDOFF)/mlse_tile/mlse_tile.v
	for corner in $(CORNERS); do cp $(HANDOFF_TILE)/9_route.spef $(HANDOFF)/mlse_tile/mlse_tile_$$corner.spef; done
	cp constraints/mlse_tile_func.sdc constraints/mlse_tile_shift.sdc $(HANDOFF)/mlse_tile/
	cp $(HANDOFF_TOP)/final.gds $(HANDOFF)/mlse_top/mlse_top.gds
	cp $(HANDOFF_TOP_VIEWS) $(HANDOFF)/mlse_top/
	cp $(TOP)/final.v $(HANDOFF)/mlse_top/mlse_top.v
	for corner in $(CORNERS); do cp $(TOP)/mlse_top.spef $(HANDOFF)/mlse_top/mlse_top_$$corner.spef; done
	cp constraints/mlse_top_func.sdc constraints/mlse_top_shift.sdc $(HANDOFF)/mlse_top/
	cp $(IR_MAPS) $(HANDOFF)/ir_maps/
	cp doc/interface.rst $(HANDOFF)/register_map.rst
	python3 scripts/handoff_manifest.py $(HANDOFF) --release "release 1.2, release 1.1 with ECO 1 (eco/eco1.patch applied, flow/tile/eco1.tcl on the routed tile)" \
		--entry "mlse_tile/mlse_tile.gds|tile layout, cells as the kit's own layouts|make eco1-tile" \
		--entry "mlse_tile/mlse_tile.lef|tile abstract|make eco1-tile" \
		$(foreach corner,$(CORNERS),--entry "mlse_tile/mlse_tile_$(corner).lib|tile timing view at $(corner)|make eco1-tile" \
		--entry "mlse_tile/mlse_tile_$(corner).spef|tile parasitics for $(corner)|make eco1-tile" \
		--entry "mlse_top/mlse_top_$(corner).lib|top timing view at $(corner)|make handoff" \
		--entry "mlse_top/mlse_top_$(corner).spef|top parasitics for $(corner), tiles as blocks|make gds-top eco1-top") \
		--entry "mlse_tile/mlse_tile.v|tile netlist as routed|make eco1-tile" \
		--entry "mlse_tile/mlse_tile_func.sdc|tile constraints, functional mode|committed" \
		--entry "mlse_tile/mlse_tile_shift.sdc|tile constraints, scan shift mode|committed" \
		--entry "mlse_top/mlse_top.gds|top layout with the tile's layout in its eight copies|make gds-top eco1-top" \
		--entry "mlse_top/mlse_top.lef|top abstract|make handoff" \
		--entry "mlse_top/mlse_top.v|top netlist as routed, tiles as blocks|make gds-top eco1-top" \
		--entry "mlse_top/mlse_top_func.sdc|top constraints, functional mode|committed" \
		--entry "mlse_top/mlse_top_shift.sdc|top constraints, scan shift mode|committed" \
		--entry "activity/mlse_top_virus.vcd.gz|four-state activity of the whole top over the +test=virus run, patched RTL|make eco1-virus-activity" \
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

early-tile: $(TILE)/7_placed.odb
	signoff run signoff/mlse_tile.toml --early $(TILE)/7_placed.def

early-top: $(TOP)/synth.v $(TILE_LEF) $(TILE_LIB) $(TILE_VIEWS)/mlse_tile_tt.lib $(TILE_VIEWS)/mlse_tile_ff.lib
	signoff run signoff/mlse_top.toml --early $(TOP)/synth.v

# TARGETS
.PHONY: synth-tile synth-top units place-tile route-tile gds-tile picture early early-tile early-top \
	check-floorplan check-final equiv-tile ci test check-model check-function handoff signoff clean-flow

synth-tile: $(TILE)/synth.v
synth-top: $(TOP)/synth.v
units: $(TILE)/units/synth.v $(TOP)/units/synth.v
place-tile: $(TILE)/7_placed.odb
route-tile: $(TILE)/9_route.odb
gds-tile: $(TILE)/9_route.gds
picture: doc/img/mlse_tile_placed.png doc/img/mlse_tile.png
early: early-tile early-top
check-floorplan: $(TILE)/floorplan.check
check-final: $(TILE)/final.check $(TOP)/final.check
equiv-tile: $(TILE)/equiv.pass

# CI runs the tile through global placement and its checks, the early sign-off of both
# levels, and the equivalence of the placed tile. Other checks join through CI_CHECKS.
ci: place-tile check-floorplan early equiv-tile $(CI_CHECKS)

# FUNCTION CHECKS
# The bench on the RTL of both levels, its coverage, and the mutants that it must catch.
# Each level writes to its own folder, because a sign-off run empties the folder it is given.
# The two levels run side by side, and each line of their output is marked with its level.
# The top's run is the longest job of the test target, since its coverage check builds the
# whole block twice in one thread, so it is named first and gets the larger share of cores.
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
FUNCTION_JOBS_TOP ?= 8
FUNCTION_JOBS_TILE ?= 4

.PHONY: check-function-top check-function-tile
check-function: check-function-top check-function-tile

check-function-top:
	signoff run signoff/mlse_top.toml --only $(FUNCTION_CHECKS) -j $(FUNCTION_JOBS_TOP) \
		--out build/signoff/function-top 2>&1 | sed -u 's/^/mlse_top: /'

check-function-tile:
	signoff run signoff/mlse_tile.toml --only $(FUNCTION_CHECKS) -j $(FUNCTION_JOBS_TILE) \
		--out build/signoff/function-tile 2>&1 | sed -u 's/^/mlse_tile: /'

check-model:
	python3 -m pytest -q model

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

test: check-function check-function-eco1 check-model check-model-eco1 ci

# Every level from a clean build to GDS, release 1.1's databases first and then ECO 1 at both
# levels, then sign-off of the ECO'd tile before the ECO'd top (whose levels check and power read
# the tile's run), the project's own checks on the ECO'd design, and the hand-off views. One
# sign-off run at a time, because each needs most of the machine's memory. Both runs record
# their figures in runs/signoff.csv.
SIGNOFF_JOBS ?= 8
signoff:
	rm -rf $(TILE) $(TOP) $(ECO1) $(ECO1).stamp $(ECO1_TILE) $(ECO1_TOP)
	$(MAKE) gds-tile tile-views gds-top
	$(MAKE) eco1-top
	signoff run signoff/mlse_tile_eco1.toml -j 4 --record
	signoff run signoff/mlse_top_eco1.toml -j $(SIGNOFF_JOBS) --record
	$(MAKE) check-floorplan check-top eco1-check-final eco1-top-unchanged eco1-scan eco1-scan-top eco1-flat-timing eco1-patch-paths eco1-equiv \
		eco1-xcheck ir-maps handoff

# Release 1.1's own configurations on the base databases, which make signoff has built. Each
# run keeps its default folder: the top's levels and power checks read the tile's run in
# build/signoff/mlse_tile.
signoff-base:
	signoff run signoff/mlse_tile.toml -j 4
	signoff run signoff/mlse_top.toml -j $(SIGNOFF_JOBS)

clean-flow:
	rm -rf $(TILE) $(TOP)

# ECO 1
# Release 1.1's databases stay as its own RTL and scripts build them. The ECO's RTL, model,
# specification and tests are one patch, applied to a copy of the tree, and its layout is a
# stage on release 1.1's routed tile. The top keeps release 1.1's netlist and layout, and takes
# the ECO'd tile's layout and views.
ECO1 := build/eco1
ECO1_TILE := build/mlse_tile_eco1
ECO1_TOP := build/mlse_top_eco1
ECO1_TILE_VIEWS := $(ECO1_TOP)/tile
ECO1_SOURCES := $(sort $(wildcard rtl/*.sv tb/* tests/cases/* model/*.py doc/*.rst designs/*.json)) design.json

$(ECO1).stamp: eco/eco1.patch $(ECO1_SOURCES) FORCE
	$(stamp)

# The patched tree is made beside the copy, and only files whose content differs replace their
# old copies, each by a rename, so that a sign-off run reading the copy never finds it gone.
$(ECO1)/applied: $(ECO1).stamp
	rm -rf $(ECO1).new
	mkdir -p $(ECO1).new $(ECO1)
	cp -r rtl tb tests model doc designs design.json $(ECO1).new/
	patch -s -d $(ECO1).new -p1 --no-backup-if-mismatch < eco/eco1.patch
	cd $(ECO1).new && find . -type f | while read -r file; do \
		cmp -s "$$file" "$(abspath $(ECO1))/$$file" && continue; \
		mkdir -p "$(abspath $(ECO1))/$$(dirname "$$file")"; \
		cp "$$file" "$(abspath $(ECO1))/$$file.part" && mv "$(abspath $(ECO1))/$$file.part" "$(abspath $(ECO1))/$$file"; \
	done
	rm -rf $(ECO1).new
	touch $@

$(ECO1_TILE)/synth.stamp: $(ECO1)/applied $(TILE_SDC) tools/synth.tcl tools/flow.mk FORCE
	@mkdir -p $(ECO1_TILE)/logs
	@cat $(addprefix $(ECO1)/,$(TILE_RTL)) $(filter-out $(ECO1)/applied FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(ECO1_TILE)/synth.v: $(ECO1_TILE)/synth.stamp
	$(call synthesize,mlse_tile,$(ECO1_TILE),$(TILE_SDC),$(addprefix $(ECO1)/,$(TILE_RTL)),-keep mlse_engine)

# The cones of the error counts and of the new nearest-target registers, cut at registers.
CELL_LEF_LR := $(foreach flavor,L R,$(PLATFORM)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)
$(ECO1_TILE)/edits.tcl: $(ECO1_TILE)/synth.v $(TILE)/synth.v scripts/eco_cones.py
	python3 scripts/eco_cones.py $(ECO1_TILE)/synth.v $(TILE)/synth.v --lef $(CELL_LEF_LR) \
		--target 'u_exchange\.error_count\[' 'u_slicer\.nearest\[' --prefix eco1_ --out $@ | tee $(ECO1_TILE)/logs/cones.log

$(ECO1_TILE)/9_eco.stamp: $(ECO1_TILE)/edits.tcl $(TILE)/9_route.odb flow/tile/corners.tcl flow/tile/eco1.tcl \
		flow/tile/eco1_slvt.tcl $(TILE_SDC) tools/flow.mk FORCE
	$(stamp)
$(ECO1_TILE)/9_eco.odb: $(ECO1_TILE)/9_eco.stamp
	RESULTS=$(ECO1_TILE) BASE=$(TILE) EDITS=$(ECO1_TILE)/edits.tcl SDC=$(TILE_SDC) REPAIR_OPTIONS="$(ECO_REPAIR_OPTIONS)" \
		$(call place_and_route,flow/tile/eco1.tcl,$(ECO1_TILE)/logs/eco1.log)
	@grep -E "^eco1: [0-9]|DRT-0199" $(ECO1_TILE)/logs/eco1.log | tail -6

$(ECO1_TILE)/9_route.stamp: $(ECO1_TILE)/9_eco.odb flow/tile/corners.tcl flow/tile/eco1_slvt.tcl flow/tile/eco1_finish.tcl \
		$(TILE_SDC) FORCE
	$(stamp)
$(ECO1_TILE)/9_route.odb: $(ECO1_TILE)/9_route.stamp
	RESULTS=$(ECO1_TILE) SDC=$(TILE_SDC) $(call place_and_route,flow/tile/eco1_finish.tcl,$(ECO1_TILE)/logs/finish.log)
	@grep -E "^(worst slack|tns)" $(ECO1_TILE)/logs/finish.log

# The ECO'd tile has SLVT gates from the threshold swap, so its stream takes their cells too.
ECO1_TILE_STREAM := $(TILE_STREAM) $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds
$(ECO1_TILE)/9_route.gds: $(ECO1_TILE)/9_route.odb flow/tile/gds.py
	python3 flow/tile/gds.py $(ECO1_TILE)/9_route.def $@ $(ECO1_TILE_STREAM) > $(ECO1_TILE)/logs/gds.log 2>&1 || { tail -5 $(ECO1_TILE)/logs/gds.log; false; }

# VIEWS OF THE ECO'D TILE
ECO1_VIEW_ENV = RESULTS=$(ECO1_TILE) VIEWS=$(ECO1_TILE_VIEWS) SDC=$(TILE_SDC)
$(ECO1_TILE_VIEWS)/mlse_tile.lef $(ECO1_TILE_VIEWS)/mlse_tile_ss.lib &: $(ECO1_TILE)/9_route.odb flow/tile/views.tcl flow/tile/eco1_views.tcl flow/tile/eco1_slvt.tcl
	@mkdir -p $(ECO1_TILE_VIEWS)
	CORNER=SS $(ECO1_VIEW_ENV) $(call place_and_route,flow/tile/eco1_views.tcl,$(ECO1_TILE)/logs/views_ss.log)
$(ECO1_TILE_VIEWS)/mlse_tile_tt.lib: $(ECO1_TILE)/9_route.odb flow/tile/views.tcl flow/tile/eco1_views.tcl flow/tile/eco1_slvt.tcl
	@mkdir -p $(ECO1_TILE_VIEWS)
	CORNER=TT $(ECO1_VIEW_ENV) $(call place_and_route,flow/tile/eco1_views.tcl,$(ECO1_TILE)/logs/views_tt.log)
$(ECO1_TILE_VIEWS)/mlse_tile_ff.lib: $(ECO1_TILE)/9_route.odb flow/tile/views.tcl flow/tile/eco1_views.tcl flow/tile/eco1_slvt.tcl
	@mkdir -p $(ECO1_TILE_VIEWS)
	CORNER=FF $(ECO1_VIEW_ENV) $(call place_and_route,flow/tile/eco1_views.tcl,$(ECO1_TILE)/logs/views_ff.log)
ECO1_TILE_VIEW_FILES := $(addprefix $(ECO1_TILE_VIEWS)/,mlse_tile.lef mlse_tile_ss.lib mlse_tile_tt.lib mlse_tile_ff.lib)

# THE TOP WITH THE ECO'D TILE
# Release 1.1's top database is streamed again with the ECO'd tile's layout in its copies.
ECO1_TOP_STREAM := $(TILE_STREAM) $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds $(abspath $(ECO1_TILE_VIEWS)/mlse_tile.lef $(ECO1_TILE)/9_route.gds)
# The ECO'd top's DEF is release 1.1's, copied, so that the frozen check has a start of its own.
$(ECO1_TOP)/final.def: $(TOP)/final.def
	@mkdir -p $(ECO1_TOP)/logs
	cp $< $@
$(ECO1_TOP)/final.gds: $(ECO1_TOP)/final.def $(ECO1_TILE)/9_route.gds $(ECO1_TILE_VIEWS)/mlse_tile.lef flow/tile/gds.py
	@mkdir -p $(ECO1_TOP)/logs
	python3 flow/tile/gds.py $(ECO1_TOP)/final.def $@ $(ECO1_TOP_STREAM) > $(ECO1_TOP)/logs/gds.log 2>&1 || { tail -5 $(ECO1_TOP)/logs/gds.log; false; }

# Flat timing of release 1.1's top with every copy of the ECO'd tile.
ECO1_FLAT_ENV = TOP_NETLIST=$(TOP)/final.v TOP_SPEF=$(TOP)/mlse_top.spef TILE_NETLIST=$(ECO1_TILE)/9_route.v \
	TILE_SPEF=$(ECO1_TILE)/9_route.spef
$(ECO1_TOP)/flat_%.check: $(TOP)/final.v $(TOP)/mlse_top.spef $(ECO1_TILE)/9_route.odb scripts/flat_timing.tcl \
		constraints/mlse_top_%.sdc
	@mkdir -p $(ECO1_TOP)/logs
	MODE=$* SDC=constraints/mlse_top_$*.sdc $(ECO1_FLAT_ENV) $(call place_and_route,scripts/flat_timing.tcl,$(ECO1_TOP)/logs/flat_$*.log)
	@grep -E "^(pass|FAIL)" $(ECO1_TOP)/logs/flat_$*.log | tee $@

# ECO 1's own paths, flat, in both modes: 100 error-count and 80 nearest-target registers a tile.
ECO1_PATCH_ENV = $(ECO1_FLAT_ENV) SETUP_MIN=20 HOLD_MIN=8 REGISTERS_PER_TILE=180
$(ECO1_TOP)/patch_%.check: $(TOP)/final.v $(TOP)/mlse_top.spef $(ECO1_TILE)/9_route.odb scripts/patch_paths.tcl \
		constraints/mlse_top_%.sdc
	@mkdir -p $(ECO1_TOP)/logs
	MODE=$* SDC=constraints/mlse_top_$*.sdc $(ECO1_PATCH_ENV) $(call place_and_route,scripts/patch_paths.tcl,$(ECO1_TOP)/logs/patch_$*.log)
	@grep -E "^(pass|FAIL)" $(ECO1_TOP)/logs/patch_$*.log | tee $@
eco1-patch-paths: $(ECO1_TOP)/patch_func.check $(ECO1_TOP)/patch_shift.check

.PHONY: eco1-patch-paths eco1-reroute-trial eco1-top-unchanged eco1-virus-activity signoff-base eco1-check-final eco1-scan-top eco1-equiv check-model-eco1 eco1-xcheck eco1-frozen eco1-apply eco1-tile eco1-top eco1-flat-timing eco1-scan check-function-eco1
eco1-apply: $(ECO1)/applied
eco1-tile: $(ECO1_TILE)/9_route.gds $(ECO1_TILE_VIEW_FILES)
eco1-top: eco1-tile $(ECO1_TOP)/final.gds
eco1-flat-timing: $(ECO1_TOP)/flat_func.check $(ECO1_TOP)/flat_shift.check
eco1-scan:
	$(MAKE) scan-tile SCAN_TILE_NETLIST=$(ECO1_TILE)/9_route.v SCAN_OUT=build/scan_eco1

# The patched tile's bench, as CI runs it.
check-function-eco1: $(ECO1)/applied
	signoff run signoff/mlse_tile_eco1.toml --only lock,design,bench -j $(FUNCTION_JOBS_TILE) \
		--out build/signoff/function-tile-eco1 2>&1 | sed -u 's/^/mlse_tile_eco1: /'

# The frozen table of the ECO'd tile lists the cells that the ECO removed.
eco1-frozen: $(ECO1_TILE)/9_eco.odb scripts/eco_frozen.py
	python3 scripts/eco_frozen.py $(ECO1_TILE)/removed.txt --start build/mlse_tile/9_route.def \
		--out signoff/mlse_tile_eco1.removed.toml

# The four-state reset run on the patched RTL.
eco1-xcheck: $(ECO1)/applied
	$(MAKE) xcheck SIM_RTL="$(ECO1_SIM_RTL)" SIM_OUT=build/sim_eco1

# The patched model's tests.
check-model-eco1: $(ECO1)/applied
	python3 -m pytest -q $(ECO1)/model

# The tile's own equivalence script, on the ECO'd tile against the patched RTL.
$(ECO1_TILE)/equiv.pass: $(ECO1_TILE)/9_route.odb tools/prove.sh
	FLAVORS="L R SL" $(call prove,mlse_tile,$(ECO1_TILE)/9_route.v,$(ECO1_TILE)/stages,$(ECO1_TILE)/equiv,$(addprefix $(ECO1)/,$(TILE_RTL)))
	@touch $@
eco1-equiv: $(ECO1_TILE)/equiv.pass

# Outline, Vt share and utilization of the ECO'd tile, and scan shift through the top's chains
# with the ECO'd tile in every copy.
$(ECO1_TILE)/final.check: $(ECO1_TILE)/9_route.odb scripts/check_final.tcl
	DEF=$(ECO1_TILE)/9_route.def WIDTH=101.844 HEIGHT=203.688 MAX_AREA=20745 \
		openroad -no_splash -exit scripts/check_final.tcl 2>&1 | grep -v '^\[INFO' | tee $@.log
	@mv $@.log $@
eco1-check-final: $(ECO1_TILE)/final.check $(TOP)/final.check
eco1-scan-top:
	$(MAKE) scan-top SCAN_TILE_NETLIST=$(ECO1_TILE)/9_route.v SCAN_OUT=build/scan_eco1

# The virus activity of the patched RTL for the hand-off.
ECO1_SIM_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/mlse_top_eco1.json"))["files"]))')
eco1-virus-activity: $(ECO1)/applied
	$(MAKE) virus-activity SIM_RTL="$(ECO1_SIM_RTL)" ACTIVITY_TREE=$(ECO1) ACTIVITY_OUT=build/sim_eco1/activity

# Where the ECO changed the tile: its own cells red, the threshold swap's SLVT gates blue.
ECO1_MAP_LEF := $(foreach flavor,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)
doc/img/mlse_tile_eco1.png: $(ECO1_TILE)/9_route.odb scripts/eco_map.py scripts/ir_map.py
	python3 scripts/eco_map.py $(ECO1_TILE)/9_route.def $@ --lef $(ECO1_MAP_LEF) --names 'u_slicer\.nearest' \
		--title "MLSE_TILE ECO 1"
eco1-map: doc/img/mlse_tile_eco1.png

# The ECO leaves the top's layout as release 1.1 routed it. Sign-off's frozen check refuses a
# start equal to the final layout, so this comparison stands in for it.
eco1-top-unchanged: $(ECO1_TOP)/final.def $(TOP)/final.def
	cmp $(TOP)/final.def $(ECO1_TOP)/final.def && echo "top layout unchanged: $(ECO1_TOP)/final.def equals $(TOP)/final.def"

# The same proofs on the patched copy of ECO 1.
.PHONY: proofs-eco1 eco1-map
proofs-eco1: $(ECO1)/applied
	rm -rf build/proofs-eco1
	mkdir -p build/proofs-eco1
	status=0; \
	for file in $(ECO1)/tb/*.sby; do \
		name=$$(basename $$file .sby); \
		(cd $(ECO1) && sby -f -j 2 --prefix $(abspath build/proofs-eco1)/$$name tb/$$name.sby) \
			> build/proofs-eco1/$$name.log 2>&1 || status=1; \
		grep -E 'Elapsed clock time|DONE \(' build/proofs-eco1/$$name.log | sed 's/^SBY [0-9:]* //'; \
	done; \
	exit $$status

# TRIAL: ROUTING AGAIN AFTER THE ECO
# Not part of the flow (runs/eco1.rst, "Routing again after the ECO"). It times release 1.1's and
# the ECO'd tile on their own extracted wires, takes the endpoints outside the patch that lost
# slack, and routes again, on the ECO's routed database, the clock nets that the ECO routed
# (variant clocks), those and the routed nets coupled to the endpoints' paths in the ECO'd
# tile's sign-off extraction (variant coupled), and the same with wider clock nets (variant
# wide). Needs the ECO'd tile's sign-off run. Four threads each: make -j 3 eco1-reroute-trial.
ECO1_TRIAL := build/eco1_trial
ECO1_TRIAL_SPEF := build/signoff/mlse_tile_eco1/parasitics/SS.spef
trial_run = RESULTS=$(ECO1_TILE) SDC=$(TILE_SDC) $(call place_and_route,flow/tile/reroute_trial.tcl,$(1))
$(ECO1_TRIAL)/ends_base.txt $(ECO1_TRIAL)/ends_eco.txt $(ECO1_TRIAL)/paths.txt $(ECO1_TRIAL)/reroute_%/ends.txt: THREADS = 4
# The trial reads the routed databases as they stand and builds none of them.
trial_need = @for file in $(1); do test -f $$file || { echo "$$file is missing: run make signoff first"; exit 1; }; done
$(ECO1_TRIAL)/ends_base.txt: flow/tile/reroute_trial.tcl
	$(call trial_need,$(TILE)/9_route.odb $(TILE)/9_route.spef)
	@mkdir -p $(ECO1_TRIAL)
	MODE=endpoints DB=$(TILE)/9_route.odb SPEF=$(TILE)/9_route.spef OUT=$@ $(call trial_run,$(ECO1_TRIAL)/ends_base.log)
$(ECO1_TRIAL)/ends_eco.txt: flow/tile/reroute_trial.tcl
	$(call trial_need,$(ECO1_TILE)/9_route.odb $(ECO1_TILE)/9_route.spef $(ECO1_TILE)/9_eco.odb)
	@mkdir -p $(ECO1_TRIAL)
	MODE=endpoints DB=$(ECO1_TILE)/9_route.odb SPEF=$(ECO1_TILE)/9_route.spef OUT=$@ $(call trial_run,$(ECO1_TRIAL)/ends_eco.log)
$(ECO1_TRIAL)/victims.txt: $(ECO1_TRIAL)/ends_base.txt $(ECO1_TRIAL)/ends_eco.txt scripts/endpoint_drops.py
	python3 scripts/endpoint_drops.py $(ECO1_TRIAL)/ends_base.txt $(ECO1_TRIAL)/ends_eco.txt 15 $@
$(ECO1_TRIAL)/paths.txt: $(ECO1_TRIAL)/victims.txt
	MODE=paths DB=$(ECO1_TILE)/9_route.odb SPEF=$(ECO1_TILE)/9_route.spef ENDPOINTS=$< OUT=$@ \
		$(call trial_run,$(ECO1_TRIAL)/paths.log)
$(ECO1_TRIAL)/coupled.txt $(ECO1_TRIAL)/clocks.txt &: $(ECO1_TRIAL)/paths.txt scripts/coupling.py
	$(call trial_need,$(ECO1_TRIAL_SPEF) $(TILE)/9_route.def $(ECO1_TILE)/9_route.def)
	python3 scripts/coupling.py $< $(TILE)/9_route.def $(ECO1_TILE)/9_route.def $(ECO1_TRIAL_SPEF) 0.05 \
		$(ECO1_TRIAL)/coupled.txt $(ECO1_TRIAL)/clocks.txt
trial_variant = $(if $(filter clocks,$(1)),AGGRESSORS= WIDE=0,AGGRESSORS=$(ECO1_TRIAL)/coupled.txt WIDE=$(if $(filter wide,$(1)),1,0))
$(ECO1_TRIAL)/reroute_%/ends.txt: $(ECO1_TRIAL)/coupled.txt $(ECO1_TRIAL)/clocks.txt
	@mkdir -p $(@D)
	MODE=reroute DB=$(ECO1_TILE)/9_eco.odb CLOCK_NETS=$(ECO1_TRIAL)/clocks.txt $(call trial_variant,$*) OUT=$(@D) \
		$(call trial_run,$(@D)/run.log)
eco1-reroute-trial: $(ECO1_TRIAL)/reroute_clocks/ends.txt $(ECO1_TRIAL)/reroute_coupled/ends.txt $(ECO1_TRIAL)/reroute_wide/ends.txt
	for variant in clocks coupled wide; do \
		echo "== $$variant: $$(grep -E '^trial:' $(ECO1_TRIAL)/reroute_$$variant/run.log)"; \
		python3 scripts/endpoint_drops.py $(ECO1_TRIAL)/ends_base.txt $(ECO1_TRIAL)/reroute_$$variant/ends.txt 15; \
	done
