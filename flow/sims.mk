# ============================================================================
# sims.mk  Scan shift and reset simulations of the netlists
# ============================================================================

SIM_THREADS     = 4
SIM_CORNERS    ?= slow fast
SIM_MODELS      = $(BUILD_DIR)/sim/asap7_cells.v
STDCELL_VERILOG = $(FLOW_HOME)/platforms/asap7/verilog/stdcell

.PHONY: scan-sim-tile scan-sim-top scan-sim-bad scan-sim-race-bad xsim-tile xsim-top xsim-bad

# ----------------------------------------------------------------------------
# Kit cell models
# ----------------------------------------------------------------------------
# The kit ships RVT models only. The other flavours are the same functions,
# so each model is repeated under the L and SL names. The ICGs are left out
# for the behavioural model in tb/models, and DFFASRHQN because Icarus
# rejects its specify block and no netlist here uses it. The models carry
# no delays of their own. The scan shift simulation puts the layout's on
# their specify paths from SDF, and the reset simulation runs at zero delay.
#
# The kit's 1ns/10ps becomes 1ps/1fs, because Icarus reads an SDF cell
# delay in the cell's own units whatever the file's TIMESCALE, and 10 ps
# steps would round away the skews the simulation looks for.
#
# The flops' additional timing gates are left out. They only form the
# conditions of the timing checks, which Icarus skips, yet every scan
# input change evaluates them, and without them the tile's shift runs in
# half the time.
$(SIM_MODELS): flow/sims.mk
	@mkdir -p $(dir $@)
	set -eo pipefail; \
	for flavour in R L SL; do \
	  for file in $(STDCELL_VERILOG)/asap7sc7p5t_*.v $(STDCELL_VERILOG)/empty.v; do \
	    awk '/^module (ICG|DFFASRHQN)/ {skip = 1} /^[ \t]*specify$$|^endmodule/ {gates = 0} \
	         !skip && !gates {print} /Additional timing gates/ {gates = 1} /^endmodule/ {skip = 0}' $$file \
	      | sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" \
	            -e 's#^`timescale 1ns/10ps$$#`timescale 1ps/1fs#'; \
	  done; \
	done > $@.new
	test $$(grep -c '^module SDFHx1_ASAP7_75t_' $@.new) -eq 3
	test $$(grep -c '^module ' $@.new) -eq $$(grep -c '^endmodule' $@.new)
	! grep -qE '^\s+(and|or|not) \((adacond|int_twire)' $@.new
	test $$(grep -c '^`timescale' $@.new) -eq $$(grep -c '^`timescale 1ps/1fs$$' $@.new)
	test $$(grep -c '^`timescale 1ps/1fs$$' $@.new) -gt 0
	mv $@.new $@

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------
# The targets read the final databases and parasitics as they stand and
# build nothing. Each corner of SIM_CORNERS (slow, fast or typical) runs
# with the layout's shift-mode delays of that corner on the clock network,
# the scan links and the scan outputs. The corners run side by side.
scan_sim = python3 $(SCRIPTS)/scan_sim.py $(1) --build $(BUILD_DIR) --models $(SIM_MODELS) \
           --threads $(SIM_THREADS) --corners "$(SIM_CORNERS)" $(2)

scan-sim-tile: $(SIM_MODELS)
	@mkdir -p $(TILE)/logs
	$(call scan_sim,meq_tile) 2>&1 | tee $(TILE)/logs/scan_sim.log; test $${PIPESTATUS[0]} -eq 0

scan-sim-top: $(SIM_MODELS)
	@mkdir -p $(TOP)/logs
	$(call scan_sim,cooper_meq) 2>&1 | tee $(TOP)/logs/scan_sim.log; test $${PIPESTATUS[0]} -eq 0

# Each passes only if the tile check fails on one chain alone at every
# corner: chain 1, where one flop was taken out of the chain, or chain 2,
# where one flop's clock arrives 1 ns late in the SDF, long after its
# neighbour's new output.
one_chain_fails = test "$$(grep '^FAIL  chain' $(1) | awk '{print $$3}' | sort -u)" = $(2); \
	test "$$(grep -c '^FAIL  chain' $(1))" -eq $(words $(SIM_CORNERS)); \
	grep '^SCAN SIM FAIL: corners $(SIM_CORNERS)$$' $(1)

scan-sim-bad: $(SIM_MODELS)
	@mkdir -p $(TILE)/logs
	! $(call scan_sim,meq_tile,--fault skip_flop) > $(TILE)/logs/scan_sim_bad.log 2>&1
	grep '^fault: ' $(TILE)/logs/scan_sim_bad.log
	$(call one_chain_fails,$(TILE)/logs/scan_sim_bad.log,1)

scan-sim-race-bad: $(SIM_MODELS)
	@mkdir -p $(TILE)/logs
	! $(call scan_sim,meq_tile,--fault late_clock) > $(TILE)/logs/scan_sim_race_bad.log 2>&1
	grep '^fault: ' $(TILE)/logs/scan_sim_race_bad.log
	$(call one_chain_fails,$(TILE)/logs/scan_sim_race_bad.log,2)

# ----------------------------------------------------------------------------
# Unknowns after reset
# ----------------------------------------------------------------------------
xsim = python3 $(SCRIPTS)/xsim.py $(1) --build $(BUILD_DIR) --models $(SIM_MODELS) $(2)

xsim-tile: $(SIM_MODELS)
	@mkdir -p $(TILE)/logs
	$(call xsim,meq_tile) 2>&1 | tee $(TILE)/logs/xsim.log; test $${PIPESTATUS[0]} -eq 0

xsim-top: $(SIM_MODELS)
	@mkdir -p $(TOP)/logs
	$(call xsim,cooper_meq) 2>&1 | tee $(TOP)/logs/xsim.log; test $${PIPESTATUS[0]} -eq 0

# Passes only if the top check fails with the reset pins never asserted,
# which leaves the handshake flags unknown.
xsim-bad: $(SIM_MODELS)
	@mkdir -p $(TOP)/logs
	! $(call xsim,cooper_meq,--fault no_reset) > $(TOP)/logs/xsim_bad.log 2>&1
	grep '^FAIL  reg_ack' $(TOP)/logs/xsim_bad.log
	grep '^XSIM FAIL' $(TOP)/logs/xsim_bad.log
