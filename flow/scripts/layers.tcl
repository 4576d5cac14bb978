# ============================================================================
# layers.tcl  Routing layers of each level
# ============================================================================

# A tile routes M2 to M6, and M7 and above belong to the top. The top routes
# M2 to M7, and M8 and M9 carry power only.
#
# The global router closes the top routing layer over a macro whose
# obstructions reach the layer below it, which would take M7 over the tiles
# (obstructed to M6) and leave the sample and symbol wires no way across the
# north row. The top's grid therefore reaches M8, whose capacity is removed,
# so no signal is routed there. The platform's 25% reduction stays on the
# routing layers.
proc route_layers {} {
    global level
    if {$level eq "cooper_meq"} {
        set_routing_layers -signal M2-M8 -clock M4-M8
        set_global_routing_layer_adjustment M2-M7 0.25
        set_global_routing_layer_adjustment M8 1.0
    } else {
        set_routing_layers -signal M2-M6 -clock M4-M6
        set_global_routing_layer_adjustment M2-M6 0.25
    }
}

# Detailed routing up to the level's top routing layer, markers to drc_file,
# for at most end_iter passes where given.
proc detailed_route_level {drc_file {end_iter ""}} {
    global level
    set top_layer [expr {$level eq "cooper_meq" ? "M7" : "M6"}]
    set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
    set bound [expr {$end_iter eq "" ? {} : [list -droute_end_iter $end_iter]}]
    detailed_route -output_drc $drc_file -verbose 1 {*}$bound
}
