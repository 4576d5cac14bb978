# ============================================================================
# check.mk  Floorplan and scan checks of the placed levels
# ============================================================================

CHECK_THREADS = 4

# Runs check_floorplan.tcl on level directory $(1) with the extra environment
# settings $(2). The targets read the database as it stands and build
# nothing, so a level that was not placed fails.
define check_floorplan
	LEVEL_DIR=$(1) NUM_CORES=$(CHECK_THREADS) DONT_USE_CELLS="$(DONT_USE_CELLS)" $(2) \
	openroad -no_init -no_splash -exit -threads $(CHECK_THREADS) $(SCRIPTS)/check_floorplan.tcl
endef

.PHONY: check-floorplan-tile check-floorplan-top check-floorplan-bad check-floorplan-bad-top

# ----------------------------------------------------------------------------
# Placed levels
# ----------------------------------------------------------------------------
check-floorplan-tile:
	@mkdir -p $(TILE)/logs
	$(call check_floorplan,$(TILE)) 2>&1 | tee $(TILE)/logs/check_floorplan.log; \
	test $${PIPESTATUS[0]} -eq 0

check-floorplan-top:
	@mkdir -p $(TOP)/logs
	$(call check_floorplan,$(TOP)) 2>&1 | tee $(TOP)/logs/check_floorplan.log; \
	test $${PIPESTATUS[0]} -eq 0

# ----------------------------------------------------------------------------
# Damaged inputs
# ----------------------------------------------------------------------------
# Each passes only if the check exits with an error and fails on the damaged
# item.
check-floorplan-bad:
	@mkdir -p $(TILE)/logs
	! $(call check_floorplan,$(TILE),CHECK_FAULT=east_pin) > $(TILE)/logs/check_floorplan_bad.log 2>&1
	grep '^FAIL  pins on other edges' $(TILE)/logs/check_floorplan_bad.log
	grep '^FLOORPLAN CHECK FAIL' $(TILE)/logs/check_floorplan_bad.log

check-floorplan-bad-top:
	@mkdir -p $(TOP)/logs
	! $(call check_floorplan,$(TOP),CHECK_FAULT=tile_orientation) > $(TOP)/logs/check_floorplan_bad.log 2>&1
	grep '^FAIL  tile orientation' $(TOP)/logs/check_floorplan_bad.log
	grep '^FLOORPLAN CHECK FAIL' $(TOP)/logs/check_floorplan_bad.log

# ----------------------------------------------------------------------------
# Flat timing across the hierarchy
# ----------------------------------------------------------------------------
# Reads the final netlists and parasitics as they stand and builds nothing.
FLAT_DIR = $(BUILD_DIR)/flat_timing

.PHONY: flat-timing flat-timing-bad flat-timing-gate-bad
flat-timing:
	python3 $(SCRIPTS)/flat_timing.py --build $(BUILD_DIR) --out $(FLAT_DIR) --jobs 3

# Passes only if the check fails when one tile has no parasitics.
flat-timing-bad:
	! python3 $(SCRIPTS)/flat_timing.py --build $(BUILD_DIR) --out $(FLAT_DIR)_bad --jobs 1 \
	    --fault tile_without_spef > $(BUILD_DIR)/flat_timing_bad.log 2>&1
	grep '^FLAT TIMING FAIL: .*unannotated drivers' $(BUILD_DIR)/flat_timing_bad.log

# Passes only if the check fails when scan_en is held in shift, which leaves
# the registers behind the clock gates untimed.
flat-timing-gate-bad:
	! python3 $(SCRIPTS)/flat_timing.py --build $(BUILD_DIR) --out $(FLAT_DIR)_gate_bad --jobs 1 \
	    --fault scan_en_held > $(BUILD_DIR)/flat_timing_gate_bad.log 2>&1
	grep '^FLAT TIMING FAIL: shift_slow: [0-9]* of [0-9]* scan inputs timed' $(BUILD_DIR)/flat_timing_gate_bad.log

# ----------------------------------------------------------------------------
# Idle and half-load power shares
# ----------------------------------------------------------------------------
# Each runs signoff's power check three times on the level's final layout.
POWER_DIR = $(BUILD_DIR)/power_share

.PHONY: power-share-tile power-share-top power-share-bad
power-share-tile:
	python3 $(SCRIPTS)/power_share.py meq_tile --out $(POWER_DIR) --jobs 4 | tee $(BUILD_DIR)/power_share_tile.log; \
	test $${PIPESTATUS[0]} -eq 0

power-share-top:
	python3 $(SCRIPTS)/power_share.py cooper_meq --out $(POWER_DIR) --jobs 4 | tee $(BUILD_DIR)/power_share_top.log; \
	test $${PIPESTATUS[0]} -eq 0

# Passes only if the check fails when the full-load run stands in for the
# idle one. It reads the tile's reports of power-share-tile.
power-share-bad:
	! python3 $(SCRIPTS)/power_share.py meq_tile --out $(POWER_DIR) --reuse --fault full_load_as_idle \
	    > $(BUILD_DIR)/power_share_bad.log 2>&1
	grep '^idle .* FAIL$$' $(BUILD_DIR)/power_share_bad.log

# ----------------------------------------------------------------------------
# Threshold-voltage mix and clock gating of the final layouts
# ----------------------------------------------------------------------------
define check_cells
	LEVEL_DIR=$(1) NUM_CORES=$(CHECK_THREADS) DONT_USE_CELLS="$(DONT_USE_CELLS)" $(2) \
	openroad -no_init -no_splash -exit -threads $(CHECK_THREADS) $(SCRIPTS)/check_cells.tcl
endef

.PHONY: check-cells-tile check-cells-top check-cells-bad
check-cells-tile:
	@mkdir -p $(TILE)/logs
	$(call check_cells,$(TILE)) 2>&1 | tee $(TILE)/logs/check_cells.log; test $${PIPESTATUS[0]} -eq 0

check-cells-top:
	@mkdir -p $(TOP)/logs
	$(call check_cells,$(TOP)) 2>&1 | tee $(TOP)/logs/check_cells.log; test $${PIPESTATUS[0]} -eq 0

# Passes only if each injected fault fails its own item.
check-cells-bad:
	@mkdir -p $(TILE)/logs
	! $(call check_cells,$(TILE),CHECK_FAULT=slvt) > $(TILE)/logs/check_cells_slvt.log 2>&1
	grep '^FAIL  SLVT share' $(TILE)/logs/check_cells_slvt.log
	! $(call check_cells,$(TILE),CHECK_FAULT=ungated) > $(TILE)/logs/check_cells_ungated.log 2>&1
	grep '^FAIL  flops behind clock gates' $(TILE)/logs/check_cells_ungated.log
