# ============================================================================
# Makefile  Physical flow of cooper-meq, tile and top
# ============================================================================

BUILD_DIR  ?= build
NUM_CORES  ?= 8
RTL_DIR    ?= $(CURDIR)/rtl
FLOW_HOME  ?= /opt/orfs/flow

# DFFHQx4 has no scan twin, and the platform overwrites a DONT_USE_CELLS set
# in a design configuration, so the list is passed on make's command line.
# Synthesis also leaves SLVT out, because ABC then maps nearly half the cells
# to it against the specification's limit of 32%. Repair after placement may
# still use it.
DONT_USE_CELLS  = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
SYNTH_DONT_USE ?= $(DONT_USE_CELLS) *_ASAP7_75t_SL
SYNTH_ARGS     ?= -noabc

SHELL    = /bin/bash
OPENROAD = openroad -no_init -no_splash -exit -threads $(NUM_CORES)
SCRIPTS  = flow/scripts

TILE = $(BUILD_DIR)/meq_tile
TOP  = $(BUILD_DIR)/cooper_meq

.PHONY: all tile top FORCE
all: tile top
tile: report-tile views-tile gds-tile
top: report-top gds-top

# Rewrites the stamp $(1) with the hash of the files $(2) and the settings
# $(3) only when it changes, so the stage behind it runs on new content and
# never on a new date alone. A stamp lists the previous stage's stamp among
# its files and that stage's output among its prerequisites.
define stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo '$(3)'; } > $(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv -f $(1).new $(1); fi
endef

# Runs the OpenROAD stage script $(2) for level directory $(1), logged to
# logs/$(3).log, with the extra environment settings $(4).
define openroad_stage
	@mkdir -p $(1)/logs
	LEVEL_DIR=$(1) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE_CELLS)" $(4) \
	$(OPENROAD) $(2) 2>&1 | tee $(1)/logs/$(3).log; \
	test $${PIPESTATUS[0]} -eq 0
endef

COMMON = $(SCRIPTS)/load.tcl $(SCRIPTS)/kit.tcl

# ----------------------------------------------------------------------------
# meq_tile
# ----------------------------------------------------------------------------
TILE_ORFS    = $(abspath $(TILE))/orfs
TILE_RESULTS = $(TILE_ORFS)/results/asap7/meq_tile/base
TILE_MAKE    = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/meq_tile/config.mk \
               WORK_HOME=$(TILE_ORFS) RTL_DIR=$(RTL_DIR) NUM_CORES=$(NUM_CORES) \
               DONT_USE_CELLS="$(SYNTH_DONT_USE)" SYNTH_ARGS="$(SYNTH_ARGS)"
TILE_RTL     = $(RTL_DIR)/meq_pkg.sv $(RTL_DIR)/meq_clock_gate.sv $(sort $(wildcard $(RTL_DIR)/meq_tile*.sv))
TILE_VIEWS   = $(TILE)/meq_tile.lef $(TILE)/meq_tile_slow.lib $(TILE)/meq_tile_fast.lib \
               $(TILE)/meq_tile_typical.lib

.PHONY: synth-tile floorplan-tile pdn-tile scan-tile place-tile cts-tile route-tile final-tile gds-tile \
        report-tile views-tile
synth-tile:     $(TILE)/1_synth.v
floorplan-tile: $(TILE)/2_1_floorplan.odb
pdn-tile:       $(TILE)/2_2_pdn.odb
scan-tile:      $(TILE)/2_3_scan.odb
place-tile:     $(TILE)/3_place.odb
cts-tile:       $(TILE)/4_cts.odb
route-tile:     $(TILE)/5_route.odb
final-tile:     $(TILE)/6_final.odb
gds-tile:       $(TILE)/6_final.gds
report-tile:    $(TILE)/reports/3_place.done
views-tile:     $(TILE_VIEWS)

$(TILE)/1_synth.hash: FORCE
	$(call stamp,$@,$(TILE_RTL) flow/meq_tile/config.mk,$(SYNTH_DONT_USE) $(SYNTH_ARGS))
