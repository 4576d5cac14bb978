# ============================================================================
# droute_top.tcl  Top detailed routing
# ============================================================================

# The global route and its guides come from the database, so the detailed
# route can start again without the repair before it.
source [file dirname [info script]]/corners.tcl
read_db $level_dir/5_1_groute.odb
set report_dir $level_dir/reports
file mkdir $report_dir

# As detailed_route_level, with the markers written after every pass, so a
# route that stalls shows where. The passes are bounded at ten: in run 34
# the route reached two markers at pass 8 (about two and a quarter hours
# at 12 threads), and the next 34 passes, eight minutes each, only moved
# the same two markers about (a supply via column beside a clock-balance
# buffer and the u_snapshot clock root). The ECO stage repairs the markers
# that the route leaves: it reads this stage's last marker report.
# DROUTE_END_ITER overrides the bound.
set_routing_layers -signal M2-M7 -clock M4-M7
set end_iter 10
if {[info exists ::env(DROUTE_END_ITER)]} {
    set end_iter $::env(DROUTE_END_ITER)
}
detailed_route -output_drc $report_dir/5_1_route_drc.rpt -drc_report_iter_step 1 -verbose 1 \
    -droute_end_iter $end_iter

write_db $level_dir/5_1_route.odb
