# ============================================================================
# sim_netlist.tcl  Netlist and SDF of a final level for simulation
# ============================================================================

set level_dir $::env(LEVEL_DIR)
set level     [file tail $level_dir]
set tile_dir  [file dirname $level_dir]/meq_tile
source [file dirname [info script]]/kit.tcl
suppress_message STA 1212

# SIM_SDF asks for the delays of corner SIM_CORNER, one corner a session.
# SIM_NETLIST asks for the netlist, which is the same at every corner.
set write_sdf [info exists ::env(SIM_SDF)]
if {$write_sdf} {
    set corner $::env(SIM_CORNER)
    foreach file [level_liberty $level $corner $tile_dir] {
        read_liberty $file
    }
}
read_db $level_dir/6_final.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Injected fault
# ----------------------------------------------------------------------------
# SCAN_FAULT=skip_flop takes one flop of chain 1 out of the chain in memory:
# the next stage's SI moves to the skipped flop's own SI net, so the chain
# loses a stage and its inversion. The first flop from the tenth on whose QN
# feeds the next SI directly is taken, since repair may have buffered some
# links. The late clock of scan_sim.py is an SDF change and passes no fault
# here.
if {[info exists ::env(SCAN_FAULT)] && $::env(SCAN_FAULT) ne ""} {
    if {$::env(SCAN_FAULT) ne "skip_flop"} {
        error "sim_netlist.tcl: unknown fault $::env(SCAN_FAULT)"
    }

    set members {}
    set chain -1
    set in [open $level_dir/scan_chains.txt]
    foreach line [split [read $in] \n] {
        if {[regexp {^chain (\d+) } $line -> chain]} {
            continue
        }
        set name [string trim $line]
        if {$chain == 1 && $name ne "" && ![string match "* chain *" $name]} {
            lappend members $name
        }
    }
    close $in

    set skipped ""
    foreach name [lrange $members 9 end] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        set input_net  [[$inst findITerm SI] getNet]
        set output_net [[$inst findITerm QN] getNet]
        set next_si {}
        foreach iterm [$output_net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend next_si $iterm
            }
        }
        if {$input_net ne "NULL" && [llength $next_si] == 1} {
            set next_si [lindex $next_si 0]
            $next_si disconnect
            $next_si connect $input_net
            set skipped $name
            break
        }
    }
    if {$skipped eq ""} {
        error "sim_netlist.tcl: no flop of chain 1 can be skipped"
    }
    puts "fault: $skipped taken out of chain 1"
}

# ----------------------------------------------------------------------------
# Timing of the corner
# ----------------------------------------------------------------------------
# Shift mode, the built tree and the extracted wires, read under the
# layout's own names
if {$write_sdf} {
    set ::env(SIGNOFF_MODE) shift
    set ::clock_tree_built 1
    read_sdc $project_dir/constraints/$level.sdc
    set_propagated_clock [all_clocks]
    read_spef $level_dir/6_final.spef
}

# ----------------------------------------------------------------------------
# Names for Icarus
# ----------------------------------------------------------------------------
# Icarus splits an SDF instance path at every dot, escaped or not, so an
# instance named g_window[0].samples[0]$_DFF_P_ is never found. Such
# instances take underscores for the dots in both the netlist and the SDF.
# scan_sim.py applies the same rule to the names it looks up.
set renamed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string first . $name] < 0} {
        continue
    }
    set new_name [string map {. _} $name]
    if {![$inst rename $new_name]} {
        error "sim_netlist.tcl: $name cannot be renamed $new_name, which is taken"
    }
    incr renamed
}
puts "renamed: $renamed instances with dots in their names"

# ----------------------------------------------------------------------------
# SDF
# ----------------------------------------------------------------------------
if {$write_sdf} {
    write_sdf -no_timestamp -no_version $::env(SIM_SDF)
    puts "sdf: $::env(SIM_SDF) at corner $corner ([kit_corner_tag $corner])"
}

# ----------------------------------------------------------------------------
# Cells of the shift
# ----------------------------------------------------------------------------
# Only the sequential cells and the logic behind the clock, scan input and
# scan enable pins, the tiles' clock and scan pins and the scan outputs are
# written. The rest reaches D and ENA pins alone, which shift mode never
# selects, yet the chains' random bits toggle it every cycle: the tile ran
# 124 s with it and 11 s without. It is removed after the SDF is written,
# and those pins are left open. In the kit every sequential cell has a CLK
# pin.
if {[info exists ::env(SIM_NETLIST)]} {
    set pending {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            foreach iterm [$inst getITerms] {
                if {[regexp {^(clk_core|scan_en|scan_in\[\d+\])$} [[$iterm getMTerm] getName]]} {
                    lappend pending $iterm
                }
            }
        } elseif {[$master findMTerm CLK] ne "NULL"} {
            set kept($inst) 1
            foreach pin {CLK SI SE} {
                set iterm [$inst findITerm $pin]
                if {$iterm ne "NULL"} {
                    lappend pending $iterm
                }
            }
        }
    }
    foreach bterm [$block getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend pending $bterm
        }
    }

    for {set index 0} {$index < [llength $pending]} {incr index} {
        set net [[lindex $pending $index] getNet]
        if {$net eq "NULL" || [info exists visited($net)]} {
            continue
        }
        set visited($net) 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isOutputSignal] || [info exists kept($inst)]} {
                continue
            }
            set kept($inst) 1
            set master [$inst getMaster]
            if {![$master isBlock] && [$master findMTerm CLK] eq "NULL"} {
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal]} {
                        lappend pending $input
                    }
                }
            }
        }
    }

    # Each cell is released first, because odb refuses to destroy a
    # dont_touch cell, as the clock cells are until the final stage.
    set removed 0
    foreach inst [$block getInsts] {
        if {![info exists kept($inst)]} {
            $inst setDoNotTouch 0
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    puts "netlist: [array size kept] cells of the shift kept, $removed removed"
    write_verilog $::env(SIM_NETLIST)
}