$(TILE)/1_synth.v: $(TILE)/1_synth.hash
	$(TILE_MAKE) clean_synth
	$(TILE_MAKE) $(TILE_RESULTS)/1_2_yosys.v
	cp $(TILE_RESULTS)/1_2_yosys.v $@
	cp $(TILE_ORFS)/reports/asap7/meq_tile/base/synth_stat.txt $(TILE)/1_synth_stat.txt

$(TILE)/2_1_floorplan.hash: $(TILE)/1_synth.v FORCE
	$(call stamp,$@,$(TILE)/1_synth.hash $(COMMON) $(SCRIPTS)/floorplan_tile.tcl,$(DONT_USE_CELLS))
$(TILE)/2_1_floorplan.odb: $(TILE)/2_1_floorplan.hash
	$(call openroad_stage,$(TILE),$(SCRIPTS)/floorplan_tile.tcl,2_1_floorplan)

$(TILE)/2_2_pdn.hash: $(TILE)/2_1_floorplan.odb FORCE
	$(call stamp,$@,$(TILE)/2_1_floorplan.hash $(COMMON) $(SCRIPTS)/pdn_tile.tcl,$(DONT_USE_CELLS))
$(TILE)/2_2_pdn.odb: $(TILE)/2_2_pdn.hash
	$(call openroad_stage,$(TILE),$(SCRIPTS)/pdn_tile.tcl,2_2_pdn)

$(TILE)/2_3_scan.hash: $(TILE)/2_2_pdn.odb FORCE
	$(call stamp,$@,$(TILE)/2_2_pdn.hash $(COMMON) $(SCRIPTS)/scan.tcl $(SCRIPTS)/scan_swap.tcl,$(DONT_USE_CELLS))
$(TILE)/2_3_scan.odb: $(TILE)/2_3_scan.hash
	$(call openroad_stage,$(TILE),$(SCRIPTS)/scan_swap.tcl,2_3_scan)

$(TILE)/3_place.hash: $(TILE)/2_3_scan.odb FORCE
	$(call stamp,$@,$(TILE)/2_3_scan.hash $(COMMON) $(SCRIPTS)/scan.tcl $(SCRIPTS)/place_tile.tcl constraints/meq_tile.sdc,$(DONT_USE_CELLS))
$(TILE)/3_place.odb: $(TILE)/3_place.hash
	$(call openroad_stage,$(TILE),$(SCRIPTS)/place_tile.tcl,3_place)

$(TILE)/4_cts.hash: $(TILE)/3_place.odb FORCE
	$(call stamp,$@,$(TILE)/3_place.hash $(SCRIPTS)/corners.tcl $(SCRIPTS)/cts_tile.tcl constraints/meq_tile.sdc,$(DONT_USE_CELLS))
$(TILE)/4_cts.odb: $(TILE)/4_cts.hash
	$(call openroad_stage,$(TILE),$(SCRIPTS)/cts_tile.tcl,4_cts)

$(TILE)/5_1_route.hash: $(TILE)/4_cts.odb FORCE
	$(call stamp,$@,$(TILE)/4_cts.hash $(COMMON) $(SCRIPTS)/route_tile.tcl,$(DONT_USE_CELLS))
$(TILE)/5_1_route.odb: $(TILE)/5_1_route.hash
	$(call openroad_stage,$(TILE),$(SCRIPTS)/route_tile.tcl,5_1_route)

# Parasitics of a routed database $(2), from a session of its own, as
# $(3), logged as $(4).
define extract_stage
	$(call openroad_stage,$(1),$(SCRIPTS)/extract.tcl,$(4),EXTRACT_INPUT=$(2) EXTRACT_OUTPUT=$(3))
endef

$(TILE)/5_1_route.spef: $(TILE)/5_1_route.odb $(SCRIPTS)/extract.tcl
	$(call extract_stage,$(TILE),$(TILE)/5_1_route.odb,$@,5_1_extract)

