# ============================================================================
# netlists.tcl  Logical and physical netlists of a final level
# ============================================================================

set level_dir $::env(LEVEL_DIR)
set level     [file tail $level_dir]
set view_dir  $::env(VIEW_DIR)
if {[file normalize $view_dir] eq [file normalize $level_dir]} {
    error "netlists.tcl: VIEW_DIR must differ from the level's folder"
}
read_db $level_dir/6_final.odb

# ----------------------------------------------------------------------------
# Logical netlist
# ----------------------------------------------------------------------------
# The cells with no function are left out, as final.tcl does for 6_final.v,
# and so are the supply connections.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $view_dir/$level.v

# ----------------------------------------------------------------------------
# Physical netlist
# ----------------------------------------------------------------------------
# Every cell with its supply pins, fill, decap and tap cells included, for
# layout-versus-schematic and power checks at the chip.
write_verilog -include_pwr_gnd $view_dir/${level}_physical.v
