# ============================================================================
# final.tcl  Fill and final database of a level
# ============================================================================

set ::clock_tree_built 1
set stage_input $::env(LEVEL_DIR)/5_route.odb
source [file dirname [info script]]/load.tcl

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Every flavour is listed, because the placer fills a gap only with cells of
# its neighbours' threshold implant (DPL-0050 otherwise).
set fill_cells {}
foreach flavour {L R SL} {
    foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${name}_ASAP7_75t_$flavour
    }
}
filler_placement $fill_cells
check_placement -verbose

# Every cell's supply pins join VDD and VSS. Cells kept as built through the
# repairs are released first, since global_connect skips them (ODB-0383:
# run 32's top had 1,116 clock tree cells on no supply net), and a supply
# pin still on no net stops the stage.
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
global_connect
set unpowered {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend unpowered [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
}
if {[llength $unpowered] > 0} {
    error "final.tcl: [llength $unpowered] supply pins on no net, among them [lrange $unpowered 0 4]"
}
puts "final.tcl: every supply pin is on a net"

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------
write_db  $level_dir/6_final.odb
write_def $level_dir/6_final.def

# The netlist for flat timing leaves out the cells with no function.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $level_dir/6_final.v