# Hold ECO on the routed tile with its extracted wires, then hold on the
# ECO's own extraction. The hold stage copies the ECO's database when it has
# nothing to repair, and the copy keeps its old date, so it is touched.
ECO_STEPS = $(SCRIPTS)/extract.tcl $(SCRIPTS)/corners.tcl $(SCRIPTS)/layers.tcl $(SCRIPTS)/eco_steps.tcl

$(TILE)/5_2_eco.hash: $(TILE)/5_1_route.spef FORCE
	$(call stamp,$@,$(TILE)/5_1_route.hash $(ECO_STEPS) $(SCRIPTS)/eco.tcl constraints/meq_tile.sdc,$(DONT_USE_CELLS))
$(TILE)/5_2_eco.odb: $(TILE)/5_2_eco.hash
	$(call openroad_stage,$(TILE),$(SCRIPTS)/eco.tcl,5_2_eco)
$(TILE)/5_2_eco.spef: $(TILE)/5_2_eco.odb $(SCRIPTS)/extract.tcl
	$(call extract_stage,$(TILE),$(TILE)/5_2_eco.odb,$@,5_2_extract)

$(TILE)/5_route.hash: $(TILE)/5_2_eco.spef FORCE
	$(call stamp,$@,$(TILE)/5_2_eco.hash $(ECO_STEPS) $(SCRIPTS)/eco_hold.tcl constraints/meq_tile.sdc,$(DONT_USE_CELLS))
$(TILE)/5_route.odb: $(TILE)/5_route.hash
	$(call openroad_stage,$(TILE),$(SCRIPTS)/eco_hold.tcl,5_3_hold)
	touch $@

$(TILE)/6_final.hash: $(TILE)/5_route.odb FORCE
	$(call stamp,$@,$(TILE)/5_route.hash $(COMMON) $(SCRIPTS)/final.tcl,$(DONT_USE_CELLS))
$(TILE)/6_final.odb: $(TILE)/6_final.hash
	$(call openroad_stage,$(TILE),$(SCRIPTS)/final.tcl,6_final)
$(TILE)/6_final.def: $(TILE)/6_final.odb

# The generated technology file names its LEFs relative to the DEF's
# folder, because KLayout reads them from there and otherwise drops the
# vias with only a warning.
TILE_GDS_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
                $(foreach flavour,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)

$(TILE)/6_final.gds: $(TILE)/6_final.def
	@mkdir -p $(TILE)/logs
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	    --output $(TILE)/meq_tile.lyt --lef-files $(TILE_GDS_LEFS) --reference-dir $(TILE)
	klayout -zz -rd design_name=meq_tile -rd in_def=$(TILE)/6_final.def \
	    -rd in_files="$(wildcard $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_*_220121a.gds)" \
	    -rd seal_file= -rd out_file=$@ -rd tech_file=$(TILE)/meq_tile.lyt -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(TILE)/logs/6_gds.log; \
	test $${PIPESTATUS[0]} -eq 0

$(TILE)/reports/3_place.hash: $(TILE)/3_place.odb FORCE
	$(call stamp,$@,$(TILE)/3_place.hash $(COMMON) $(SCRIPTS)/report.tcl $(SCRIPTS)/layout_image.py,$(DONT_USE_CELLS))
$(TILE)/reports/3_place.done: $(TILE)/reports/3_place.hash
	$(call openroad_stage,$(TILE),$(SCRIPTS)/report.tcl,report_3_place)
	touch $@

# Views for the top: the abstract and one timing model a corner, each from a
# session of its own.
$(TILE)/6_final.spef: $(TILE)/6_final.odb $(SCRIPTS)/extract.tcl
	$(call extract_stage,$(TILE),$(TILE)/6_final.odb,$@,6_extract)

