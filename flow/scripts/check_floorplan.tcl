# ============================================================================
# check_floorplan.tcl  Floorplan and scan targets of a placed level
# ============================================================================

set level_dir $::env(LEVEL_DIR)
set level     [file tail $level_dir]
set failures  0

proc report {item ok figure limit} {
    global failures
    if {!$ok} {
        incr failures
    }
    puts [format "%-4s  %-32s %-40s limit %s" [expr {$ok ? "PASS" : "FAIL"}] $item $figure $limit]
}

proc finish {} {
    global failures
    if {$failures > 0} {
        puts "FLOORPLAN CHECK FAIL"
        exit 1
    }
    puts "FLOORPLAN CHECK PASS"
    exit 0
}

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------
set stage_input $level_dir/3_place.odb
if {[info exists ::env(CHECK_DB)]} {
    set stage_input $::env(CHECK_DB)
}
set scan_file $level_dir/scan_chains.txt
if {[info exists ::env(SCAN_CHAINS)]} {
    set scan_file $::env(SCAN_CHAINS)
}

if {$level ni {meq_tile cooper_meq}} {
    report "level" 0 $level "meq_tile or cooper_meq"
    finish
}
if {![file readable $stage_input]} {
    report "database" 0 "$stage_input missing" "placed database"
    finish
}
source [file dirname [info script]]/load.tcl

set dbu     [$block getDbUnitsPerMicron]
set die     [$block getDieArea]
set die_mid [expr {([$die xMin] + [$die xMax]) / 2.0}]

# ----------------------------------------------------------------------------
# Injected faults
# ----------------------------------------------------------------------------
# CHECK_FAULT damages the database in memory, to show that the check fails.
set fault [expr {[info exists ::env(CHECK_FAULT)] ? $::env(CHECK_FAULT) : ""}]
switch -- $fault {
    "" {}
    east_pin {
        foreach bterm [$block getBTerms] {
            if {[$bterm getSigType] eq "SIGNAL" && [$bterm getName] ne "clk_core"} {
                break
            }
        }
        place_pin -pin_name [$bterm getName] -layer M4 -pin_size {0.288 0.024} \
            -location [list [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / 2.0 / $dbu}]] \
            -force_to_die_boundary
        puts "fault: pin [$bterm getName] moved to the east edge"
    }
    tile_orientation {
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] eq "meq_tile" && [$inst getOrient] eq "MX"} {
                lassign [$inst getLocation] x y
                $inst setPlacementStatus PLACED
                $inst setOrient R0
                $inst setLocation $x $y
                puts "fault: [$inst getName] turned to R0"
                break
            }
        }
    }
    default {
        report "fault" 0 $fault "east_pin or tile_orientation"
        finish
    }
}

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------
# Returns the die edges that the pin shapes of bterm touch, "none" for a
# shape inside the die and "unplaced" for a pin without shapes.
proc pin_sides {bterm} {
    global die
    set sides {}
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set touched 0
            foreach {side hit} [list \
                    north [expr {[$box yMax] >= [$die yMax]}] south [expr {[$box yMin] <= [$die yMin]}] \
                    east  [expr {[$box xMax] >= [$die xMax]}] west  [expr {[$box xMin] <= [$die xMin]}]] {
                if {$hit} {
                    set touched 1
                    if {$side ni $sides} {
                        lappend sides $side
                    }
                }
            }
            if {!$touched && "none" ni $sides} {
                lappend sides none
            }
        }
    }
    if {$sides eq {}} {
        return unplaced
    }
    return $sides
}

set signal_pins {}
set supply_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supply_pins $bterm
    } else {
        lappend signal_pins $bterm
    }
}

