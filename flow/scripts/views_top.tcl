# ============================================================================
# views_top.tcl  Abstract and timing models of the final top
# ============================================================================

# TOP_VIEW is lef, slow, fast or typical. Each model is written in a session
# of its own with one corner loaded, as for the tile.
set view $::env(TOP_VIEW)
if {$view ni {lef slow fast typical}} {
    error "views_top.tcl: unknown view $view"
}
if {$view ne "lef"} {
    set corner $view
}
set ::env(TIMING_MODEL) 1
set ::clock_tree_built 1
set stage_input $::env(LEVEL_DIR)/6_final.odb
source [file dirname [info script]]/load.tcl

# The views never go to the level's folder, which holds the layout they
# describe. VIEW_SPEF names the parasitics of that layout and VIEW_CLOCK the
# file for the clock insertion delays.
set view_dir $::env(VIEW_DIR)
if {[file normalize $view_dir] eq [file normalize $level_dir]} {
    error "views_top.tcl: VIEW_DIR must differ from the level's folder"
}

set tech       [[ord::get_db] getTech]
set die        [$block getDieArea]
set die_width  [$die dx]
set die_height [$die dy]
set dbu        [$block getDefUnits]

proc microns {value} {
    return [format %.3f [expr {$value / double($::dbu)}]]
}

# Rectangles {x0 y0 x1 y1} of rects less the rectangle cut
proc subtract {rects cut} {
    lassign $cut cut_x0 cut_y0 cut_x1 cut_y1
    set result {}
    foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        if {$cut_x0 >= $x1 || $cut_x1 <= $x0 || $cut_y0 >= $y1 || $cut_y1 <= $y0} {
            lappend result $rect
            continue
        }
        set low  [expr {max($y0, $cut_y0)}]
        set high [expr {min($y1, $cut_y1)}]
        if {$y0 < $cut_y0} { lappend result [list $x0 $y0 $x1 $cut_y0] }
        if {$cut_y1 < $y1} { lappend result [list $x0 $cut_y1 $x1 $y1] }
        if {$x0 < $cut_x0} { lappend result [list $x0 $low $cut_x0 $high] }
        if {$cut_x1 < $x1} { lappend result [list $cut_x1 $low $x1 $high] }
    }
    return $result
}

