# ============================================================================
# clock_balance.tcl  Top clock balance on the routed wires
# ============================================================================

# The top's clock stage balances its trees on placement estimates, and the
# routed wires do not keep that balance. On run 34's extracted SS arrivals
# the register H-tree's west taps came 39 to 82 ps after its east taps and
# the tile columns spread over 73 ps, where the clock stage had them within
# 12 ps. The ECO therefore balances the tree again on the extracted wires.
# Delay buffers ahead of each early tap bring it to the latest, beside the
# tap, so the long H-tree nets keep their routes and the tap still drives
# its own tree: run 35's buffers behind the taps drove up to 9.5 fF of the
# taps' wires and took 41 ps each at SS, not 22. Then the tile columns,
# clock gates and SRAMs take delay as the clock stage's useful-skew step
# gives it, by the slack of their inputs and outputs. On run 34's wires,
# balancing the columns to the mean register arrival instead took the
# tiles' outputs into the adaptation core to -108 ps.
proc ss_arrival {pin_name} {
    set vertex [lindex [[get_pins $pin_name] vertices] 0]
    set arrivals [::clock_arrival::at_vertex $vertex rise]
    if {![dict exists $arrivals clk_core slow]} {
        error "clock_balance.tcl: clk_core does not reach $pin_name at SS"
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
        set name ${::clock_balance_prefix}_[incr ::clock_balance_count]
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
set clock_balance_count 0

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

# Registers on the paths of the sample, symbol and scan ports, found
# through the logic between them and the ports
proc port_register_names {} {
    global block
    set names {}
    set inputs {}
    set outputs {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getNet] eq "NULL" || ![regexp {^(smp_|sym_|scan_in|scan_out)} [$bterm getName]]} {
            continue
        }
        if {[$bterm getIoType] eq "INPUT"} {
            lappend inputs [$bterm getNet]
        } else {
            lappend outputs [$bterm getNet]
        }
    }
    set seen {}
    while {[llength $inputs]} {
        set net [lindex $inputs end]
        set inputs [lrange $inputs 0 end-1]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || [$inst isBlock]} {
                continue
            }
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master]} {
                dict set names [$inst getName] 1
            } elseif {![string match ICG* $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend inputs [$output getNet]
                    }
                }
            }
        }
    }
    set seen {}
    while {[llength $outputs]} {
        set net [lindex $outputs end]
        set outputs [lrange $outputs 0 end-1]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isOutputSignal] || [$inst isBlock]} {
                continue
            }
            if {[string match SDFH* [[$inst getMaster] getName]]} {
                dict set names [$inst getName] 1
            } else {
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        lappend outputs [$input getNet]
                    }
                }
            }
        }
    }
    return $names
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
# is the worst input, and behind it otherwise. A group with port registers
# keeps them within 25 ps after the mean at SS, as the clock stage's port
# window does, because sign-off holds them within 44 ps of it. Run 35 held
# only the sample input gates so, and three delay buffers ahead of a tap
# bank index gate took a scan port register 57 ps after the mean.
proc skew_gated_groups {} {
    global block
    set step 22.0
    set window 25.0
    set port_registers [port_register_names]
    puts "clock balance: [dict size $port_registers] registers on port paths"
    if {[dict size $port_registers] == 0} {
        error "clock_balance.tcl: no register on a port path"
    }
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
            set on_port {}
            foreach register $registers {
                if {[dict exists $port_registers $register]} {
                    lappend on_port $register
                }
            }
            if {[enabled_from_port $inst]} {
                set on_port $registers
            }
            set kind [expr {[llength $on_port] ? "port" : "gate"}]
            dict set groups $name [list $kind $inputs $outputs 0 $on_port]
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
            puts [format "clock balance: round %d, %s inputs %.1f ps, outputs %.1f ps, %d delay buffers %s" \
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

proc balance_clock {prefix} {
    global block
    set ::clock_balance_prefix $prefix
    set step 22.0
    sta::worst_slack_cmd max
    puts [format "clock balance: mean register arrival %.1f ps at SS" [mean_clock_arrival clk_core slow]]

    # Register taps, to the latest
    set taps {}
    foreach inst [$block getInsts] {
        if {[regexp {^clock_registers_tap_\d+$} [$inst getName]]} {
            dict set taps [$inst getName] [ss_arrival [$inst getName]/A]
        }
    }
    if {[dict size $taps] != 8} {
        error "clock_balance.tcl: [dict size $taps] register taps"
    }
    set latest [tcl::mathfunc::max {*}[dict values $taps]]
    set added 0
    dict for {name arrival} $taps {
        set pads [expr {int(($latest - $arrival) / $step + 0.5)}]
        puts [format "clock balance: %s at %.1f ps, %d delay buffers" $name $arrival $pads]
        if {$pads > 0} {
            delay_before $name A $pads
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
            error "clock_balance.tcl: no tile pins behind [$inst getName]"
        }
        dict set columns [$inst getName] [list $inputs $outputs [lindex $tiles 0]]
    }
    if {[dict size $columns] != 6} {
        error "clock_balance.tcl: [dict size $columns] tile columns"
    }
    for {set round 0} {$round < 6} {incr round} {
        sta::worst_slack_cmd max
        set inserted 0
        dict for {name entry} $columns {
            lassign $entry inputs outputs tile
            set slack_in  [worst_slack_of $inputs]
            set slack_out [worst_slack_of $outputs]
            set pads [expr {min(3, int((min($slack_out, 1000.0) - $slack_in) / 2.0 / $step))}]
            puts [format "clock balance: round %d, %s (%.1f ps at SS) inputs %.1f ps, outputs %.1f ps, %d delay buffers" \
                $round $name [ss_arrival $tile/clk_core] $slack_in $slack_out \
                [expr {$slack_in < 0 ? max(0, $pads) : 0}]]
            if {$slack_in >= 0 || $pads <= 0} {
                continue
            }
            delay_before $name A $pads
            incr inserted $pads
        }
        incr added $inserted
        if {$inserted == 0} {
            break
        }
    }
    incr added [skew_gated_groups]
    sta::worst_slack_cmd max
    puts [format "clock balance: %d delay buffers, mean register arrival %.1f ps at SS, new wires not yet estimated" \
        $added [mean_clock_arrival clk_core slow]]
    return $added
}

