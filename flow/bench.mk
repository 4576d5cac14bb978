# ============================================================================
# bench.mk  Testbench runs outside sign-off, on any RTL folder
# ============================================================================

BENCH_THREADS = 4
BENCH_DIR    ?= $(BUILD_DIR)/bench
BENCH_RUNS   ?= workload half_load idle update_delay core_reset cfg_reset cold_start auto_save \
                rails registers rounding noise_start restore_live
BENCH_PERIOD  = 0.888889

VERILATOR_BENCH = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                  -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -j $(BENCH_THREADS)

# Order of design.json
BENCH_RTL = $(addprefix $(RTL_DIR)/,meq_pkg.sv meq_clock_gate.sv meq_sync.sv meq_sram.sv) \
            $(sort $(wildcard $(RTL_DIR)/meq_tile*.sv)) $(sort $(wildcard $(RTL_DIR)/meq_adapt*.sv)) \
            $(sort $(wildcard $(RTL_DIR)/meq_noise*.sv)) \
            $(addprefix $(RTL_DIR)/,meq_reset.sv meq_reset_stage.sv meq_cfg_port.sv meq_regfile.sv \
              meq_snapshot.sv meq_distribute.sv meq_collect.sv cooper_meq.sv)
GATING_RTL = $(addprefix $(RTL_DIR)/,meq_pkg.sv meq_clock_gate.sv) $(sort $(wildcard $(RTL_DIR)/meq_tile*.sv))
CELL_MODELS = tb/models/ICGx2_ASAP7_75t_L.sv

.PHONY: bench gating-sim gating-sim-bad

# ----------------------------------------------------------------------------
# Top-level bench
# ----------------------------------------------------------------------------
# A run passes when its last line before Verilator's own report is BENCH
# PASS. RTL_DIR takes a mutated copy of rtl/ as well.
bench:
	@mkdir -p $(BENCH_DIR)
	$(VERILATOR_BENCH) --Mdir $(BENCH_DIR)/obj --top-module cooper_meq_tb -o bench \
	  $(CELL_MODELS) $(BENCH_RTL) tb/models/fakeram_256x64.sv tb/cooper_meq_tb.sv \
	  > $(BENCH_DIR)/build.log 2>&1 || { tail -20 $(BENCH_DIR)/build.log; exit 1; }
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  $(BENCH_DIR)/obj/bench +test=$$run +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$$run.log 2>&1; \
	  if [ "$$(grep -v '^- ' $(BENCH_DIR)/$$run.log | tail -n 1)" = "BENCH PASS" ] && \
	     ! grep -q 'BENCH FAIL' $(BENCH_DIR)/$$run.log; then \
	    echo "PASS  $$run"; \
	  else \
	    echo "FAIL  $$run"; grep -m 3 '^ERROR' $(BENCH_DIR)/$$run.log; failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Tile clock gating
# ----------------------------------------------------------------------------
# The tile bench watches the gated clocks inside the tile, which sign-off's
# benches may not reach, so it runs here and not under signoff.
gating-sim:
	@mkdir -p $(BENCH_DIR)
	$(VERILATOR_BENCH) --Mdir $(BENCH_DIR)/gating_obj --top-module meq_tile_gating_tb -o gating \
	  $(CELL_MODELS) $(GATING_RTL) tests/meq_tile_gating_tb.sv \
	  > $(BENCH_DIR)/gating_build.log 2>&1 || { tail -20 $(BENCH_DIR)/gating_build.log; exit 1; }
	$(BENCH_DIR)/gating_obj/gating > $(BENCH_DIR)/gating.log 2>&1; \
	status=$$?; cat $(BENCH_DIR)/gating.log; \
	test $$status -eq 0 && test "$$(grep -v '^- ' $(BENCH_DIR)/gating.log | tail -n 1)" = "GATING PASS"

# Passes only if the bench fails on a copy of the RTL whose active bank
# resets index 2 to enabled, which changes no output and only clocks that
# window group.
BAD_RTL = $(BENCH_DIR)/bad_rtl

gating-sim-bad:
	rm -rf $(BAD_RTL)
	mkdir -p $(BAD_RTL)
	cp $(RTL_DIR)/*.sv $(BAD_RTL)/
	sed -i "s/active_enable <= '0;/active_enable <= NTAPS'(4);/" $(BAD_RTL)/meq_tile_bank.sv
	! cmp -s $(RTL_DIR)/meq_tile_bank.sv $(BAD_RTL)/meq_tile_bank.sv
	! $(MAKE) -s gating-sim RTL_DIR=$(abspath $(BAD_RTL)) BENCH_DIR=$(BENCH_DIR)/bad > $(BENCH_DIR)/gating_bad.log 2>&1
	grep -m 1 '^ERROR.*window group 2' $(BENCH_DIR)/gating_bad.log
	grep -q '^GATING FAIL' $(BENCH_DIR)/gating_bad.log
