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
# Port nets
# ----------------------------------------------------------------------------
# At the top every sample port lies about 80 um from its first cell, across
# the channel between the tiles, and its routed net carries about 10 fF. On
# run 39 the ECO put its hold buffers on 198 of those nets, between port and
# first cell, and their wires were routed again through the full channel:
# 9 to 11 fF became 41 to 53 fF, the ports' slew rose to 425 ps and setup
# read -434 ps at SS on the new extraction. Each signal port's net is held
# untouched by the ECO's repairs, so hold delay goes behind the port's first
# cell, among the cells that it drives, and the channel keeps its wires.
# The tile's ports abut their cells (run 39's tile ECO changed one port net,
# by 0.4 fF), and the tile is left as it was signed off.
proc keep_port_nets {} {
    global block level
    if {$level ne "cooper_meq"} {
        return {}
    }
    set kept {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ni {SIGNAL RESET SCAN TIEOFF}} {
            continue
        }
        dict set kept [$net getName] $net
    }
    dict for {name net} $kept {
        set sta_net [get_nets -quiet $name]
        if {[llength $sta_net] != 1} {
            error "eco_steps.tcl: port net $name is not found in the timing graph"
        }
        set_dont_touch $sta_net
        if {![$net isDoNotTouch]} {
            error "eco_steps.tcl: port net $name could not be held"
        }
    }
    puts "eco_steps.tcl: [dict size $kept] port nets held"
    return $kept
}

# The hold is taken off again ahead of writing the database, so that later
# stages read the design as the flow left it.
proc release_port_nets {kept} {
    dict for {name net} $kept {
        unset_dont_touch [get_nets -quiet $name]
        if {[$net isDoNotTouch]} {
            error "eco_steps.tcl: port net $name is still held"
        }
    }
}

# ----------------------------------------------------------------------------
# Slew and capacitance repair
# ----------------------------------------------------------------------------
# Once repair_timing has run in a session, repair_design builds its trees
# from the stored global routes. On run 39's top the hold stage stopped
# there (RSZ-0074: the guide of the scan enable fanout net33309, from the
# repair at global route, reached 1 of its 16 pins), while the same repair
# ahead of repair_timing built its trees from the placement and ran. The
# stages therefore repair slew ahead of hold; after hold a stop of this kind
# ends the repair with its count printed, and the next round or stage times
# the rest on extracted wires. Any other error ends the stage.
proc limit_violations {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

proc repair_slew {} {
    if {[limit_violations] == 0} {
        return
    }
    if {[catch {repair_design} message]} {
        if {![string match *RSZ-0074* $message]} {
            error "eco_steps.tcl: repair_design failed: $message"
        }
        puts "eco_steps.tcl: slew repair stopped on a stored global route ($message);\
              [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count]\
              capacitance violations remain on estimates"
    }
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
