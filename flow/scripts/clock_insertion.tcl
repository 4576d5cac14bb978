# ============================================================================
# clock_insertion.tcl  Clock insertion delays of a timing model
# ============================================================================

# Writes a line for each clock to file_name: the least and greatest clock
# tree path of the written model (rising edge, without derates) and the
# mean arrival at the level's own registers (derated), from which the port
# budgets count. It must run after write_timing_model, because a timing
# report earlier in the session adds about 27 ps to every clock-to-output
# arc of the model.
proc write_clock_insertion {model corner_tag file_name} {
    set in [open $model]
    set text [read $in]
    close $in

    set out [open $file_name w]
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set port [get_name [lindex [get_property $clock sources] 0]]
        if {![regexp "\n    pin\\(\"$port\"\\) \{(.*?)\n    \}" $text -> pin_text]} {
            error "clock_insertion.tcl: $model has no pin $port"
        }
        set paths {}
        foreach side {min max} {
            if {![regexp "timing_type : ${side}_clock_tree_path;\\s*cell_rise\\(scalar\\) \{\\s*values\\(\"(\[-0-9.\]+)\"\\)" \
                      $pin_text -> delay]} {
                error "clock_insertion.tcl: $model has no ${side}_clock_tree_path on $port"
            }
            lappend paths $delay
        }
        puts $out [format "%-10s %-6s %8.1f %8.1f %8.1f" $name $corner_tag {*}$paths [mean_clock_arrival $name]]
    }
    close $out
}