# TILE_VIEW_STAGE is 6_final for the hand-off views, or 3_place for early
# views from the placed tile (ideal clock, placement parasitics), with which
# continuous integration synthesizes the top without routing the tile.
TILE_VIEW_STAGE ?= 6_final
ifeq ($(TILE_VIEW_STAGE),6_final)
TILE_VIEW_INPUT = $(TILE)/6_final.spef
else
TILE_VIEW_INPUT = $(TILE)/3_place.odb
endif

$(TILE)/views.hash: $(TILE_VIEW_INPUT) FORCE
	$(call stamp,$@,$(TILE)/$(TILE_VIEW_STAGE).hash $(COMMON) $(SCRIPTS)/extract.tcl $(SCRIPTS)/views_tile.tcl constraints/meq_tile.sdc,$(DONT_USE_CELLS) $(TILE_VIEW_STAGE))
$(TILE)/meq_tile.lef: $(TILE)/views.hash
	$(call openroad_stage,$(TILE),$(SCRIPTS)/views_tile.tcl,views_lef,TILE_VIEW=lef TILE_VIEW_STAGE=$(TILE_VIEW_STAGE))
$(TILE)/meq_tile_%.lib: $(TILE)/views.hash
	$(call openroad_stage,$(TILE),$(SCRIPTS)/views_tile.tcl,views_$*,TILE_VIEW=$* TILE_VIEW_STAGE=$(TILE_VIEW_STAGE))

# ----------------------------------------------------------------------------
# cooper_meq
# ----------------------------------------------------------------------------
TOP_ORFS    = $(abspath $(TOP))/orfs
TOP_RESULTS = $(TOP_ORFS)/results/asap7/cooper_meq/base
TOP_MAKE    = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/cooper_meq/config.mk \
              WORK_HOME=$(TOP_ORFS) RTL_DIR=$(RTL_DIR) NUM_CORES=$(NUM_CORES) \
              TILE_DIR=$(abspath $(TILE)) \
              DONT_USE_CELLS="$(SYNTH_DONT_USE)" SYNTH_ARGS="$(SYNTH_ARGS)"