if {$view eq "lef"} {
    # ------------------------------------------------------------------------
    # Obstructions
    # ------------------------------------------------------------------------
    # M1 to M7 are closed over the whole outline, so that the chip routes no
    # wire over the block below M8. On M4 and M7 each pin is cut out of the
    # obstruction with one spacing around it, so that routers that block a
    # pin under its own macro's obstruction still reach it from the edge.
    set keepouts {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                set layer   [$box getTechLayer]
                set spacing [$layer getSpacing]
                dict lappend keepouts [$layer getName] [list \
                    [expr {max(0, [$box xMin] - $spacing)}] [expr {max(0, [$box yMin] - $spacing)}] \
                    [expr {min($die_width, [$box xMax] + $spacing)}] [expr {min($die_height, [$box yMax] + $spacing)}]]
            }
        }
    }
    foreach layer_name [dict keys $keepouts] {
        if {$layer_name ni {M1 M2 M3 M4 M5 M6 M7}} {
            error "views_top.tcl: signal pins on $layer_name"
        }
    }

    set obstruction "  OBS\n"
    foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
        set rects [list [list 0 0 $die_width $die_height]]
        if {[dict exists $keepouts $layer_name]} {
            foreach cut [dict get $keepouts $layer_name] {
                set rects [subtract $rects $cut]
            }
        }
        append obstruction "    LAYER $layer_name ;\n"
        foreach rect $rects {
            append obstruction "      RECT [join [lmap value $rect {microns $value}]] ;\n"
        }
    }
    append obstruction "  END\n"

    # ------------------------------------------------------------------------
    # Supply pins
    # ------------------------------------------------------------------------
    # pdngen makes the M9 straps the supply pins. The M8 straps join them
    # in the same port, because the M8 mesh is the block's own metal and no
    # obstruction covers M8 or M9.
    set m8 [$tech findLayer M8]
    set m9 [$tech findLayer M9]
    set straps {}
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [$box getTechLayer] in [list $m8 $m9]} {
                    dict lappend straps $net_name,[[$box getTechLayer] getName] \
                        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }

    # No signal wire may reach M8 or M9, which the abstract leaves open.
    set decoder [odb::dbWireDecoder]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
            continue
        }
        $decoder begin [$net getWire]
        while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
                set layer [[$decoder getTechVia] getTopLayer]
            } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
                set layer [$decoder getLayer]
            } else {
                continue
            }
            if {$layer in [list $m8 $m9]} {
                error "views_top.tcl: net [$net getName] is routed on [$layer getName]"
            }
        }
    }

    # ------------------------------------------------------------------------
    # Abstract
    # ------------------------------------------------------------------------
    set raw_lef $view_dir/cooper_meq.raw.lef
    write_abstract_lef -bloat_occupied_layers $raw_lef
    set in [open $raw_lef]
    set text [read $in]
    close $in
    file delete $raw_lef

    if {![regsub {  OBS\n.*?  END\n} $text $obstruction text]} {
        error "views_top.tcl: the raw abstract has no obstructions"
    }
    # CHECK_FAULT=m8_straps leaves the M8 straps out of VDD, for the check
    # below to fail on.
    foreach net_name {VDD VSS} {
        if {[info exists ::env(CHECK_FAULT)] && $::env(CHECK_FAULT) eq "m8_straps" && $net_name eq "VDD"} {
            continue
        }
        set port_text "      LAYER M8 ;\n"
        foreach rect [dict get $straps $net_name,M8] {
            append port_text "        RECT  [join [lmap value $rect {microns $value}]] ;\n"
        }
        if {![regsub "(  PIN $net_name\n.*?)(    END\n  END $net_name\n)" $text "\\1$port_text\\2" text]} {
            error "views_top.tcl: the raw abstract has no pin $net_name"
        }
    }
    set lef $view_dir/cooper_meq.lef
    set out [open $lef w]
    puts -nonewline $out $text
    close $out

    # ------------------------------------------------------------------------
    # Abstract against the layout
    # ------------------------------------------------------------------------
    # The abstract is read back as a library and must give the outline,
    # every pin on its own layers and shapes, the supply straps and the
    # obstructions.
    read_lef -library $lef
    set master  [[ord::get_db] findMaster cooper_meq]
    if {$master eq "NULL"} {
        error "views_top.tcl: $lef holds no macro cooper_meq"
    }
    set faults {}
    if {[$master getWidth] != $die_width || [$master getHeight] != $die_height} {
        lappend faults "size [$master getWidth] x [$master getHeight] against the die $die_width x $die_height"
    }
    if {[llength [$master getMTerms]] != [llength [$block getBTerms]]} {
        lappend faults "[llength [$master getMTerms]] pins against [llength [$block getBTerms]] ports"
    }
    foreach bterm [$block getBTerms] {
        set name  [$bterm getName]
        set mterm [$master findMTerm $name]
        if {$mterm eq "NULL"} {
            lappend faults "no pin $name"
            continue
        }
        if {[$mterm getSigType] ne [$bterm getSigType] || [$mterm getIoType] ne [$bterm getIoType]} {
            lappend faults "pin $name is [$mterm getSigType] [$mterm getIoType]"
        }
        set expected {}
        if {[$bterm getSigType] in {POWER GROUND}} {
            foreach layer_name {M8 M9} {
                foreach rect [dict get $straps $name,$layer_name] {
                    lappend expected [list $layer_name {*}$rect]
                }
            }
        } else {
            foreach pin [$bterm getBPins] {
                foreach box [$pin getBoxes] {
                    lappend expected [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
        set found {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend found [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        if {[lsort $found] ne [lsort $expected]} {
            lappend faults "pin $name has [llength $found] shapes against [llength $expected] in the layout"
        }
    }
    foreach net_name {VDD VSS} {
        foreach layer_name {M8 M9} {
            if {![dict exists $straps $net_name,$layer_name]} {
                lappend faults "no $layer_name strap of $net_name"
            }
        }
    }
    set covered {}
    set obstructions {}
    foreach box [$master getObstructions] {
        set layer_name [[$box getTechLayer] getName]
        dict incr covered $layer_name [expr {[$box getDX] * [$box getDY]}]
        dict lappend obstructions $layer_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer_name [[$box getTechLayer] getName]
                if {![dict exists $obstructions $layer_name]} {
                    continue
                }
                foreach rect [dict get $obstructions $layer_name] {
                    lassign $rect x0 y0 x1 y1
                    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                        lappend faults "pin [$mterm getName] lies under the $layer_name obstruction"
                        break
                    }
                }
            }
        }
    }
    foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
        set area 0
        if {[dict exists $covered $layer_name]} {
            set area [dict get $covered $layer_name]
        }
        if {$area < 0.99 * $die_width * $die_height} {
            lappend faults "$layer_name obstruction covers [format %.2f [expr {100.0 * $area / $die_width / $die_height}]]% of the outline"
        }
    }
    foreach layer_name [dict keys $covered] {
        if {$layer_name ni {M1 M2 M3 M4 M5 M6 M7}} {
            lappend faults "obstruction on $layer_name"
        }
    }
    foreach fault $faults {
        puts "views_top.tcl: $fault"
    }
    if {[llength $faults] > 0} {
        error "views_top.tcl: $lef does not match the layout"
    }
    puts "views_top.tcl: $lef holds [llength [$master getMTerms]] pins, [dict size $straps] strap groups and obstructions on M1 to M7"
} else {
    # ------------------------------------------------------------------------
    # Timing model
    # ------------------------------------------------------------------------
    # The model is written before any timing report; see clock_insertion.tcl.
    read_spef $::env(VIEW_SPEF)
    set_propagated_clock [all_clocks]
    set model $view_dir/cooper_meq_$corner.lib
    write_timing_model -library_name cooper_meq_$corner -cell_name cooper_meq $model

    if {[info exists ::env(VIEW_CLOCK)]} {
        source [file dirname [info script]]/clock_insertion.tcl
        write_clock_insertion $model $corner_tag $::env(VIEW_CLOCK)
    }
}
