# ============================================================================
# load.tcl  Kit views, design and constraints of a stage
# ============================================================================

set project_dir  [file normalize [file dirname [info script]]/../..]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set level_dir    $::env(LEVEL_DIR)
set level        [file tail $level_dir]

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
# SS (0.63 V, 100 C) is the slow corner, FF the fast one and TT the
# typical one.
if {![info exists corner]} {
    set corner slow
}
set corner_tag [dict get {slow SS fast FF typical TT} $corner]

foreach flavour {LVT RVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner_tag}_nldm_${date}.lib.gz
    }
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${corner_tag}_nldm_220123.lib
}
if {$level eq "cooper_meq"} {
    read_liberty $platform_dir/lib/NLDM/fakeram_256x64.lib
    read_liberty $tile_dir/meq_tile_$corner.lib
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

# The Makefile's list, without the SLVT exclusion of synthesis, so repair
# may use SLVT where a path needs it.
set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]

read_sdc $project_dir/constraints/$level.sdc
source $platform_dir/setRC.tcl

# The platform leaves M8 and M9 without resistance, which stops the power
# grid analysis of the top (PSM-0021). Values of the extraction rules. No
# signal is routed there, so no capacitance is given.
if {$level eq "cooper_meq"} {
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    source $project_dir/flow/scripts/rc_estimate.tcl
}

# The flow frees the scan controls that the modes hold by case analysis, so
# that repair sees the scan-enable tree and the shift paths, and registers
# behind clock gates stay timed. Reports keep the constraints as written.
if {![info exists constraints_as_written]} {
    foreach port {scan_en scan_mode} {
        if {[$block findBTerm $port] ne "NULL"} {
            unset_case_analysis [get_ports $port]
        }
    }
}
