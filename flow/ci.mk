# ============================================================================
# ci.mk  Continuous-integration targets of cooper-meq
# ============================================================================

CI_DIR = $(BUILD_DIR)/ci

.PHONY: ci ci-vectors ci-model ci-release ci-function ci-bench ci-tile ci-top
ci: ci-vectors ci-model ci-release ci-function ci-bench ci-tile ci-top

# Vectors and model
ci-vectors:
	rm -rf $(CI_DIR)/cases
	python3 model/gen_cases.py $(CI_DIR)/cases > /dev/null
	diff -r -x release_stubs $(CI_DIR)/cases tests/cases

ci-model:
	python3 -m unittest model/test_model.py

# The release script's verdict table, on stand-ins that judge nothing
ci-release: release-bad

# Function checks of both levels
ci-function:
	signoff run signoff/cooper_meq.toml --only lock,design,bench,coverage,mutants -j 6 --out $(CI_DIR)/function_top
	signoff run signoff/meq_tile.toml --only lock,design -j 6 --out $(CI_DIR)/function_tile

# Bench runs beyond sign-off's twelve
ci-bench:
	$(MAKE) bench BENCH_RUNS=restore_live BENCH_DIR=$(CI_DIR)/bench

# Tile through placement
ci-tile: place-tile
	signoff run signoff/meq_tile.toml --early $(TILE)/3_place.odb -j 4 --out $(CI_DIR)/early_tile
	$(MAKE) check-floorplan-tile check-floorplan-bad

# Top on its synthesized netlist, with early views of the placed tile
ci-top:
	$(MAKE) synth-top TILE_VIEW_STAGE=3_place
	signoff run signoff/cooper_meq.toml --early $(TOP)/1_synth.v -j 4 --out $(CI_DIR)/early_top
