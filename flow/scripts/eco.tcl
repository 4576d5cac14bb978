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
# The top's clock stage balances its trees on placement estimates, and the
# routed wires do not keep that balance. On run 34's extracted SS arrivals
# the register H-tree's west taps came 39 to 82 ps after its east taps and
# the tile columns spread over 73 ps, where the clock stage had them within
# 12 ps. Delay buffers behind each early tap bring it to the latest, where
# the wires are short and the long H-tree nets keep their routes. Then the
# tile columns, clock gates and SRAMs take delay as the clock stage's
# useful-skew step gives it, by the slack of their inputs and outputs on the
# routed wires. Balancing the columns to the mean register arrival instead
# took the tiles' outputs into the adaptation core to -108 ps.
proc ss_arrival {pin_name} {
    set vertex [lindex [[get_pins $pin_name] vertices] 0]
    set arrivals [::clock_arrival::at_vertex $vertex rise]
    if {![dict exists $arrivals clk_core slow]} {
        error "eco.tcl: clk_core does not reach $pin_name at SS"
    }
    return [expr {[dict get $arrivals clk_core slow] * 1e12}]
}

# Puts count delay buffers on a clock net ahead of the given loads, at x y
# in database units. The tree's cells are kept as built, which stops
# insert_buffer (RSZ-3006) and odb's disconnect (ODB-0370), so each load is
# freed for its move alone.
proc delay_chain {driver_net loads x y count} {
    global block
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    for {set i 0} {$i < $count} {incr i} {
        set name clock_routed_balance_[incr ::routed_balance_count]
        set buffer [odb::dbInst_create $block $master $name]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        foreach iterm $loads {
            set load [$iterm getInst]
            set kept [$load isDoNotTouch]
            $load setDoNotTouch 0
            $iterm disconnect
            $iterm connect $net
            $load setDoNotTouch $kept
        }
        [$buffer findITerm Y] connect $net
        [$buffer findITerm A] connect $driver_net
        $buffer setDoNotTouch 1
        set loads [list [$buffer findITerm A]]
    }
}

# Delay behind a tree buffer or clock gate, beside it
proc delay_after {driver_name count} {
    global block
    set driver [$block findInst $driver_name]
    set output [expr {[$driver findITerm Y] ne "NULL" ? [$driver findITerm Y] : [$driver findITerm GCLK]}]
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    lassign [$driver getLocation] x y
    delay_chain [$output getNet] $loads $x $y $count
}

# Delay ahead of a cell's clock pin, beside the cell
proc delay_before {inst_name pin_name count} {
    global block
    set inst [$block findInst $inst_name]
    set clock_pin [$inst findITerm $pin_name]
    lassign [$inst getLocation] x y
    delay_chain [$clock_pin getNet] [list $clock_pin] $x $y $count
}
set routed_balance_count 0

# Worst setup slack at SS over the given pins, in ps.
proc worst_slack_of {pins} {
    set worst 1e9
    foreach pin $pins {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack]} {
            set worst [expr {min($worst, $slack)}]
        }
    }
    return $worst
}

# Clock gates whose enable comes from a sample input through logic alone.
# Other ports are not traced, since scan_mode reaches most enables through
# the reset bypass.
proc enabled_from_port {gate} {
    set nets [list [[$gate findITerm ENA] getNet]]
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match smp_* [$bterm getName]]} {
                return 1
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[$inst isBlock] || [regexp {^(SDF|ICG|DFF|DLL)} [[$inst getMaster] getName]]} {
                continue
            }
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    lappend nets [$input getNet]
                }
            }
        }
    }
    return 0
}

