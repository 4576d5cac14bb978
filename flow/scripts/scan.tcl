# ============================================================================
# scan.tcl  Scan flop swap and placement-order stitching
# ============================================================================

# The kit's scan flops have QN only, so a chain inverts at every stage. The
# flow's own scan_replace crashes on this kit, hence the database edits.

# Replaces every DFFHQNx<n> by SDFHx<n> of the same flavour, keeping the
# instance name, and ties SE to scan_en.
proc scan_swap {} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set scan_enable [$block findNet scan_en]
    if {$scan_enable eq "NULL"} {
        error "scan_swap: no scan_en net"
    }

    set count 0
    foreach inst [$block getInsts] {
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour]} {
            continue
        }
        set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
        set name [$inst getName]
        set scan_flop [odb::dbInst_create $block $scan_master ${name}.scan]
        foreach pin {D CLK QN} {
            set net [[$inst findITerm $pin] getNet]
            if {$net ne "NULL"} {
                [$scan_flop findITerm $pin] connect $net
            }
        }
        [$scan_flop findITerm SE] connect $scan_enable
        odb::dbInst_destroy $inst
        $scan_flop rename $name
        incr count
    }
    puts "scan_swap: $count flops replaced"
    return $count
}

# Returns the scan flops in a serpentine order over bands of band_size
# (horizontal bands, or vertical ones where bands is columns), so that a run
# of consecutive flops forms a compact patch.
proc scan_serpentine {flops band_size {bands rows}} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        if {$bands eq "columns"} {
            lassign [list $y $x] x y
        }
        set band [expr {int($y / $band_size)}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along [$inst getName] $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
        lappend ordered [lindex $item 3]
    }
    return $ordered
}

# Disconnects whatever drives the port's net and returns that net, now fed
# by nothing. A driver left without loads is removed.
proc scan_free_output {port_name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port_name]
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            $iterm disconnect
            set loaded 0
            foreach other [$inst getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                    set loaded 1
                }
            }
            if {!$loaded} {
                odb::dbInst_destroy $inst
            }
        }
    }
    return $net
}

# Stitches the flops in order from head_net and returns the net of the last
# QN, which the caller connects to the next chain element.
proc scan_thread {flops head_net} {
    set block [ord::get_db_block]
    set previous $head_net
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block [$inst getName].scan_qn]
            [$inst findITerm QN] connect $previous
        }
    }
    return $previous
}

# Stitches the flops in the given order into one chain from head_net to the
# port tail_port, with a buffer in front of the port so that a functional
# net does not carry the port load. Returns the number of flops.
proc scan_link {flops head_net tail_port buffer_master} {
    set block [ord::get_db_block]
    set previous [scan_thread $flops $head_net]
    set tail_net [scan_free_output $tail_port]
    # A name with brackets comes back from a SPEF escaped and then matches
    # no instance, so the buffer takes the chain number alone.
    regsub -all {[^0-9]} $tail_port {} chain
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $tail_net
    lassign [[lindex $flops end] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return [llength $flops]
}

# Writes one line a chain (number, head, tail, length) followed by its flops.
proc scan_write_chains {file_name chains} {
    set out [open $file_name w]
    foreach chain $chains {
        lassign $chain number head tail flops
        puts $out "chain $number $head $tail [llength $flops]"
        foreach inst $flops {
            puts $out "  [$inst getName]"
        }
    }
    close $out
}

# Returns the scan flop whose QN reaches the D pin of inst directly or
# through one buffer or inverter (a QN-only flop gets an inverter behind
# it), or an empty string.
proc scan_feeder {inst} {
    set net [[$inst findITerm D] getNet]
    for {set hop 0} {$hop < 2 && $net ne "NULL"} {incr hop} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[string match SDFH* [[$driver getMaster] getName]]} {
            return $driver
        }
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
        if {[llength $inputs] != 1} {
            return ""
        }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

# Groups the synchronizer flops among flops (names matching one of the
# patterns, grouped by parent instance) and returns one list a synchronizer,
# in stage order.
proc scan_synchronizers {flops patterns} {
    set groups {}
    foreach inst $flops {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                dict lappend groups [file dirname [$inst getName]] $inst
                break
            }
        }
    }
    set ordered {}
    dict for {parent members} $groups {
        set next_of {}
        set first {}
        foreach inst $members {
            set feeder [scan_feeder $inst]
            if {$feeder ne "" && $feeder in $members} {
                dict set next_of $feeder $inst
            } else {
                lappend first $inst
            }
        }
        if {[llength $first] != 1} {
            error "scan_synchronizers: $parent has no single first stage"
        }
        set stages $first
        while {[dict exists $next_of [lindex $stages end]]} {
            lappend stages [dict get $next_of [lindex $stages end]]
        }
        if {[llength $stages] != [llength $members]} {
            error "scan_synchronizers: $parent stages do not form one line"
        }
        lappend ordered $stages
    }
    return $ordered
}

# Returns the ordered flops as units to be stitched whole: one list a flop,
# and one list a synchronizer in stage order at the place of its first stage.
# A chain then never leaves a synchronizer's first stage for another flop.
proc scan_units {ordered synchronizers} {
    set group_of {}
    foreach stages $synchronizers {
        foreach inst $stages {
            dict set group_of $inst $stages
        }
    }
    set units {}
    foreach inst $ordered {
        if {![dict exists $group_of $inst]} {
            lappend units [list $inst]
        } elseif {$inst eq [lindex [dict get $group_of $inst] 0]} {
            lappend units [dict get $group_of $inst]
        }
    }
    return $units
}

# Returns net and every net that it reaches through buffers, since the
# timing-driven placer may have buffered a scan path between blocks.
proc scan_buffered_nets {net} {
    set nets [list $net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isInputSignal] && [string match BUF* [$master getName]]} {
                lappend nets [[[$iterm getInst] findITerm Y] getNet]
            }
        }
    }
    return $nets
}
