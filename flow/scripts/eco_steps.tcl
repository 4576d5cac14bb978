# ============================================================================
# eco_steps.tcl  Legalization, rerouting and markers of the ECO stages
# ============================================================================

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

# ----------------------------------------------------------------------------
# Nets to route again
# ----------------------------------------------------------------------------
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
# Markers of a detailed route
# ----------------------------------------------------------------------------
# Every signal net of a marker is routed again without its non-default
# rule. In run 34 both markers of the main route lay at a supply via
# column, on clock nets of the tree builder's double-spacing rule. Moving
# the cells beside them a micron away drew those nets across the columns,
# and the incremental global route then dropped their rule itself
# (GRT-0273) and spent half an hour in maze routing. An unparsed line
# stops the stage.
proc marker_nets {marker_file} {
    global block
    if {![file exists $marker_file]} {
        error "eco_steps.tcl: the marker report $marker_file is missing"
    }
    set markers {}
    set marker_in [open $marker_file]
    while {[gets $marker_in line] >= 0} {
        if {[regexp {^violation type: (.*)$} $line -> type]} {
            set names {}
        } elseif {[regexp {^\s+srcs:(.*)$} $line -> sources]} {
            foreach source $sources {
                if {[regexp {^net:(.+)$} $source -> name]} {
                    lappend names [string map {\\ {}} $name]
                }
            }
        } elseif {[regexp {^\s+bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} \
                       $line -> x1 y1 x2 y2 layer]} {
            lappend markers [list $type $names $x1 $y1 $x2 $y2 $layer]
        } elseif {[string trim $line] ne ""} {
            error "eco_steps.tcl: unparsed line in $marker_file: $line"
        }
    }
    close $marker_in
    puts "eco_steps.tcl: [llength $markers] markers in $marker_file"

    set reroute {}
    foreach marker $markers {
        lassign $marker type names x1 y1 x2 y2 layer
        puts "eco_steps.tcl: marker $type on $layer at ($x1, $y1) - ($x2, $y2): $names"
        foreach name $names {
            set net [$block findNet $name]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            if {[$net getNonDefaultRule] ne "NULL"} {
                $net setNonDefaultRule NULL
                puts "eco_steps.tcl: $name loses its non-default rule"
            }
            dict set reroute $name $net
        }
    }
    return $reroute
}

# ----------------------------------------------------------------------------
# Detailed route of the nets without wires
# ----------------------------------------------------------------------------
# Should the router find a pin without an access point, the nets of that
# cell lose their wires as well and the route is run again, at most three
# times; any other error ends the stage. The incremental global route is
# given its report file: without one, run 32's retry stopped with ODB-0269
# on a file named after the catch's own script. The route ends after
# end_iter passes, and the markers it leaves are listed in drc_file for the
# next stage.
proc route_again {drc_file congestion_file end_iter} {
    global block
    for {set attempt 1} {1} {incr attempt} {
        # The error's own message is only its number; the pin is read from
        # the router's log.
        utl::teeStringBegin
        set failed [catch {detailed_route_level $drc_file $end_iter} message]
        set route_log [utl::teeStringEnd]
        if {!$failed} {
            break
        }
        if {$attempt > 3 || ![regexp {Pin (\S+)/[^/ ]+ does not have access point} $route_log -> blocked]} {
            error "eco_steps.tcl: detailed route failed: $message"
        }
        set inst [$block findInst $blocked]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ {}} $blocked]]
        }
        if {$inst eq "NULL"} {
            error "eco_steps.tcl: detailed route failed on $blocked, which is not a cell: $message"
        }
        puts "eco_steps.tcl: attempt $attempt stopped at a pin of $blocked; its nets are routed again"
        set again {}
        add_cell_nets $inst again
        global_route -start_incremental
        destroy_wires $again
        global_route -end_incremental -congestion_report_file $congestion_file
    }
}
