# ============================================================================
# cts_tile.tcl  Tile clock tree and repair at SS and FF
# ============================================================================

source [file dirname [info script]]/corners.tcl

# Hold is repaired at FF while setup is kept at SS, so both corners share
# this session. The tile has no generated clocks, whose latencies would mix
# corners here.
read_corner_views {slow fast}
load_stage $level_dir/3_place.odb
set sdc_file $project_dir/constraints/$level.sdc

# The platform estimates clock wires at 51 ohm/um, near M3. The tree is
# routed on M4 to M6, so M5 is the better estimate.
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M6 -clock M4-M6

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $clock_buffers \
    -sink_clustering_enable -repair_clock_nets

set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement

# Port budgets follow the tree once it is built. The SDC is read again so
# that the port delays take the mean register arrival at every corner.
set ::clock_tree_built 1
read_sdc $sdc_file
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew
report_clock_latency -include_internal_latency

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The margins cover the routed wires. On the reset tree into the shadow bank
# they read 35 ps slower at SS than the placement estimate, and a scan input
# lost 10 ps of hold at FF.
repair_design
repair_timing -setup -setup_margin 40 -skip_last_gasp
repair_timing -hold -hold_margin 15 -setup_margin 0

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Timing after repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay min_max -format end -group_path_count 3
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $level_dir/4_cts.odb