TOP_RTL     = $(filter-out $(RTL_DIR)/meq_tile%,$(sort $(wildcard $(RTL_DIR)/*.sv)))

# SPINE_HEIGHT is the least spine height in um, 52 as planned or 64 where
# global routing overflows across the spine.
SPINE_HEIGHT ?= 52

# kit.tcl sources rc_estimate.tcl for the top alone, so the top's
# placement stamp names it, and every later stage follows by the chain of
# stamps.
#
# Target density of the top's global placement. At 0.60 (runs 20 to 23) the
# adaptation core's cells filled 55% to 67% of its 12.5 um bins after the
# tree stage, and run 22's detailed route still had 5,159 markers in its
# third pass, nearly all there (most on M2: end-of-line keep-outs, shorts).
# The spine's rows are about five times the top's cell area, and runs 12 to
# 16 placed at 0.45, whose detailed route converged.
TOP_PLACE_DENSITY ?= 0.45

.PHONY: synth-top floorplan-top pdn-top scan-top place-top groute-top report-top cts-top route-top \
        final-top gds-top
synth-top:     $(TOP)/1_synth.v
floorplan-top: $(TOP)/2_1_floorplan.odb
pdn-top:       $(TOP)/2_2_pdn.odb
scan-top:      $(TOP)/2_3_scan.odb
place-top:     $(TOP)/3_place.odb
groute-top:    $(TOP)/4_groute.odb
cts-top:       $(TOP)/4_cts.odb
route-top:     $(TOP)/5_route.odb
final-top:     $(TOP)/6_final.odb
gds-top:       $(TOP)/6_final.gds
report-top:    $(TOP)/reports/4_groute.done

$(TOP)/1_synth.hash: $(TILE_VIEWS) FORCE
	$(call stamp,$@,$(TOP_RTL) flow/cooper_meq/config.mk $(TILE_VIEWS),$(SYNTH_DONT_USE) $(SYNTH_ARGS))
$(TOP)/1_synth.v: $(TOP)/1_synth.hash
	$(TOP_MAKE) clean_synth
	$(TOP_MAKE) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_RESULTS)/1_2_yosys.v $@
	cp $(TOP_ORFS)/reports/asap7/cooper_meq/base/synth_stat.txt $(TOP)/1_synth_stat.txt

$(TOP)/2_1_floorplan.hash: $(TOP)/1_synth.v FORCE
	$(call stamp,$@,$(TOP)/1_synth.hash $(COMMON) $(SCRIPTS)/floorplan_top.tcl $(SCRIPTS)/pins_top.py,$(DONT_USE_CELLS) $(SPINE_HEIGHT))
$(TOP)/2_1_floorplan.odb: $(TOP)/2_1_floorplan.hash
	$(call openroad_stage,$(TOP),$(SCRIPTS)/floorplan_top.tcl,2_1_floorplan,SPINE_HEIGHT=$(SPINE_HEIGHT))

$(TOP)/2_2_pdn.hash: $(TOP)/2_1_floorplan.odb FORCE
	$(call stamp,$@,$(TOP)/2_1_floorplan.hash $(COMMON) $(SCRIPTS)/pdn_top.tcl,$(DONT_USE_CELLS))
$(TOP)/2_2_pdn.odb: $(TOP)/2_2_pdn.hash
	$(call openroad_stage,$(TOP),$(SCRIPTS)/pdn_top.tcl,2_2_pdn)

$(TOP)/2_3_scan.hash: $(TOP)/2_2_pdn.odb FORCE
	$(call stamp,$@,$(TOP)/2_2_pdn.hash $(COMMON) $(SCRIPTS)/scan.tcl $(SCRIPTS)/scan_swap.tcl,$(DONT_USE_CELLS))
$(TOP)/2_3_scan.odb: $(TOP)/2_3_scan.hash
	$(call openroad_stage,$(TOP),$(SCRIPTS)/scan_swap.tcl,2_3_scan)

$(TOP)/3_place.hash: $(TOP)/2_3_scan.odb FORCE
	$(call stamp,$@,$(TOP)/2_3_scan.hash $(COMMON) $(SCRIPTS)/rc_estimate.tcl $(SCRIPTS)/scan.tcl $(SCRIPTS)/place_top.tcl constraints/cooper_meq.sdc,$(DONT_USE_CELLS) $(TOP_PLACE_DENSITY))
$(TOP)/3_place.odb: $(TOP)/3_place.hash
	$(call openroad_stage,$(TOP),$(SCRIPTS)/place_top.tcl,3_place,PLACE_DENSITY=$(TOP_PLACE_DENSITY))

$(TOP)/4_groute.hash: $(TOP)/3_place.odb FORCE
	$(call stamp,$@,$(TOP)/3_place.hash $(COMMON) $(SCRIPTS)/groute_top.tcl,$(DONT_USE_CELLS))
$(TOP)/4_groute.odb: $(TOP)/4_groute.hash
	$(call openroad_stage,$(TOP),$(SCRIPTS)/groute_top.tcl,4_groute)

$(TOP)/4_cts.hash: $(TOP)/3_place.odb FORCE
	$(call stamp,$@,$(TOP)/3_place.hash $(SCRIPTS)/corners.tcl $(SCRIPTS)/cts_top.tcl constraints/cooper_meq.sdc,$(DONT_USE_CELLS))
$(TOP)/4_cts.odb: $(TOP)/4_cts.hash
	$(call openroad_stage,$(TOP),$(SCRIPTS)/cts_top.tcl,4_cts)

$(TOP)/5_1_groute.hash: $(TOP)/4_cts.odb FORCE
	$(call stamp,$@,$(TOP)/4_cts.hash $(SCRIPTS)/corners.tcl $(SCRIPTS)/layers.tcl $(SCRIPTS)/route_top.tcl,$(DONT_USE_CELLS))
$(TOP)/5_1_groute.odb: $(TOP)/5_1_groute.hash
	$(call openroad_stage,$(TOP),$(SCRIPTS)/route_top.tcl,5_1_groute)

$(TOP)/5_1_route.hash: $(TOP)/5_1_groute.odb FORCE
	$(call stamp,$@,$(TOP)/5_1_groute.hash $(SCRIPTS)/corners.tcl $(SCRIPTS)/droute_top.tcl,$(DONT_USE_CELLS))
$(TOP)/5_1_route.odb: $(TOP)/5_1_route.hash
	$(call openroad_stage,$(TOP),$(SCRIPTS)/droute_top.tcl,5_1_route)

$(TOP)/5_1_route.spef: $(TOP)/5_1_route.odb $(SCRIPTS)/extract.tcl
	$(call extract_stage,$(TOP),$(TOP)/5_1_route.odb,$@,5_1_extract)

# Setup and hold ECO on the routed top with its extracted wires, then hold
# on the ECO's own extraction
$(TOP)/5_2_eco.hash: $(TOP)/5_1_route.spef FORCE
	$(call stamp,$@,$(TOP)/5_1_route.hash $(ECO_STEPS) $(SCRIPTS)/eco.tcl $(SCRIPTS)/clock_balance.tcl constraints/cooper_meq.sdc,$(DONT_USE_CELLS))
$(TOP)/5_2_eco.odb: $(TOP)/5_2_eco.hash
	$(call openroad_stage,$(TOP),$(SCRIPTS)/eco.tcl,5_2_eco)
$(TOP)/5_2_eco.spef: $(TOP)/5_2_eco.odb $(SCRIPTS)/extract.tcl
	$(call extract_stage,$(TOP),$(TOP)/5_2_eco.odb,$@,5_2_extract)

$(TOP)/5_route.hash: $(TOP)/5_2_eco.spef FORCE
	$(call stamp,$@,$(TOP)/5_2_eco.hash $(ECO_STEPS) $(SCRIPTS)/eco_hold.tcl constraints/cooper_meq.sdc,$(DONT_USE_CELLS))
$(TOP)/5_route.odb: $(TOP)/5_route.hash
	$(call openroad_stage,$(TOP),$(SCRIPTS)/eco_hold.tcl,5_3_hold)
	touch $@

$(TOP)/6_final.hash: $(TOP)/5_route.odb FORCE
	$(call stamp,$@,$(TOP)/5_route.hash $(COMMON) $(SCRIPTS)/final.tcl,$(DONT_USE_CELLS))
$(TOP)/6_final.odb: $(TOP)/6_final.hash
	$(call openroad_stage,$(TOP),$(SCRIPTS)/final.tcl,6_final)
$(TOP)/6_final.def: $(TOP)/6_final.odb
$(TOP)/6_final.spef: $(TOP)/6_final.odb $(SCRIPTS)/extract.tcl
	$(call extract_stage,$(TOP),$(TOP)/6_final.odb,$@,6_extract)

# The tiles' layout comes from their GDS, and the SRAMs have none: they are
# black boxes of their abstract.
TOP_GDS_LEFS = $(TILE_GDS_LEFS) $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(abspath $(TILE))/meq_tile.lef

$(TOP)/6_final.gds: $(TOP)/6_final.def $(TILE)/6_final.gds
	@mkdir -p $(TOP)/logs
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	    --output $(TOP)/cooper_meq.lyt --lef-files $(TOP_GDS_LEFS) --reference-dir $(TOP)
	GDS_ALLOW_EMPTY=fakeram_256x64 klayout -zz -rd design_name=cooper_meq -rd in_def=$(TOP)/6_final.def \
	    -rd in_files="$(wildcard $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_*_220121a.gds) $(TILE)/6_final.gds" \
	    -rd seal_file= -rd out_file=$@ -rd tech_file=$(TOP)/cooper_meq.lyt -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(TOP)/logs/6_gds.log; \
	test $${PIPESTATUS[0]} -eq 0

$(TOP)/reports/3_place.hash: $(TOP)/3_place.odb FORCE
	$(call stamp,$@,$(TOP)/3_place.hash $(COMMON) $(SCRIPTS)/report.tcl $(SCRIPTS)/layout_image.py,$(DONT_USE_CELLS))
$(TOP)/reports/3_place.done: $(TOP)/reports/3_place.hash
	$(call openroad_stage,$(TOP),$(SCRIPTS)/report.tcl,report_3_place)
	touch $@

$(TOP)/reports/4_groute.hash: $(TOP)/4_groute.odb $(TOP)/reports/3_place.done FORCE
	$(call stamp,$@,$(TOP)/4_groute.hash $(COMMON) $(SCRIPTS)/congestion_image.tcl,$(DONT_USE_CELLS))
$(TOP)/reports/4_groute.done: $(TOP)/reports/4_groute.hash
	@mkdir -p $(TOP)/logs
	LEVEL_DIR=$(TOP) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE_CELLS)" QT_QPA_PLATFORM=offscreen \
	openroad -no_init -no_splash -gui -exit -threads $(NUM_CORES) $(SCRIPTS)/congestion_image.tcl \
	2>&1 | tee $(TOP)/logs/report_4_groute.log; test $${PIPESTATUS[0]} -eq 0
	touch $@

# ----------------------------------------------------------------------------
# Housekeeping
# ----------------------------------------------------------------------------
.PHONY: clean-tile clean-top
clean-tile:
	rm -rf $(TILE)
clean-top:
	rm -rf $(TOP)

# Release: both levels rebuilt, then every sign-off run and own check with
# one verdict a line (build/release/verdicts.txt), as in
# make signoff RUN=24. SIGNOFF_JOBS is the sign-off runs' job count.
SIGNOFF_JOBS ?= 4
.PHONY: signoff
signoff: tile top
	bash $(SCRIPTS)/release.sh $(BUILD_DIR) $(SIGNOFF_JOBS) $(RUN)

# Passes only if the release script fails when the top's sign-off run and
# the flat timing fail, with stand-ins for signoff and make
# (tests/cases/release_stubs) that build and judge nothing.
.PHONY: release-bad
release-bad:
	@mkdir -p $(BUILD_DIR)/release_bad
	! PATH=$(CURDIR)/tests/cases/release_stubs:$$PATH bash $(SCRIPTS)/release.sh $(BUILD_DIR)/release_bad 1 0 \
	    > $(BUILD_DIR)/release_bad.log 2>&1
	grep '^RELEASE CHECKS FAIL: 2 of 27 items failed' $(BUILD_DIR)/release_bad.log
	grep '^FAIL  signoff cooper_meq' $(BUILD_DIR)/release_bad/release/verdicts.txt
	grep '^FAIL  flat-timing ' $(BUILD_DIR)/release_bad/release/verdicts.txt

# Floorplan and scan checks
include flow/check.mk

# Continuous integration
include flow/ci.mk

# Scan shift and four-state simulations
include flow/sims.mk

# Feed points of the top's drop analysis, committed as
# signoff/cooper_meq.bumps.toml. The target writes them from the top's grid
# and fails if the committed file differs.
.PHONY: bump-sources
bump-sources: $(TOP)/2_2_pdn.odb
	$(call openroad_stage,$(TOP),$(SCRIPTS)/bump_sources.tcl,bump_sources,BUMPS_OUT=$(TOP)/bumps.toml)
	diff $(TOP)/bumps.toml signoff/cooper_meq.bumps.toml

# Hand-off views
include flow/views.mk

# Layout pictures
include flow/pictures.mk

# Global-route and placement estimates against the routed extraction of the
# top, on the worst 100 setup endpoints at SS
.PHONY: rc-correlation-top
rc-correlation-top: $(TOP)/5_1_groute.odb $(TOP)/5_1_route.spef
	$(call openroad_stage,$(TOP),$(SCRIPTS)/rc_correlation.tcl,rc_correlation)

# Testbench runs outside sign-off
include flow/bench.mk
