# ============================================================================
# route_top.tcl  Top global route and repair
# ============================================================================

# Port budgets count from the built tree's mean arrival, as after the tree
# stage. Both corners are loaded, so that the repair after global routing
# keeps hold at FF.
set ::clock_tree_built 1
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/layers.tcl
read_corner_views {slow fast}
load_stage $level_dir/4_cts.odb
set_top_padding $block

set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
set report_dir $level_dir/reports
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
route_layers
# The sample wires leave their north-edge pins on M6, in the 2.16 um strip
# above the north tiles, to reach the channels. With the platform's 25%
# reduction the second top run overflowed 167 M6 gcells there (capacity 26,
# usage 27), so M6 keeps 85% of its tracks at the top.
set_global_routing_layer_adjustment M6 0.15
set congestion_report $report_dir/5_1_grt_congestion.rpt
file delete $congestion_report

# The router's layer assignment prefers the lower layers, so the spine's
# long nets ran on M2 and M3 at two to three times the resistance of M6 and
# M7 (run 27: a lane 1 symbol took 402 ps over 340 um into the adaptation
# core). The worst 10% of nets by slack are routed resistance-aware, which
# reads the layer resistances of rc_estimate.tcl from the technology.
set resistance_aware {-resistance_aware -critical_nets_percentage 10}
global_route -congestion_iterations 50 -verbose -congestion_report_file $congestion_report \
    {*}$resistance_aware

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# ----------------------------------------------------------------------------
# Repair with global-route parasitics
# ----------------------------------------------------------------------------
# Placement estimates undercount the long spine nets, so slew, setup and
# hold are repaired once more on the routed estimate. Cells that repair
# moves or adds are legalized and rerouted.
#
# Each round routes again only the nets that repair and legalization
# touched. Routing the whole top again after each round (runs 26 and 27)
# moved the worst slack by 50 to 130 ps a round, so the repair never
# converged. The incremental route that stopped run 20 with GRT-0229 ran
# here without error (run 28).
#
# Setup repair removes no buffer here: its estimate of a merged net has no
# route behind it, so run 26's two rounds removed 166 and 104 buffers and
# came back from the reroute at -585.5 and -183.0 ps.
foreach round {1 2 3} {
    global_route -start_incremental
    repair_top_design
    repair_timing -setup -setup_margin 5 -skip_last_gasp -skip_buffer_removal
    repair_timing -hold -hold_margin 15 -setup_margin 0
    detailed_placement
    global_route -end_incremental -congestion_report_file $congestion_report \
        {*}$resistance_aware
    estimate_parasitics -global_routing
    puts "after repair round $round"
    report_worst_slack -max
    report_tns
}

global_connect
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay min_max -format end -group_path_count 5
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $level_dir/5_1_groute.odb
