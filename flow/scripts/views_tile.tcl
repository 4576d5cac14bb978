# ============================================================================
# views_tile.tcl  Abstract and timing models of the routed tile
# ============================================================================

# TILE_VIEW is lef, slow, fast or typical. Each model is written in a
# session of its own with one corner loaded, because with several loaded
# every model takes the slow clock-to-output.
set view $::env(TILE_VIEW)
if {$view ni {lef slow fast typical}} {
    error "views_tile.tcl: unknown view $view"
}
if {$view ne "lef"} {
    set corner $view
}
set ::env(TIMING_MODEL) 1

# TILE_VIEW_STAGE is 6_final for the hand-off views, whose port delays
# count from the built tree's mean arrival, or 3_place for early views.
set view_stage $::env(TILE_VIEW_STAGE)
if {$view_stage ni {6_final 3_place}} {
    error "views_tile.tcl: unknown stage $view_stage"
}
if {$view_stage eq "6_final"} {
    set ::clock_tree_built 1
}
set stage_input $::env(LEVEL_DIR)/$view_stage.odb
source [file dirname [info script]]/load.tcl

# VIEW_DIR takes the views to a folder other than the level's own, and
# VIEW_SPEF names parasitics of the final layout extracted elsewhere. With
# VIEW_CLOCK a model also gives its clock insertion delays in that file.
set view_dir $level_dir
if {[info exists ::env(VIEW_DIR)]} {
    set view_dir $::env(VIEW_DIR)
}
set view_spef $level_dir/6_final.spef
if {[info exists ::env(VIEW_SPEF)]} {
    set view_spef $::env(VIEW_SPEF)
}

# ----------------------------------------------------------------------------
# Abstract or timing model
# ----------------------------------------------------------------------------
if {$view eq "lef"} {
    # Every routing layer of the tile (M1 to M6) is closed over the whole
    # outline, so that the top routes no wire between the tile's own. The
    # pins on M4 and M5 stay reachable from the edge, as with the SRAM
    # macros.
    set raw_lef $view_dir/meq_tile.raw.lef
    write_abstract_lef -bloat_occupied_layers $raw_lef

    set die    [$block getDieArea]
    set width  [expr {[$die dx] / 1000.0}]
    set height [expr {[$die dy] / 1000.0}]
    set obstruction "  OBS\n"
    foreach layer {M1 M2 M3 M4 M5 M6} {
        append obstruction [format "    LAYER %s ;\n      RECT 0 0 %.3f %.3f ;\n" $layer $width $height]
    }
    append obstruction "  END\n"

    set in [open $raw_lef]
    set text [read $in]
    close $in
    if {![regsub {  OBS\n.*?  END\n} $text $obstruction text]} {
        regsub {END meq_tile} $text "${obstruction}END meq_tile" text
    }
    set out [open $view_dir/meq_tile.lef w]
    puts -nonewline $out $text
    close $out
    file delete $raw_lef
} else {
    # Extracted parasitics and the built tree, so that the model's clock
    # tree path is the tile's own insertion delay. Early views have an
    # ideal clock and placement parasitics.
    if {$view_stage eq "6_final"} {
        read_spef $view_spef
        set_propagated_clock [all_clocks]
    } else {
        estimate_parasitics -placement
    }
    write_timing_model -library_name meq_tile_$corner -cell_name meq_tile \
        $view_dir/meq_tile_$corner.lib

    # Insertion delays for the hand-off
    if {[info exists ::env(VIEW_CLOCK)]} {
        source [file dirname [info script]]/clock_insertion.tcl
        write_clock_insertion $view_dir/meq_tile_$corner.lib $corner_tag $::env(VIEW_CLOCK)
    }
}
