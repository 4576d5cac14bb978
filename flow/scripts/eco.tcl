# ============================================================================
# eco.tcl  Setup, hold and slew ECO on a routed level
# ============================================================================

# The routed level is timed at SS and FF on its extracted wires. Cells on
# paths that miss setup at SS are swapped to their SLVT twins, which have
# the same footprint and pins in this kit, so no cell moves and no wire
# changes. Slew, capacitance and hold are then repaired with new and
# resized cells, which are legalized with the others locked, and only the
# nets whose pins were added, moved or changed are routed again.
set ::clock_tree_built 1
source [file dirname [info script]]/corners.tcl
read_corner_views {slow fast}
load_stage $level_dir/5_1_route.odb

foreach corner {slow fast} {
    read_spef -corner $corner $level_dir/5_1_route.spef
}
source [file dirname [info script]]/layers.tcl
source [file dirname [info script]]/eco_steps.tcl
route_layers
set_propagated_clock [all_clocks]
set report_dir $level_dir/reports
file mkdir $report_dir

report_state "before the ECO"
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay min_max -format end -group_path_count 5
}

# ----------------------------------------------------------------------------
# Top clock balance on the routed wires
# ----------------------------------------------------------------------------
if {$level eq "cooper_meq"} {
    source [file dirname [info script]]/clock_balance.tcl
    set before [cell_snapshot]
    global_route -start_incremental
    if {[balance_clock clock_eco_balance] > 0} {
        legalize_changed $before
        set balance_nets [changed_nets $before]
        puts "eco.tcl: [dict size $balance_nets] clock nets to route again"
        destroy_wires $balance_nets
    }
    global_route -end_incremental -congestion_report_file $report_dir/5_2_eco_congestion.rpt
    report_state "after the clock balance"
}

# ----------------------------------------------------------------------------
# Threshold-voltage swaps
# ----------------------------------------------------------------------------
# The resizer's own setup repair stopped on run 16's routed top (RSZ-0074:
# it builds trees from the global routes, and a net's guides reached 2 of
# its 11 pins), so setup is mended by swaps, a round at a time.
set db [ord::get_db]
set swapped 0
for {set round 1} {$round <= 8} {incr round} {
    set candidates {}
    foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 2000 \
                          -endpoint_path_count 1 -slack_max 0.0] {
        foreach pin [[$path_end path] pins] {
            set inst [sta::sta_to_db_inst [$pin instance]]
            if {$inst eq "NULL"} {
                continue
            }
            if {![regexp {^(.*)_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] -> function]} {
                continue
            }
            # Clock tree cells keep their flavour.
            set output_net ""
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    set output_net [$iterm getNet]
                }
            }
            if {$output_net ne "" && [$output_net getSigType] eq "CLOCK"} {
                continue
            }
            set twin [$db findMaster ${function}_ASAP7_75t_SL]
            if {$twin ne "NULL"} {
                dict set candidates [$inst getName] [list $inst $twin]
            }
        }
    }
    if {[dict size $candidates] == 0} {
        break
    }
    dict for {name entry} $candidates {
        lassign $entry inst twin
        $inst swapMaster $twin
    }
    incr swapped [dict size $candidates]
    puts "round $round: [dict size $candidates] cells to SLVT"
    report_worst_slack -max
    report_tns
}
puts "eco.tcl: $swapped cells swapped to SLVT"

# ----------------------------------------------------------------------------
# Cells before the repair
# ----------------------------------------------------------------------------
set before [cell_snapshot]
set kept_port_nets [keep_port_nets]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Slew and capacitance are repaired only where the extracted wires break a
# limit, since the level was repaired on estimates before routing. The hold
# margin of 8 ps covers the difference to flat timing at the top, where hold
# inside a block reads a few ps worse than alone. Setup may not fall below
# zero at SS.
global_route -start_incremental
repair_slew
repair_timing -hold -hold_margin 8 -setup_margin 0

# Hold buffers can lengthen a net past the slew limit: run 35's final top
# read 147 pins over at SS, the worst a hold buffer's input at 675 ps.
repair_slew

# ----------------------------------------------------------------------------
# Markers left by the detailed route
# ----------------------------------------------------------------------------
set marker_file $report_dir/[expr {$level eq "cooper_meq" ? "5_1_route_drc.rpt" : "5_route_drc.rpt"}]
set marker_reroute [marker_nets $marker_file]

legalize_changed $before

# ----------------------------------------------------------------------------
# Nets to route again
# ----------------------------------------------------------------------------
set touched [changed_nets $before]
set touched [dict merge $touched $marker_reroute]
puts "eco.tcl: [expr {[llength [$block getInsts]] - [dict size $before]}] new cells,\
      [dict size $touched] nets to route again"
destroy_wires $touched
global_route -end_incremental -congestion_report_file $report_dir/5_2_eco_congestion.rpt

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# The database before the route is kept, so that a route can be studied or
# started again without the repair. The passes are bounded: run 37's ECO
# route at the top reached 2 markers at its sixteenth pass and held them
# for seven more. The hold stage after this one routes the nets of the
# markers left again.
release_port_nets $kept_port_nets
write_db $level_dir/5_2_eco_placed.odb
route_again $report_dir/5_2_eco_drc.rpt $report_dir/5_2_eco_congestion.rpt 16

report_state "after the ECO"
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay min_max -format end -group_path_count 5
}

write_db $level_dir/5_2_eco.odb
