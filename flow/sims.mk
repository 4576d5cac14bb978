# ============================================================================
# sims.mk  Scan shift and reset simulations of the netlists
# ============================================================================

SIM_THREADS     = 4
SIM_MODELS      = $(BUILD_DIR)/sim/asap7_cells.v
STDCELL_VERILOG = $(FLOW_HOME)/platforms/asap7/verilog/stdcell

.PHONY: scan-sim-tile scan-sim-top scan-sim-bad xsim-tile xsim-top xsim-bad

# ----------------------------------------------------------------------------
# Kit cell models
# ----------------------------------------------------------------------------
# The kit ships RVT models only. The other flavours are the same functions,
# so each model is repeated under the L and SL names. The ICGs are left out
# for the behavioural model in tb/models, and DFFASRHQN because Icarus
# rejects its specify block and no netlist here uses it. Flop and latch
# outputs take 10 ps, since the models have no delay otherwise and a clock
# that passes more buffers than its neighbour's then arrives after that
# neighbour's new output in the same time step.
$(SIM_MODELS): flow/sims.mk
	@mkdir -p $(dir $@)
	set -eo pipefail; \
	for flavour in R L SL; do \
	  for file in $(STDCELL_VERILOG)/asap7sc7p5t_*.v $(STDCELL_VERILOG)/empty.v; do \
	    awk '/^module (ICG|DFFASRHQN)/ {skip = 1} !skip {print} /^endmodule/ {skip = 0}' $$file \
	      | sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" \
	            -e 's/buf (\(QN*\), int_fwire_\(IQN*\));/buf #0.01 (\1, int_fwire_\2);/'; \
	  done; \
	done > $@.new
	test $$(grep -c '^module SDFHx1_ASAP7_75t_' $@.new) -eq 3
	test $$(grep -c 'buf #0.01 (QN*, int_fwire_IQ' $@.new) -eq 66
	mv $@.new $@

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------
# The targets read the final databases as they stand and build nothing.
scan_sim = python3 $(SCRIPTS)/scan_sim.py $(1) --build $(BUILD_DIR) --models $(SIM_MODELS) \
           --threads $(SIM_THREADS) $(2)

scan-sim-tile: $(SIM_MODELS)
	@mkdir -p $(TILE)/logs
	$(call scan_sim,meq_tile) 2>&1 | tee $(TILE)/logs/scan_sim.log; test $${PIPESTATUS[0]} -eq 0

scan-sim-top: $(SIM_MODELS)
	@mkdir -p $(TOP)/logs
	$(call scan_sim,cooper_meq) 2>&1 | tee $(TOP)/logs/scan_sim.log; test $${PIPESTATUS[0]} -eq 0

# Passes only if the tile check fails on chain 1 alone, where one flop was
# taken out of the chain.
scan-sim-bad: $(SIM_MODELS)
	@mkdir -p $(TILE)/logs
	! $(call scan_sim,meq_tile,--fault skip_flop) > $(TILE)/logs/scan_sim_bad.log 2>&1
	grep '^fault: ' $(TILE)/logs/scan_sim_bad.log
	test "$$(grep '^FAIL  chain' $(TILE)/logs/scan_sim_bad.log | awk '{print $$3}')" = 1
	grep '^SCAN SIM FAIL' $(TILE)/logs/scan_sim_bad.log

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
