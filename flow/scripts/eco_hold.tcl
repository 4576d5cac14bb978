# ============================================================================
# eco_hold.tcl  Hold repair on the ECO's own extracted wires
# ============================================================================

# The ECO repairs hold on the routed level's extraction, but the cells that
# it adds are timed on estimates. The top's clock balance delay cells are
# made in the database and have no wire at all in that session, so the
# groups behind them are clocked later than the ECO reckons. On run 35 the
# scan links into such groups missed hold by up to 40.8 ps at sign-off in
# both modes, where the ECO read +8.0 ps. This stage times the ECO's routed
# database on its own extraction at SS and FF with the scan controls free,
# so scan links and functional paths are held alike, repairs what misses,
# routes the changed nets and extracts again, for at most three rounds.
set ::clock_tree_built 1
source [file dirname [info script]]/corners.tcl
read_corner_views {slow fast}
load_stage $level_dir/5_2_eco.odb
source [file dirname [info script]]/layers.tcl
source [file dirname [info script]]/eco_steps.tcl
route_layers
set_propagated_clock [all_clocks]
set report_dir $level_dir/reports
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Extraction in a session of its own
# ----------------------------------------------------------------------------
# Extraction drops the router's patches from the database in memory, so
# each round's database is written and extracted by a child session.
set extract_script [file normalize [file dirname [info script]]/extract.tcl]
proc extract_round {odb_file spef_file} {
    global level_dir extract_script
    set command [list openroad -no_init -no_splash -exit -threads $::env(NUM_CORES) $extract_script]
    set log [file rootname $spef_file].log
    if {[catch {exec env LEVEL_DIR=$level_dir EXTRACT_INPUT=$odb_file EXTRACT_OUTPUT=$spef_file \
                    {*}$command > $log 2>@1} message]} {
        error "eco_hold.tcl: extraction of $odb_file failed ($message), see $log"
    }
    if {![file exists $spef_file]} {
        error "eco_hold.tcl: extraction of $odb_file wrote no $spef_file, see $log"
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $spef_file
    }
}
proc worst_hold_ps {} {
    return [sta::format_time [sta::worst_slack_cmd min] 2]
}

foreach corner {slow fast} {
    read_spef -corner $corner $level_dir/5_2_eco.spef
}

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------
# The margin is the ECO's. A round runs while hold misses the margin, a
# slew or capacitance limit is broken, or the ECO's route left markers,
# whose nets are routed again. Slew is repaired ahead of hold (see
# repair_slew), and the port nets are held as in the ECO.
set hold_margin 8
set marker_reroute [marker_nets $report_dir/5_2_eco_drc.rpt]
set changed 0
for {set round 1} {$round <= 3} {incr round} {
    report_state "hold round $round on the extracted wires"
    foreach corner {slow fast} {
        report_checks -corner $corner -path_delay min -format end -group_path_count 10
        report_checks -corner $corner -path_delay min -group_path_count 1 -format full_clock_expanded
    }
    set worst [worst_hold_ps]
    set limits [limit_violations]
    puts "eco_hold.tcl: round $round, worst hold $worst ps, $limits slew and capacitance violations,\
          [dict size $marker_reroute] marker nets"
    if {$worst >= $hold_margin && $limits == 0 && [dict size $marker_reroute] == 0} {
        break
    }

    set kept_port_nets [keep_port_nets]
    set before [cell_snapshot]
    global_route -start_incremental
    repair_slew
    if {$worst < $hold_margin} {
        repair_timing -hold -hold_margin $hold_margin -setup_margin 0
        repair_slew
    }
    release_port_nets $kept_port_nets
    legalize_changed $before
    set touched [dict merge [changed_nets $before] $marker_reroute]
    puts "eco_hold.tcl: round $round, [expr {[llength [$block getInsts]] - [dict size $before]}] new cells,\
          [dict size $touched] nets to route again"
    destroy_wires $touched
    global_route -end_incremental -congestion_report_file $report_dir/5_3_hold_congestion.rpt

    # A round that changed no cell and has no marker would only spend a
    # route pass on the whole level (18 minutes in run 40's third round).
    if {[dict size $touched] == 0} {
        puts "eco_hold.tcl: round $round changed nothing, so the stage ends"
        break
    }

    set drc_file $report_dir/5_3_hold_${round}_drc.rpt
    route_again $drc_file $report_dir/5_3_hold_congestion.rpt 16
    set marker_reroute [marker_nets $drc_file]
    set changed 1

    set round_odb $level_dir/5_3_hold_$round.odb
    write_db $round_odb
    extract_round $round_odb $level_dir/5_3_hold_$round.spef
}

set worst [worst_hold_ps]
if {$worst < $hold_margin || [limit_violations] > 0 || [dict size $marker_reroute] > 0} {
    puts "eco_hold.tcl: at the end hold reads $worst ps, [limit_violations] slew and capacitance\
          violations and [dict size $marker_reroute] marker nets remain"
}

# The database is copied unchanged when no round was needed, so the stages
# after it see the same content.
if {$changed} {
    write_db $level_dir/5_route.odb
} else {
    file copy -force $level_dir/5_2_eco.odb $level_dir/5_route.odb
}
