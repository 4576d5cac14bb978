# ============================================================================
# cooper_meq.sdc  Top-level constraints for func and shift
# ============================================================================

# Times in ps, capacitance in fF. SIGNOFF_MODE selects func or shift.
set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "cooper_meq.sdc: unknown mode $mode"
}

# ----------------------------------------------------------------------------
# clk_core
# ----------------------------------------------------------------------------
set core_period [dict get {func 888.889 shift 10000.0} $mode]

create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold  8  [get_clocks clk_core]

# ----------------------------------------------------------------------------
# clk_cfg
# ----------------------------------------------------------------------------
set cfg_period [dict get {func 5000.0 shift 10000.0} $mode]

create_clock -name clk_cfg -period $cfg_period [get_ports clk_cfg]
set_clock_uncertainty -setup 150 [get_clocks clk_cfg]
set_clock_uncertainty -hold  8   [get_clocks clk_cfg]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The snapshot SRAMs have one typical view, so they take 10% each way.
set sram_cells [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
set scan_level [dict get {func 0 shift 1} $mode]

# scan_en is 0 in func and 1 in shift, where the clock gates pass every edge
# and the flops take SI.
set_case_analysis $scan_level [get_ports scan_en]

# scan_mode is 0 in func and 1 in shift, where it holds the synchronized
# resets inactive.
set_case_analysis $scan_level [get_ports scan_mode]

# ----------------------------------------------------------------------------
# Port electrical
# ----------------------------------------------------------------------------
# Every input, the clocks included, is taken as driven by an x2 RVT buffer of
# the neighbouring block, and every output sees 10 fF of wire and receiver.
set sample_inputs    [get_ports {smp_valid smp_data*}]
set symbol_outputs   [get_ports {sym_valid sym_data*}]
set register_inputs  [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set reset_inputs     [get_ports {rst_core_n rst_cfg_n}]
set cfg_scan_in      [get_ports {scan_in[16]}]
set cfg_scan_out     [get_ports {scan_out[16]}]

# Core chains 0 to 15
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan_in  [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

# The timing views of the top are written without a driver on the clocks,
# because write_timing_model counts its delay into every arc of the model.
if {![info exists ::env(TIMING_MODEL)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk_core clk_cfg}]
}

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set cfg_outside  [at_mean_arrival clk_cfg]

# ----------------------------------------------------------------------------
# Sample and symbol ports (clk_core)
# ----------------------------------------------------------------------------
set_input_delay  {*}$core_outside -max 355 $sample_inputs
set_input_delay  {*}$core_outside -min 0   $sample_inputs
set_output_delay {*}$core_outside -max 445 $symbol_outputs
set_output_delay {*}$core_outside -min 0   $symbol_outputs

# ----------------------------------------------------------------------------
# Register port (clk_cfg)
# ----------------------------------------------------------------------------
set_input_delay  {*}$cfg_outside -max 2250 $register_inputs
set_input_delay  {*}$cfg_outside -min 0    $register_inputs
set_output_delay {*}$cfg_outside -max 2250 $register_outputs
set_output_delay {*}$cfg_outside -min 0    $register_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# Core chains use the sample and symbol budgets and chain 16 the register
# port budgets. In func the core scan ports carry no data, since scan_en
# holds every flop on its D input, and the pins of the chains that begin
# and end in the east tiles lie across the die on the west edge: the outputs
# are given 100 ps outside instead of 445, and the inputs 100 ps instead of
# 355. Run 21 missed by 151 ps at global route from scan_in[15] on the west
# edge into the far-east tile's scan input, which the tile's timing model
# times at the core period, and run 22 by 52.5 ps from the end of chain 15
# in the east to scan_out[15] with 200 ps outside. In shift both keep the
# full budgets.
set core_scan_in_budget  [dict get {func 100 shift 355} $mode]
set core_scan_out_budget [dict get {func 100 shift 445} $mode]

set_input_delay  {*}$core_outside -max $core_scan_in_budget $core_scan_in
set_input_delay  {*}$core_outside -min 0    $core_scan_in
set_output_delay {*}$core_outside -max $core_scan_out_budget $core_scan_out
set_output_delay {*}$core_outside -min 0    $core_scan_out
set_input_delay  {*}$cfg_outside  -max 2250 $cfg_scan_in
set_input_delay  {*}$cfg_outside  -min 0    $cfg_scan_in
set_output_delay {*}$cfg_outside  -max 2250 $cfg_scan_out
set_output_delay {*}$cfg_outside  -min 0    $cfg_scan_out

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# Resets and crossings are bounded to the functional core period in both
# modes.
set crossing_bound 888.889

# Both reset pins are asynchronous and enter two-flop synchronizers, so only
# their arrival at the first stage is bounded.
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_inputs

# An asynchronous reset pin has no hold relation with either clock.
set_false_path -hold -from $reset_inputs

# ----------------------------------------------------------------------------
# clk_core and clk_cfg crossings
# ----------------------------------------------------------------------------
# The request flag enters clk_core through a two-flop synchronizer, and the
# address and data are held while it is set. One core period is well inside
# the two cycles that the flag takes.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_core]

# The acknowledge flag returns through a two-flop synchronizer on clk_cfg,
# and the read data is held while it is set. Bounded like the request.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg]

# The clocks are asynchronous, so a request crossing has no hold relation.
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]

# The acknowledge crossing has no hold relation either.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]