# Registers behind a clock gate, through the tree's buffers
proc gated_registers {gate} {
    set registers {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master]} {
                lappend registers [$inst getName]
            } elseif {[regexp {^(BUF|INV)} $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $registers
}

# Clock gates and SRAMs whose inputs have less setup slack than their
# outputs on the routed wires get delay buffers, up to three each, as the
# clock stage gives them on estimates: ahead of the gate where its enable
# is the worst input, and behind it otherwise. A gate enabled from the
# sample inputs keeps its registers within 25 ps after the mean at SS, as
# the clock stage's port window does, because sign-off holds them within
# 44 ps of it.
proc skew_gated_groups {} {
    global block
    set step 22.0
    set window 25.0
    set groups {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        set name [$inst getName]
        if {[string match ICG* $master] && [[$inst findITerm GCLK] getNet] ne "NULL"} {
            set registers [gated_registers $inst]
            set inputs [list [get_pins $name/ENA]]
            set outputs {}
            foreach register $registers {
                lappend inputs {*}[get_pins -quiet "$register/D $register/SI"]
                lappend outputs {*}[get_pins -quiet "$register/QN $register/Q"]
            }
            set kind [expr {[enabled_from_port $inst] ? "port" : "gate"}]
            dict set groups $name [list $kind $inputs $outputs 0 $registers]
        } elseif {$master eq "fakeram_256x64"} {
            dict set groups $name [list sram [get_pins "$name/addr_in* $name/wd_in* $name/we_in $name/ce_in"] \
                [get_pins $name/rd_out*] 0 {}]
        }
    }
    set added 0
    for {set round 0} {$round < 4} {incr round} {
        sta::worst_slack_cmd max
        set inserted 0
        dict for {name entry} $groups {
            lassign $entry kind inputs outputs done registers
            if {[llength $outputs] == 0} {
                continue
            }
            set slack_in [worst_slack_of $inputs]
            if {$slack_in >= 0} {
                continue
            }
            set slack_out [worst_slack_of $outputs]
            set pads [expr {min(3 - $done, int((min($slack_out, 1000.0) - $slack_in) / 2.0 / $step))}]
            if {$kind eq "port"} {
                set latest [tcl::mathfunc::max {*}[lmap register $registers {ss_arrival $register/CLK}]]
                set pads [expr {min($pads, int(($window + [mean_clock_arrival clk_core slow] - $latest) / $step))}]
            }
            if {$pads <= 0} {
                continue
            }
            if {$kind eq "sram"} {
                delay_before $name clk $pads
                set where "ahead of the SRAM"
            } elseif {[get_property [get_pins $name/ENA] slack_max] <= $slack_in} {
                delay_before $name CLK $pads
                set where "ahead of the gate"
            } else {
                delay_after $name $pads
                set where "behind the gate"
            }
            puts [format "routed clock: round %d, %s inputs %.1f ps, outputs %.1f ps, %d delay buffers %s" \
                $round $name $slack_in $slack_out $pads $where]
            dict set groups $name [list $kind $inputs $outputs [expr {$done + $pads}] $registers]
            incr inserted $pads
        }
        incr added $inserted
        if {$inserted == 0} {
            break
        }
    }
    return $added
}

proc balance_routed_clock {} {
    global block
    set step 22.0
    sta::worst_slack_cmd max
    puts [format "routed clock: mean register arrival %.1f ps at SS" [mean_clock_arrival clk_core slow]]

    # Register taps, to the latest
    set taps {}
    foreach inst [$block getInsts] {
        if {[regexp {^clock_registers_tap_\d+$} [$inst getName]]} {
            dict set taps [$inst getName] [ss_arrival [$inst getName]/A]
        }
    }
    if {[dict size $taps] != 8} {
        error "eco.tcl: [dict size $taps] register taps"
    }
    set latest [tcl::mathfunc::max {*}[dict values $taps]]
    set added 0
    dict for {name arrival} $taps {
        set pads [expr {int(($latest - $arrival) / $step + 0.5)}]
        puts [format "routed clock: %s at %.1f ps, %d delay buffers" $name $arrival $pads]
        if {$pads > 0} {
            delay_after $name $pads
            incr added $pads
        }
    }

    # Tile columns, by their slack
    set columns {}
    foreach inst [$block getInsts] {
        if {![regexp {^clock_column_\d+$} [$inst getName]]} {
            continue
        }
        set inputs {}
        set outputs {}
        set tiles {}
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            set tile [$iterm getInst]
            if {[[$tile getMaster] getName] ne "meq_tile"} {
                continue
            }
            lappend tiles [$tile getName]
            foreach pin [get_pins -of_objects [get_cells [$tile getName]]] {
                if {[get_property $pin direction] eq "output"} {
                    lappend outputs $pin
                } elseif {[get_full_name $pin] ne "[$tile getName]/clk_core"} {
                    lappend inputs $pin
                }
            }
        }
        if {[llength $inputs] == 0 || [llength $outputs] == 0} {
            error "eco.tcl: no tile pins behind [$inst getName]"
        }
        dict set columns [$inst getName] [list $inputs $outputs [lindex $tiles 0]]
    }
    if {[dict size $columns] != 6} {
        error "eco.tcl: [dict size $columns] tile columns"
    }
    for {set round 0} {$round < 6} {incr round} {
        sta::worst_slack_cmd max
        set inserted 0
        dict for {name entry} $columns {
            lassign $entry inputs outputs tile
            set slack_in  [worst_slack_of $inputs]
            set slack_out [worst_slack_of $outputs]
            set pads [expr {min(3, int((min($slack_out, 1000.0) - $slack_in) / 2.0 / $step))}]
            puts [format "routed clock: round %d, %s (%.1f ps at SS) inputs %.1f ps, outputs %.1f ps, %d delay buffers" \
                $round $name [ss_arrival $tile/clk_core] $slack_in $slack_out \
                [expr {$slack_in < 0 ? max(0, $pads) : 0}]]
            if {$slack_in >= 0 || $pads <= 0} {
                continue
            }
            delay_after $name $pads
            incr inserted $pads
        }
        incr added $inserted
        if {$inserted == 0} {
            break
        }
    }
    incr added [skew_gated_groups]
    sta::worst_slack_cmd max
    puts [format "routed clock: %d delay buffers, mean register arrival %.1f ps at SS, new wires not yet estimated" \
        $added [mean_clock_arrival clk_core slow]]
    return $added
}

if {$level eq "cooper_meq"} {
    set before [cell_snapshot]
    global_route -start_incremental
    if {[balance_routed_clock] > 0} {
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