# ----------------------------------------------------------------------------
# Tile outline and pins
# ----------------------------------------------------------------------------
if {$level eq "meq_tile"} {
    set core [$block getCoreArea]
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
    set utilization [expr {100.0 * $cell_area / ([$core dx] * double([$core dy]))}]
    report "utilization" [expr {abs($utilization - 58.0) <= 2.0}] \
        [format "%.1f %% (cells and taps over core)" $utilization] "56.0 to 60.0 %"

    set north 0
    set elsewhere {}
    foreach bterm $signal_pins {
        if {[pin_sides $bterm] eq "north"} {
            incr north
        } else {
            lappend elsewhere "[$bterm getName] ([join [pin_sides $bterm] ,])"
        }
    }
    report "signal pins on north edge" [expr {$north == [llength $signal_pins] && $north > 0}] \
        "$north of [llength $signal_pins]" "all"
    report "pins on other edges" [expr {[llength $elsewhere] == 0}] \
        "[llength $elsewhere] [lrange $elsewhere 0 2]" "0"

    set clock [$block findBTerm clk_core]
    if {$clock eq "NULL" || [pin_sides $clock] ne "north"} {
        report "clk_core at middle of north edge" 0 "no clk_core pin on the north edge" "5.0 um"
    } else {
        set box [$clock getBBox]
        set offset [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $die_mid) / $dbu}]
        report "clk_core at middle of north edge" [expr {$offset <= 5.0}] \
            [format "%.3f um from the middle" $offset] "5.0 um"
    }
}

