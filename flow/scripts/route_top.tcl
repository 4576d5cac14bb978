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
global_route -congestion_iterations 50 -verbose -congestion_report_file $congestion_report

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
# Repair times the nets that it changes by placement estimates, and the
# incremental route then lengthens them: runs 14 to 17 ended repair at -16.1,
# +4.8, +5.1 and -5.5 ps, and read -65.7, -58.1, -39.9 and -37.0 ps once
# rerouted. A second round repairs on the rerouted nets.
# The incremental route inside the repair stopped run 20 twice with
# GRT-0229 (an edge usage of 65,535, a counter underflow in the router), so
# each round repairs on the global-route parasitics without incremental
# routing and then routes the whole top again, which takes under a minute.
#
# Setup repair removes no buffer here: its estimate of a merged net has no
# route behind it, so run 26's two rounds removed 166 and 104 buffers, read
# -68.1 and -99.3 ps, and came back from the reroute at -585.5 and -183.0 ps
# on the unbuffered nets they left (a BUFx6f driving 190 um of tap
# broadcast to the east tiles). A third round repairs what the second
# round's route moved.
foreach round {1 2 3} {
    repair_top_design
    repair_timing -setup -setup_margin 5 -skip_last_gasp -skip_buffer_removal
    repair_timing -hold -hold_margin 15 -setup_margin 0
    detailed_placement
    global_route -congestion_iterations 50 -congestion_report_file $congestion_report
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
