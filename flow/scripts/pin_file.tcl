# ============================================================================
# pin_file.tcl  Pin file of the final top
# ============================================================================

set level_dir $::env(LEVEL_DIR)
set pin_file  $::env(PIN_FILE)
read_db $level_dir/6_final.odb
set block [ord::get_db_block]

set die    [$block getDieArea]
set width  [$die dx]
set height [$die dy]
set dbu    [$block getDefUnits]

proc microns {value} {
    return [format %.3f [expr {$value / double($::dbu)}]]
}

# ----------------------------------------------------------------------------
# Pins by edge
# ----------------------------------------------------------------------------
# A pin belongs to the edge that its shape touches. Pins on the north and
# south edges count from west to east, on the west and east edges from north
# to south.
set rows {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set boxes {}
    foreach pin [$bterm getBPins] {
        lappend boxes {*}[$pin getBoxes]
    }
    if {[llength $boxes] != 1} {
        error "pin_file.tcl: [$bterm getName] has [llength $boxes] shapes"
    }
    set box [lindex $boxes 0]
    set edges {}
    if {[$box yMax] == $height} { lappend edges north }
    if {[$box xMax] == $width}  { lappend edges east }
    if {[$box yMin] == 0}       { lappend edges south }
    if {[$box xMin] == 0}       { lappend edges west }
    if {[llength $edges] != 1} {
        lappend edges none
    }
    set edge [lindex $edges 0]
    set along [expr {$edge in {north south} ? [$box xMin] + [$box xMax] : -([$box yMin] + [$box yMax])}]
    lappend rows [list $edge $along [$bterm getName] [string tolower [$bterm getIoType]] \
                      [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# ----------------------------------------------------------------------------
# Pin file
# ----------------------------------------------------------------------------
set out [open $pin_file w]
puts $out "# Pins of [$block getName] in its final layout, shapes in um"
puts $out [format "%-6s %10s %10s" die [microns $width] [microns $height]]
puts $out [format "%-6s %5s  %-16s %-9s %-5s %10s %10s %10s %10s" edge order pin direction layer x0 y0 x1 y1]
foreach edge {north east south west none} {
    set order 0
    foreach row [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
        lassign $row edge along name direction layer x0 y0 x1 y1
        puts $out [format "%-6s %5d  %-16s %-9s %-5s %10s %10s %10s %10s" $edge [incr order] $name $direction \
                       $layer [microns $x0] [microns $y0] [microns $x1] [microns $y1]]
    }
}
close $out
puts "pin_file.tcl: [llength $rows] pins written to $pin_file"