# ----------------------------------------------------------------------------
# Top outline and tile array
# ----------------------------------------------------------------------------
if {$level eq "cooper_meq"} {
    set aspect [expr {double([$die dx]) / [$die dy]}]
    report "die aspect" [expr {abs($aspect / 2.5 - 1) <= 0.02}] [format "%.4f : 1" $aspect] "2.45 to 2.55"

    set tiles {}
    set srams {}
    foreach inst [$block getInsts] {
        switch [[$inst getMaster] getName] {
            meq_tile       { lappend tiles $inst }
            fakeram_256x64 { lappend srams $inst }
        }
    }

    # Rows and columns by position, west to east and south to north
    set columns {}
    set rows {}
    foreach inst $tiles {
        set box [$inst getBBox]
        dict lappend columns [$box xMin] $inst
        dict lappend rows [$box yMin] $inst
    }
    set columns [lsort -integer -stride 2 -index 0 $columns]
    set rows    [lsort -integer -stride 2 -index 0 $rows]
    set array_ok [expr {[llength $tiles] == 12 && [dict size $columns] == 6 && [dict size $rows] == 2}]
    dict for {x members} $columns {
        if {[llength $members] != 2} {
            set array_ok 0
        }
    }
    report "tile array" $array_ok \
        "[llength $tiles] tiles in [dict size $columns] columns x [dict size $rows] rows" "12 in 6 x 2"

    if {$array_ok} {
        set south_row [lindex [dict values $rows] 0]
        set north_row [lindex [dict values $rows] 1]

        set misplaced {}
        set column 0
        dict for {x members} $columns {
            foreach inst $members {
                set expected [expr {$inst in $north_row ? 2 * $column : 2 * $column + 1}]
                if {![regexp {g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane] || $lane != $expected} {
                    lappend misplaced [$inst getName]
                }
            }
            incr column
        }
        report "lane order" [expr {[llength $misplaced] == 0}] \
            "[llength $misplaced] misplaced [lrange $misplaced 0 1]" "lane 2c north, 2c+1 south"

        set turned {}
        set away {}
        foreach inst $tiles {
            set north [expr {$inst in $north_row}]
            if {[$inst getOrient] ne [expr {$north ? "MX" : "R0"}]} {
                lappend turned "[$inst getName] [$inst getOrient]"
            }
            set box [$inst getBBox]
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                    continue
                }
                set pin [$iterm getBBox]
                if {$north ? [$pin yMin] > [$box yMin] : [$pin yMax] < [$box yMax]} {
                    lappend away [$inst getName]
                    break
                }
            }
        }
        report "tile orientation" [expr {[llength $turned] == 0}] \
            "[llength $turned] wrong [lrange $turned 0 1]" "north MX, south R0"
        report "tile pins facing spine" [expr {[llength $away] == 0}] \
            "[llength $away] tiles with pins elsewhere" "all"

        set widest 0.0
        set narrowest 1e9
        foreach row [list $south_row $north_row] {
            set edges {}
            foreach inst $row {
                lappend edges [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
            }
            set edges [lsort -integer -index 0 $edges]
            for {set i 1} {$i < [llength $edges]} {incr i} {
                set gap [expr {([lindex $edges $i 0] - [lindex $edges [expr {$i - 1}] 1]) / double($dbu)}]
                set widest    [expr {max($widest, $gap)}]
                set narrowest [expr {min($narrowest, $gap)}]
            }
        }
        report "channels between tiles" [expr {$widest <= 12.0 && $narrowest > 0}] \
            [format "%.3f to %.3f um" $narrowest $widest] "0 to 12.0 um"
    }

    # ------------------------------------------------------------------------
    # SRAMs
    # ------------------------------------------------------------------------
    set row_boxes {}
    foreach row [$block getRows] {
        lappend row_boxes [$row getBBox]
    }
    if {$array_ok} {
        set spine_bottom [[[lindex $south_row 0] getBBox] yMax]
        set spine_top    [[[lindex $north_row 0] getBBox] yMin]
        set west_column  [[lindex [dict values $columns] 0 0] getBBox]
        set east_column  [[lindex [dict values $columns] end 0] getBBox]
    }
    foreach {name end orientation} {u_snap_x west MY u_snap_y east R0} {
        set found {}
        foreach inst $srams {
            if {[string match *${name}* [$inst getName]]} {
                lappend found $inst
            }
        }
        if {[llength $found] != 1 || !$array_ok} {
            report "$name place" 0 "[llength $found] instances, tile array [expr {$array_ok ? "found" : "broken"}]" \
                "one, $end end of spine"
            report "$name keep-out" 0 "no instance" "more than 0 um"
            continue
        }
        set inst [lindex $found 0]
        set box  [$inst getBBox]
        set column [expr {$end eq "west" ? $west_column : $east_column}]
        set placed [expr {[$box xMin] >= [$column xMin] && [$box xMax] <= [$column xMax] \
                          && [$box yMin] >= $spine_bottom && [$box yMax] <= $spine_top}]
        report "$name place" [expr {$placed && [$inst getOrient] eq $orientation}] \
            [format "%s at %.3f %.3f um" [$inst getOrient] [expr {[$box xMin] / double($dbu)}] \
                 [expr {[$box yMin] / double($dbu)}]] "$orientation in spine, $end column"

        # The floorplan cuts the rows around each macro instead of setting a
        # halo, so the row-free margin counts as a keep-out as well.
        set margins {}
        set halo [$inst getHalo]
        if {$halo ne "NULL"} {
            lappend margins [expr {min([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax])}]
        }
        foreach blockage [$block getBlockages] {
            set area [$blockage getBBox]
            lappend margins [expr {min([$box xMin] - [$area xMin], [$box yMin] - [$area yMin], \
                                       [$area xMax] - [$box xMax], [$area yMax] - [$box yMax])}]
        }
        set clearance 1e9
        foreach row $row_boxes {
            set dx [expr {max([$row xMin] - [$box xMax], [$box xMin] - [$row xMax])}]
            set dy [expr {max([$row yMin] - [$box yMax], [$box yMin] - [$row yMax])}]
            set clearance [expr {min($clearance, max($dx, $dy))}]
        }
        lappend margins $clearance
        set keepout [expr {max(0, [tcl::mathfunc::max {*}$margins]) / double($dbu)}]
        report "$name keep-out" [expr {$keepout > 0}] [format "%.3f um" $keepout] "more than 0 um"
    }

    # ------------------------------------------------------------------------
    # Macro legality
    # ------------------------------------------------------------------------
    set macros [concat $tiles $srams]
    set outside {}
    foreach inst $macros {
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}
            || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
            || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            lappend outside [$inst getName]
        }
    }
    report "macros placed inside die" [expr {[llength $outside] == 0 && [llength $srams] == 2}] \
        "[llength $outside] of [llength $macros] outside or unplaced" "0"

    set keepouts {}
    foreach inst $macros {
        set box  [$inst getBBox]
        set halo [$inst getHalo]
        set grow [expr {$halo eq "NULL" ? {0 0 0 0} : [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]}]
        lappend keepouts [list [expr {[$box xMin] - [lindex $grow 0]}] [expr {[$box yMin] - [lindex $grow 1]}] \
                               [expr {[$box xMax] + [lindex $grow 2]}] [expr {[$box yMax] + [lindex $grow 3]}]]
    }
    set overlaps {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        foreach area $keepouts {
            lassign $area x0 y0 x1 y1
            if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                lappend overlaps [$inst getName]
            }
        }
    }
    report "cells over macros or halos" [expr {[llength $overlaps] == 0}] \
        "[llength $overlaps] [lrange $overlaps 0 1]" "0"

    # ------------------------------------------------------------------------
    # Pins
    # ------------------------------------------------------------------------
    set north 0
    set west 0
    set data_count 0
    set stray {}
    foreach bterm $signal_pins {
        set sides [pin_sides $bterm]
        if {[regexp {^(smp|sym)_} [$bterm getName]]} {
            incr data_count
            if {$sides eq "north"} {
                incr north
            }
        } elseif {$sides eq "west"} {
            incr west
        }
        if {"east" in $sides || "south" in $sides} {
            lappend stray [$bterm getName]
        }
    }
    report "data pins on north edge" [expr {$north == $data_count && $north > 0}] "$north of $data_count" "all"
    report "control pins on west edge" [expr {$west == [llength $signal_pins] - $data_count && $west > 0}] \
        "$west of [expr {[llength $signal_pins] - $data_count}]" "all"
    report "pins on east or south edge" [expr {[llength $stray] == 0}] "[llength $stray] [lrange $stray 0 2]" "0"

    foreach {prefix half} {smp west sym east} {
        set order [list [$block findBTerm ${prefix}_valid]]
        for {set bit 0} {[$block findBTerm "${prefix}_data\[$bit\]"] ne "NULL"} {incr bit} {
            lappend order [$block findBTerm "${prefix}_data\[$bit\]"]
        }
        set in_order [expr {[lindex $order 0] ne "NULL" && $bit > 0}]
        set previous -1
        foreach bterm [expr {$in_order ? $order : {}}] {
            set box [$bterm getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
            if {$x <= $previous || ($half eq "west" ? $x >= $die_mid : $x <= $die_mid)} {
                set in_order 0
            }
            set previous $x
        }
        report "${prefix} pins in order" $in_order "${prefix}_valid and $bit data bits" \
            "$half half, west to east"
    }
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
# The range comes from whichever settings the level's flow holds: ORFS
# MIN/MAX_ROUTING_LAYER, Tcl variables of the same names or
# set_routing_layers -signal.
set top_signal_layer [expr {$level eq "meq_tile" ? 6 : 7}]
set top_supply_layer [expr {$level eq "meq_tile" ? 6 : 9}]
set other_level      [expr {$level eq "meq_tile" ? "top" : "tile"}]

# layers.tcl holds the route-stage settings of both levels side by side, and
# is left to sign-off's routing check, which reads the routed layers.
set setting_files [list $project_dir/flow/$level/config.mk]
foreach script [lsort [glob $project_dir/flow/scripts/*.tcl]] {
    if {[file tail $script] ni {check_floorplan.tcl layers.tcl} && ![string match *_$other_level.tcl $script]} {
        lappend setting_files $script
    }
}
set lowest {}
set highest {}
set sources {}
foreach file $setting_files {
    if {![file readable $file]} {
        continue
    }
    set in [open $file]
    set text [read $in]
    close $in
    foreach {match bound layer} [regexp -all -inline -nocase -line \
            {^\s*(?:export\s+|set\s+)?(min|max)_routing_layer\s*\??=?\s*M(\d+)} $text] {
        lappend [expr {[string tolower $bound] eq "min" ? "lowest" : "highest"}] $layer
        lappend sources [file tail $file]
    }
    foreach {match low high} [regexp -all -inline -line {set_routing_layers\s.*-signal\s+M(\d+)-M(\d+)} $text] {
        lappend lowest $low
        lappend highest $high
        lappend sources [file tail $file]
    }
}
set lowest  [lsort -unique -integer $lowest]
set highest [lsort -unique -integer $highest]
if {[llength $lowest] == 0 && [llength $highest] == 0} {
    report "routing layers (settings)" 0 "no setting in flow/$level or flow/scripts" \
        "within M1..M$top_signal_layer"
} elseif {[llength $lowest] != 1 || [llength $highest] != 1} {
    report "routing layers (settings)" 0 "lowest {M[join $lowest { M}]} highest {M[join $highest { M}]}" \
        "one range within M1..M$top_signal_layer"
} else {
    report "routing layers (settings)" [expr {$lowest >= 1 && $highest <= $top_signal_layer}] \
        "M$lowest..M$highest ([join [lsort -unique $sources] ,])" "within M1..M$top_signal_layer"
}

set highest 0
foreach bterm $signal_pins {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set highest [expr {max($highest, [[$box getTechLayer] getRoutingLevel])}]
        }
    }
}
report "signal pin layers" [expr {$highest > 0 && $highest <= $top_signal_layer}] \
    "up to M$highest" "M$top_signal_layer"

set pin_layers {}
foreach bterm $supply_pins {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            lappend pin_layers [[$box getTechLayer] getName]
        }
    }
}
set pin_layers [lsort -unique $pin_layers]
report "supply pin layer" [expr {$pin_layers eq "M$top_supply_layer" && [llength $supply_pins] >= 2}] \
    "[llength $supply_pins] nets on [join $pin_layers ,]" "M$top_supply_layer"

set highest 0
foreach bterm $supply_pins {
    foreach wire [[$bterm getNet] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia]} {
                set highest [expr {max($highest, [[$box getTechLayer] getRoutingLevel])}]
            }
        }
    }
}
report "supply grid layers" [expr {$highest == $top_supply_layer}] "up to M$highest" "M$top_supply_layer"

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
set flops {}
set plain {}
foreach cell [all_registers -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops $inst
    } else {
        lappend plain [$inst getName]
    }
}
report "scan flops" [expr {[llength $plain] == 0 && [llength $flops] > 0}] \
    "[llength $flops] scan, [llength $plain] other [lrange $plain 0 1]" "every flop SDFH"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Chain files list "chain <n> <head> <tail> <length>" and then one member a
# line, a flop or "<tile> chain <k>".
proc read_chains {file_name} {
    set chains {}
    if {![file readable $file_name]} {
        return $chains
    }
    set in [open $file_name]
    foreach line [split [read $in] \n] {
        if {[regexp {^chain (\d+) \S+ \S+ (\d+)$} $line -> chain length]} {
            dict set chains $chain [list $length {}]
        } elseif {[info exists chain] && [string trim $line] ne ""} {
            dict set chains $chain [list $length [concat [lindex [dict get $chains $chain] 1] [list [string trim $line]]]]
        }
    }
    close $in
    return $chains
}

# Returns the scan elements that net feeds, directly or through buffers and
# inverters that repair may have put on a link: the SI pins of scan flops,
# scan_in pins of tiles and scan_out ports. Run 35's ECO left up to nine
# hold buffers in a row on a link, so the trace goes 40 cells deep.
proc scan_successors {net depth} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        set pin    [[$iterm getMTerm] getName]
        if {[$master isBlock]} {
            if {[string match scan_in* $pin]} {
                lappend found [list tile $iterm]
            }
        } elseif {[string match SDFH* [$master getName]]} {
            if {$pin eq "SI"} {
                lappend found [list flop $inst]
            }
        } elseif {$depth < 40} {
            set inputs 0
            set outputs {}
            foreach other [$inst getITerms] {
                if {[$other isInputSignal]} {
                    incr inputs
                } elseif {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                    lappend outputs [$other getNet]
                }
            }
            if {$inputs == 1 && [llength $outputs] == 1} {
                lappend found {*}[scan_successors [lindex $outputs 0] [expr {$depth + 1}]]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]] && [$bterm getIoType] eq "OUTPUT"} {
            lappend found [list port $bterm]
        }
    }
    return $found
}

set chains [read_chains $scan_file]
if {$level eq "meq_tile"} {
    set chain_count 4
    set core_chains 4
    set tile_chains {}
} else {
    set chain_count 17
    set core_chains 16
    set tile_chain_file $tile_dir/scan_chains.txt
    if {[info exists ::env(TILE_SCAN_CHAINS)]} {
        set tile_chain_file $::env(TILE_SCAN_CHAINS)
    }
    set tile_chains [read_chains $tile_chain_file]
    report "tile chain file" [expr {[dict size $tile_chains] == 4}] \
        "[dict size $tile_chains] chains in [file tail $tile_chain_file]" "4"
}
set scan_ports 0
foreach bterm $signal_pins {
    if {[string match scan_in* [$bterm getName]]} {
        incr scan_ports
    }
}
report "scan chains" [expr {[dict size $chains] == $chain_count && $scan_ports == $chain_count}] \
    "[dict size $chains] in [file tail $scan_file], $scan_ports scan_in ports" $chain_count

# Trace every chain from its scan_in port
set on_chain {}
set lengths {}
set next_of {}
set broken 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set members {}
    set tiles_passed {}
    set length 0
    set problem ""
    set previous ""
    while {$problem eq ""} {
        if {$net eq "NULL"} {
            set problem "open link after [llength $members] members"
            break
        }
        set next [scan_successors $net 0]
        if {[llength $next] != 1} {
            set problem "[llength $next] successors after [llength $members] members"
            break
        }
        lassign [lindex $next 0] kind object
        if {$kind eq "port"} {
            if {[$object getName] ne "scan_out\[$chain\]"} {
                set problem "ends at [$object getName]"
            }
            if {$previous ne ""} {
                dict set next_of $previous ""
            }
            break
        }
        if {[llength $members] > [llength $flops] + 12} {
            set problem "loop"
            break
        }
        if {$kind eq "flop"} {
            if {$previous ne ""} {
                dict set next_of $previous $object
            }
            set previous $object
            lappend members [$object getName]
            dict lappend on_chain $object $chain
            incr length
            set net [[$object findITerm QN] getNet]
        } else {
            if {$previous ne ""} {
                dict set next_of $previous [$object getInst]
            }
            set previous ""
            set tile [$object getInst]
            regexp {scan_in\[(\d+)\]} [[$object getMTerm] getName] -> tile_chain
            if {![regexp {g_lane\\?\[(\d+)\\?\]} [$tile getName] -> lane]} {
                set problem "no lane in [$tile getName]"
                break
            }
            lappend members "[$tile getName] chain $tile_chain"
            lappend tiles_passed [expr {4 * $lane + $tile_chain}]
            if {![dict exists $tile_chains $tile_chain]} {
                set problem "no length of tile chain $tile_chain"
                break
            }
            incr length [lindex [dict get $tile_chains $tile_chain] 0]
            set net [[$tile findITerm "scan_out\[$tile_chain\]"] getNet]
        }
    }

    if {$problem eq "" && [dict exists $chains $chain]} {
        lassign [dict get $chains $chain] file_length file_members
        if {$file_length != $length || $file_members ne $members} {
            set problem "differs from the chain file ($file_length)"
        }
    } elseif {$problem eq ""} {
        set problem "not in the chain file"
    }
    set expected {}
    if {$level eq "cooper_meq" && $chain < $core_chains} {
        set expected [list [expr {3 * $chain}] [expr {3 * $chain + 1}] [expr {3 * $chain + 2}]]
    }
    if {$problem eq "" && $tiles_passed ne $expected} {
        set problem "passes tile chains {$tiles_passed}"
    }
    if {$chain < $core_chains} {
        lappend lengths $length
        incr broken [expr {$problem ne ""}]
    }
    set figure [expr {$problem eq "" ? "$length flops" : $problem}]
    if {$tiles_passed ne {}} {
        append figure ", tile chains [join $tiles_passed ,]"
    }
    report "chain $chain" [expr {$problem eq ""}] $figure \
        [expr {$expected eq {} ? "traced, as in file" : "traced, tile chains [join $expected ,]"}]
}

set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
set spread   [expr {$shortest > 0 ? 100.0 * ($longest - $shortest) / $shortest : 100.0}]
report "chain balance" [expr {$spread <= 10.0 && $broken == 0}] \
    [format "%d to %d flops, %.1f %%, %d broken" $shortest $longest $spread $broken] "10 %, chains 0 to [expr {$core_chains - 1}]"

set twice 0
foreach inst $flops {
    if {[dict exists $on_chain $inst] && [llength [dict get $on_chain $inst]] > 1} {
        incr twice
    }
}
set missing [expr {[llength $flops] - [dict size $on_chain]}]
report "flops on chains" [expr {$missing == 0 && $twice == 0}] \
    "[dict size $on_chain] of [llength $flops], $twice on two chains" "every flop once"

if {$level eq "cooper_meq"} {
    set cfg_flops {}
    foreach cell [all_registers -clock clk_cfg -edge_triggered -cells] {
        lappend cfg_flops [sta::sta_to_db_inst $cell]
    }
    set chain_16 {}
    foreach inst $flops {
        if {[dict exists $on_chain $inst] && [dict get $on_chain $inst] eq 16} {
            lappend chain_16 $inst
        }
    }
    set same [expr {[lsort $chain_16] eq [lsort $cfg_flops] && [llength $cfg_flops] > 0}]
    report "chain 16 content" $same "[llength $chain_16] flops, [llength $cfg_flops] on clk_cfg" \
        "exactly the clk_cfg flops"
}

# A chain that leaves a first stage must go on into the same synchronizer.
set first_stages 0
set leaks {}
foreach inst $flops {
    if {![string match */sync_stage1* [$inst getName]]} {
        continue
    }
    incr first_stages
    set next [expr {[dict exists $next_of $inst] ? [dict get $next_of $inst] : ""}]
    if {$next eq "" || [file dirname [$next getName]] ne [file dirname [$inst getName]]} {
        lappend leaks [$inst getName]
    }
}
report "synchronizer first stages" \
    [expr {[llength $leaks] == 0 && ($level eq "meq_tile" || $first_stages > 0)}] \
    "$first_stages found, [llength $leaks] end a chain link [lrange $leaks 0 1]" "0 end a link"

# ----------------------------------------------------------------------------
# Placement and supplies
# ----------------------------------------------------------------------------
set legal [expr {![catch {check_placement} message]}]
report "check_placement" $legal [expr {$legal ? "clean" : [string range $message 0 39]}] "clean"

set supply_count 0
set open {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        incr supply_count
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
report "supply pins connected" [expr {[llength $open] == 0 && $supply_count > 0}] \
    "[llength $open] of $supply_count open [lrange $open 0 0]" "0 open"

finish
