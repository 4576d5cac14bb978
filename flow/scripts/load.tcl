# ============================================================================
# load.tcl  Kit views, design and constraints of a stage, one corner
# ============================================================================

source [file dirname [info script]]/kit.tcl
set level_dir $::env(LEVEL_DIR)
set level     [file tail $level_dir]

set_thread_count $::env(NUM_CORES)
suppress_message STA 1212

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------
set tech_lef  $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavour {L R SL} {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
set sram_lef  $platform_dir/lef/fakeram_256x64.lef

# The top reads the tile as a hard macro through its abstract and models.
set tile_dir  [file dirname $level_dir]/meq_tile
set tile_lef  $tile_dir/meq_tile.lef

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------
# One corner a session, because views mix corners when several are loaded.
if {![info exists corner]} {
    set corner slow
}
set corner_tag [kit_corner_tag $corner]
foreach file [level_liberty $level $corner $tile_dir] {
    read_liberty $file
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# A stage names its input, the synthesized netlist or the previous database.
if {[file extension $stage_input] eq ".v"} {
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    if {$level eq "cooper_meq"} {
        read_lef $sram_lef
        read_lef $tile_lef
    }
    read_verilog $stage_input
    link_design $level
} else {
    read_db $stage_input
}
set block [ord::get_db_block]

read_level_settings $level
if {![info exists constraints_as_written]} {
    free_scan_controls $block
}
