# ============================================================================
# worst_paths.tcl  Worst setup paths of a database as a path file
# ============================================================================

# Func at SS with the constraints as written. PATHS_INPUT names the
# database, PATHS_SPEF its parasitics (the placement estimate when empty),
# PATHS_COUNT the number of paths and PATHS_OUTPUT the path file.
set ::env(SIGNOFF_MODE) func
set stage_input $::env(PATHS_INPUT)
set constraints_as_written 1

# The tree is built from the clock stage on, so the port budgets count
# from its mean arrival and the clocks are propagated.
set tree_built [expr {![regexp {^[123]_} [file tail $stage_input]]}]
if {$tree_built} {
    set ::clock_tree_built 1
}
source [file dirname [info script]]/load.tcl
if {$tree_built} {
    set_propagated_clock [all_clocks]
}

set spef [expr {[info exists ::env(PATHS_SPEF)] ? $::env(PATHS_SPEF) : ""}]
if {$spef ne ""} {
    read_spef $spef
    set parasitics [file tail $spef]
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# ----------------------------------------------------------------------------
# Path file
# ----------------------------------------------------------------------------
set count $::env(PATHS_COUNT)
set paths [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 \
               -sort_by_slack]
if {[llength $paths] == 0} {
    error "worst_paths.tcl: no constrained paths in [file tail $stage_input]"
}

set out [open $::env(PATHS_OUTPUT) w]
puts $out "# [file tail $stage_input], $parasitics, func at SS"
foreach path [lrange $paths 0 [expr {$count - 1}]] {
    set pins {}
    foreach point [get_property $path points] {
        lappend pins [get_full_name [get_property $point pin]]
    }
    puts $out "[format %.1f [get_property $path slack]] [join $pins]"
}
close $out

report_checks -path_delay max -format end -group_path_count $count
