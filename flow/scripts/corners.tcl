# ============================================================================
# corners.tcl  Kit and macro timing views of several corners in one session
# ============================================================================

# A stage that repairs hold at FF while it keeps setup at SS loads both
# corners. It sources this file in place of load.tcl and then reads its
# database with load_stage. Views are never written from such a session,
# because a view then takes the slow corner's delays.

source [file dirname [info script]]/kit.tcl
set level_dir $::env(LEVEL_DIR)
set level     [file tail $level_dir]
set tile_dir  [file dirname $level_dir]/meq_tile

set_thread_count $::env(NUM_CORES)
suppress_message STA 1212

# Reads the Liberty files of the level for each of the named corners.
proc read_corner_views {corners} {
    global level tile_dir
    define_corners {*}$corners
    foreach corner $corners {
        foreach file [level_liberty $level $corner $tile_dir] {
            read_liberty -corner $corner $file
        }
    }
}

# Reads the database and the level's settings, as load.tcl does for one
# corner, with the scan controls freed for repair.
proc load_stage {odb_file} {
    global level block
    read_db $odb_file
    set block [ord::get_db_block]
    read_level_settings $level
    free_scan_controls $block
}
