# ============================================================================
# picture_data.tcl  Cell, pin and clock geometry for the pictures
# ============================================================================

# Runs in openroad on a database alone, with no timing views. Writes one
# record a line, in um: die, inst, pin (macro pins), port, wire (clock
# driver to sink, "tree" where the sink drives the clock on and "leaf" at a
# register) and mark (clock buffer, clock gate and macro clock pin).
read_db $::env(PICTURE_INPUT)
set block [ord::get_db_block]
set out [open $::env(PICTURE_DATA) w]

proc centre {box} {
    format "%.3f %.3f" [expr {([$box xMin] + [$box xMax]) / 2000.0}] \
        [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}

proc corners {box} {
    format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] \
        [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]
}

puts $out "die [corners [$block getDieArea]]"

# ----------------------------------------------------------------------------
# Instances and macro pins
# ----------------------------------------------------------------------------
# Fill, decaps and taps are left out, because they cover every free site.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]} {
        continue
    }
    set kind [expr {[$master isBlock] ? "macro" : "cell"}]
    puts $out "inst [$inst getName] [$master getName] $kind [corners [$inst getBBox]]"
    if {$kind eq "macro"} {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                puts $out "pin [$inst getName] [[$iterm getMTerm] getName] [centre [$iterm getBBox]]"
            }
        }
    }
}

foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
        puts $out "port [$bterm getName] [centre [$bterm getBBox]]"
    }
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# Each clock net is traced back to its clock port through the buffers and
# gates that drive it. A net reached from no port is counted as "other".
set root {}
set queue {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] eq "CLOCK" && [$bterm getIoType] eq "INPUT"} {
        dict set root [$net getId] [$bterm getName]
        lappend queue $net
    }
}
while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        foreach output [[$iterm getInst] getITerms] {
            set next [$output getNet]
            if {[$output isOutputSignal] && $next ne "NULL" && [$next getSigType] eq "CLOCK"
                    && ![dict exists $root [$next getId]]} {
                dict set root [$next getId] [dict get $root [$net getId]]
                lappend queue $next
            }
        }
    }
}

foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set clock [expr {[dict exists $root [$net getId]] ? [dict get $root [$net getId]] : "other"}]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set source [centre [$driver getBBox]]
        if {![string match ICG* [[[$driver getInst] getMaster] getName]]} {
            puts $out "mark buffer $source"
        }
    } elseif {[llength [$net getBTerms]] > 0} {
        set source [centre [[lindex [$net getBTerms] 0] getBBox]]
    } else {
        continue
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set sink [centre [$iterm getBBox]]
        set level leaf
        if {[$master isBlock]} {
            set level tree
            set kind [expr {[$master getName] eq "meq_tile" ? "tile" : "sram"}]
            puts $out "mark $kind $sink"
        } elseif {[string match ICG* [$master getName]]} {
            set level tree
            puts $out "mark gate [centre [$inst getBBox]]"
        } else {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"
                        && [[$output getNet] getSigType] eq "CLOCK"} {
                    set level tree
                }
            }
        }
        puts $out "wire $clock $level $source $sink"
    }
}

close $out
