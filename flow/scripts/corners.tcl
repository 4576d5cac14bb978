# ============================================================================
# corners.tcl  Kit and macro timing views of several corners in one session
# ============================================================================

# A stage that repairs hold at FF while it keeps setup at SS loads both
# corners. It sources this file in place of load.tcl and then reads its
# database with load_stage. Views are never written from such a session,
# because a view then takes the slow corner's delays.

set project_dir  [file normalize [file dirname [info script]]/../..]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set level_dir    $::env(LEVEL_DIR)
set level        [file tail $level_dir]
set tile_dir     [file dirname $level_dir]/meq_tile

set_thread_count $::env(NUM_CORES)
suppress_message STA 1212

# Reads the kit's cells, and at the top the SRAM and tile models, for each
# of the named corners.
proc read_corner_views {corners} {
    global platform_dir level tile_dir
    define_corners {*}$corners
    foreach corner $corners {
        set tag [dict get {slow SS fast FF typical TT} $corner]
        foreach flavour {LVT RVT SLVT} {
            foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
                read_liberty -corner $corner \
                    $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_${date}.lib.gz
            }
            read_liberty -corner $corner \
                $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
        }
        if {$level eq "cooper_meq"} {
            read_liberty -corner $corner $platform_dir/lib/NLDM/fakeram_256x64.lib
            read_liberty -corner $corner $tile_dir/meq_tile_$corner.lib
        }
    }
}

# Reads the database, the dont-use list and the constraints, as load.tcl
# does for one corner, with the scan controls freed for repair.
proc load_stage {odb_file} {
    global project_dir platform_dir level block
    read_db $odb_file
    set block [ord::get_db_block]
    set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]
    read_sdc $project_dir/constraints/$level.sdc
    source $platform_dir/setRC.tcl
    if {$level eq "cooper_meq"} {
        set_layer_rc -layer M8 -resistance 8.4e-3
        set_layer_rc -layer M9 -resistance 8.9e-3
        source $project_dir/flow/scripts/rc_estimate.tcl
    }
    foreach port {scan_en scan_mode} {
        if {[$block findBTerm $port] ne "NULL"} {
            unset_case_analysis [get_ports $port]
        }
    }
}
