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
route_layers
set_propagated_clock [all_clocks]
set report_dir $level_dir/reports
file mkdir $report_dir

proc report_state {title} {
    puts $title
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    # The fanout count is left out: sta::max_fanout_violation_count stops
    # this OpenROAD with signal 11 (CheckFanouts::check) on the routed tile.
    puts "slew violations [sta::max_slew_violation_count], capacitance violations\
          [sta::max_capacitance_violation_count]"
}
report_state "before the ECO"
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay min_max -format end -group_path_count 5
}

# ----------------------------------------------------------------------------
# Legalization of new and changed cells
# ----------------------------------------------------------------------------
# Only cells that are new or have another master since the snapshot move.
# At the top the moving cells are padded alone: run 34's ECO stopped in the
# placement check on 12 tap bank buffers of the repair at global route,
# which it had not moved, so the locked cells keep the spacing they have.
proc cell_snapshot {} {
    global block
    set cells {}
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
    return $cells
}

proc legalize_changed {before} {
    global block level
    set locked {}
    set moving {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
            && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        } else {
            lappend moving $inst
        }
    }
    if {$level eq "cooper_meq"} {
        set_placement_padding -global -right 1
        foreach inst $moving {
            if {[string match u_adapt/u_bank/* [$inst getName]]} {
                dpl::set_padding_inst $inst 1 1
            }
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    global_connect
}

# Signal nets of the cells that are new, moved or resized since the
# snapshot, as a dictionary by name.
proc add_cell_nets {inst touched_name} {
    upvar 1 $touched_name touched
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}

proc changed_nets {before} {
    global block
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq
            [list [$inst getLocation] [[$inst getMaster] getName]]} {
            continue
        }
        add_cell_nets $inst touched
    }
    return $touched
}

proc destroy_wires {nets} {
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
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

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Slew and capacitance are repaired only where the extracted wires break a
# limit, since the level was repaired on estimates before routing. The hold
# margin of 8 ps covers the difference to flat timing at the top, where hold
# inside a block reads a few ps worse than alone. Setup may not fall below
# zero at SS.
global_route -start_incremental
if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0} {
    repair_design
}
repair_timing -hold -hold_margin 8 -setup_margin 0

# Hold buffers can lengthen a net past the slew limit: run 35's final top
# read 147 pins over at SS, the worst a hold buffer's input at 675 ps.
if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0} {
    repair_design
}

# ----------------------------------------------------------------------------
# Markers left by the detailed route
# ----------------------------------------------------------------------------
# The route stage ends with its markers listed. Every signal net of a
# marker is routed again without its non-default rule. In run 34 both
# markers lay at a supply via column, on clock nets of the tree builder's
# double-spacing rule. Moving the cells beside them a micron away drew
# those nets across the columns, and the incremental global route then
# dropped their rule itself (GRT-0273) and spent half an hour in maze
# routing.
set marker_file $report_dir/[expr {$level eq "cooper_meq" ? "5_1_route_drc.rpt" : "5_route_drc.rpt"}]
if {![file exists $marker_file]} {
    error "eco.tcl: the route's marker report $marker_file is missing"
}
set markers {}
set marker_in [open $marker_file]
while {[gets $marker_in line] >= 0} {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
        set marker_nets {}
    } elseif {[regexp {^\s+srcs:(.*)$} $line -> sources]} {
        foreach source $sources {
            if {[regexp {^net:(.+)$} $source -> name]} {
                lappend marker_nets [string map {\\ {}} $name]
            }
        }
    } elseif {[regexp {^\s+bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} \
                   $line -> x1 y1 x2 y2 layer]} {
        lappend markers [list $type $marker_nets $x1 $y1 $x2 $y2 $layer]
    } elseif {[string trim $line] ne ""} {
        error "eco.tcl: unparsed line in $marker_file: $line"
    }
}
close $marker_in
puts "eco.tcl: [llength $markers] markers left by the route"

set marker_reroute {}
foreach marker $markers {
    lassign $marker type names x1 y1 x2 y2 layer
    puts "eco.tcl: marker $type on $layer at ($x1, $y1) - ($x2, $y2): $names"
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        if {[$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
            puts "eco.tcl: $name loses its non-default rule"
        }
        dict set marker_reroute $name $net
    }
}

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
# Should the router still find a pin without an access point, the nets of
# that cell lose their wires as well and the route is run again, at most
# three times; any other error ends the stage. The incremental global route
# is given its report file: without one, run 32's retry stopped with
# ODB-0269 on a file named after the catch's own script.
# The database before the route is kept, so that a route can be studied or
# started again without the repair.
write_db $level_dir/5_2_eco_placed.odb
for {set attempt 1} {1} {incr attempt} {
    # The error's own message is only its number; the pin is read from the
    # router's log.
    utl::teeStringBegin
    set failed [catch {detailed_route_level $report_dir/5_2_eco_drc.rpt} message]
    set route_log [utl::teeStringEnd]
    if {!$failed} {
        break
    }
    if {$attempt > 3 || ![regexp {Pin (\S+)/[^/ ]+ does not have access point} $route_log -> blocked]} {
        error "eco.tcl: detailed route failed: $message"
    }
    set inst [$block findInst $blocked]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $blocked]]
    }
    if {$inst eq "NULL"} {
        error "eco.tcl: detailed route failed on $blocked, which is not a cell: $message"
    }
    puts "eco.tcl: attempt $attempt stopped at a pin of $blocked; its nets are routed again"
    set again {}
    add_cell_nets $inst again
    global_route -start_incremental
    destroy_wires $again
    global_route -end_incremental -congestion_report_file $report_dir/5_2_eco_congestion.rpt
}

report_state "after the ECO"
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay min_max -format end -group_path_count 5
}

write_db $level_dir/5_route.odb
