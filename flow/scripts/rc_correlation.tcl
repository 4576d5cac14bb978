# ============================================================================
# rc_correlation.tcl  Top wire estimates against the routed extraction
# ============================================================================

# The global-route database and the routed one hold the same netlist and
# placement, so the extraction of 5_1_route annotates the global-route
# database net for net. The worst setup endpoints at SS on the extracted
# wires are then timed again on each estimate, platform RC first and then
# the RC of rc_estimate.tcl (RC_ESTIMATE names another file). The SPEF is
# that of extract.tcl, the project's own OpenRCX run, and not the sign-off
# extraction.
set ::clock_tree_built 1
source [file dirname [info script]]/corners.tcl
read_corner_views {slow}
load_stage $level_dir/5_1_groute.odb
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

set report_dir $level_dir/reports
file mkdir $report_dir
set report_file $report_dir/rc_correlation.rpt
set endpoint_count 100
set correction_file [file dirname [info script]]/rc_estimate.tcl
if {[info exists ::env(RC_ESTIMATE)]} {
    set correction_file $::env(RC_ESTIMATE)
    if {![file exists $correction_file]} {
        error "rc_correlation.tcl: no file $correction_file"
    }
}
set report [open $report_file w]

proc say {line} {
    global report
    puts $line
    puts $report $line
}

# Total resistance (ohm) and capacitance (fF, coupling grounded) of the
# named nets in a SPEF file. The capacitance is the net's total, because the
# node list of an estimate leaves out part of it.
proc spef_wires {spef_file wanted} {
    set stream [open $spef_file]
    set names {}
    set wires {}
    set net ""
    set section ""
    set r_unit 1.0
    set c_unit 1.0
    while {[gets $stream line] >= 0} {
        switch -glob -- $line {
            "\*R_UNIT *" {
                set r_unit [expr {[lindex $line 1] * [dict get {OHM 1.0 KOHM 1e3} [lindex $line 2]]}]
            }
            "\*C_UNIT *" {
                set c_unit [expr {[lindex $line 1] * [dict get {PF 1e3 FF 1.0} [lindex $line 2]]}]
            }
            "\*D_NET *" {
                set name [lindex [split $line] 1]
                if {[dict exists $names $name]} {
                    set name [dict get $names $name]
                }
                set name [string map {\\ {}} $name]
                set net [expr {[dict exists $wanted $name] ? $name : ""}]
                set total_r 0.0
                set total_c [lindex [split $line] 2]
                set section ""
            }
            "\*CAP*" {
                set section ""
            }
            "\*RES*" {
                set section res
            }
            "\*END*" {
                if {$net ne ""} {
                    dict set wires $net [list $total_r [expr {$total_c * $c_unit}]]
                }
                set net ""
                set section ""
            }
            "\*CONN*" {
                set section ""
            }
            "\*NAME_MAP*" {
                set section map
            }
            "\*PORTS*" {
                set section ""
            }
            default {
                if {$section eq "map" && [string index $line 0] eq "*"} {
                    dict set names [lindex [split $line] 0] [lindex [split $line] 1]
                } elseif {$net ne "" && $section eq "res"} {
                    set total_r [expr {$total_r + [lindex [split [string trim $line]] end] * $r_unit}]
                }
            }
        }
    }
    close $stream
    return $wires
}

# Slack of each chosen endpoint, and the launch clock, capture clock and
# data delays (ps) of the path from its extracted worst startpoint.
proc endpoint_timing {} {
    global endpoints
    set timing {}
    foreach {end_name start_name clock_pin_name} $endpoints {
        set end_pin [sta::get_port_pin_error pin $end_name]
        set start_pin [sta::get_port_pin_error pin $start_name]
        # A search, and a pin's arrival property, free the path ends found
        # before, so each is read at once.
        set worst [lindex [find_timing_paths -path_delay max -to $end_pin] 0]
        set slack [expr {[$worst slack] * 1e12}]
        set path_end [lindex [find_timing_paths -path_delay max -through $start_pin -to $end_pin] 0]
        set capture [expr {[$path_end target_clk_delay] * 1e12}]
        set arrival [expr {[$path_end data_arrival_time] * 1e12}]
        set launch 0.0
        if {$clock_pin_name ne ""} {
            set launch [get_property [get_pins $clock_pin_name] arrival_max_rise]
        }
        dict set timing $end_name [list $slack $launch $capture [expr {$arrival - $launch}]]
    }
    return $timing
}

proc mean_and_deviation {values} {
    set mean [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
    set squares 0.0
    foreach value $values {
        set squares [expr {$squares + ($value - $mean) ** 2}]
    }
    return [list $mean [expr {sqrt($squares / [llength $values])}]]
}

proc design_slack {} {
    return [format "WNS %.1f ps, TNS %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}] \
                [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
}

# ----------------------------------------------------------------------------
# Extracted wires
# ----------------------------------------------------------------------------
set spef_file $level_dir/5_1_route.spef
read_spef $spef_file
report_parasitic_annotation
set estimates {extracted}
set slack(extracted) [design_slack]

# The endpoints, each with its worst path's startpoint and that register's
# clock pin, and every net of those paths and of their capture clocks.
set endpoints {}
set path_nets {}
set path_ends [find_timing_paths -path_delay max -group_path_count $endpoint_count \
                   -endpoint_path_count 1 -sort_by_slack]
foreach path_end [lrange $path_ends 0 [expr {$endpoint_count - 1}]] {
    set pins [[$path_end path] pins]
    set start_pin [get_property $path_end startpoint]
    set next_pin [lindex $pins [expr {[lsearch -exact $pins $start_pin] + 1}]]
    set clock_pin_name ""
    if {$next_pin ne "" && [get_property $next_pin direction] eq "input"} {
        set clock_pin_name [get_full_name $next_pin]
    }
    lappend endpoints [get_full_name [$path_end pin]] [get_full_name $start_pin] $clock_pin_name
    set capture_path [$path_end target_clk_path]
    if {$capture_path ne "NULL"} {
        lappend pins {*}[$capture_path pins]
    }
    foreach pin $pins {
        # A top port gives no net of its own, so its net is found by name.
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "NULL"} {
            set net [get_nets -quiet [get_full_name $pin]]
        }
        if {$net ne "" && $net ne "NULL"} {
            dict set path_nets [get_full_name $net] {}
        }
    }
}
set timing(extracted) [endpoint_timing]
set wires(extracted) [spef_wires $spef_file $path_nets]

# Every path net must be in the SPEF, or it was extracted from another
# netlist.
set missing {}
foreach net [dict keys $path_nets] {
    if {![dict exists $wires(extracted) $net]} {
        lappend missing $net
    }
}
if {[llength $missing] > 0} {
    error "rc_correlation.tcl: [llength $missing] path nets not in $spef_file, among them [lindex $missing 0]"
}

# ----------------------------------------------------------------------------
# Estimates
# ----------------------------------------------------------------------------
# Each estimate replaces the parasitics of every net, the extracted ones
# included. Its wires are read back from the SPEF that it writes, because
# the resizer holds no resistor network for estimated nets.
proc measure {name kind} {
    global estimates slack timing wires path_nets report_dir
    set spef_file $report_dir/rc_correlation_$name.spef
    estimate_parasitics -$kind -spef_file $spef_file
    lappend estimates $name
    set slack($name) [design_slack]
    set timing($name) [endpoint_timing]
    set wires($name) [spef_wires $spef_file $path_nets]
    file delete $spef_file
    set unestimated [expr {[dict size $path_nets] - [dict size $wires($name)]}]
    puts "$name: $unestimated of [dict size $path_nets] path nets without estimated wires"
}

# Platform RC first, since load_stage applies the correction
source $platform_dir/setRC.tcl
measure groute global_routing

# Kind and global-route layer of every path net, the layer being the one
# that holds most of its length.
set tech [ord::get_db_tech]
foreach name [dict keys $path_nets] {
    set db_net [sta::sta_to_db_net [get_nets $name]]
    set lengths [grt::route_layer_lengths $db_net]
    set longest 0
    set total 0
    set layer_name -
    foreach layer [$tech getLayers] {
        if {[$layer getRoutingLevel] == 0} {
            continue
        }
        set length [lindex $lengths [$layer getNumber]]
        incr total $length
        if {$length > $longest} {
            set longest $length
            set layer_name [$layer getName]
        }
    }
    set kind [expr {[$db_net getSigType] eq "CLOCK" ? "clock" : "data"}]
    dict set path_nets $name [list $kind $layer_name [ord::dbu_to_microns $total]]
}

measure place placement

if {[file exists $correction_file]} {
    source $correction_file
    measure groute_corrected global_routing
    measure place_corrected placement
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
say "Database: $level_dir/5_1_groute.odb"
say "Extracted wires: $spef_file"
if {[file exists $correction_file]} {
    say "Correction: $correction_file"
}
say ""
say "Design at SS"
foreach name $estimates {
    say [format "  %-18s %s" $name $slack($name)]
}

say ""
say "Worst $endpoint_count endpoints on extracted wires, estimate minus extracted (ps)"
say [format "  %-18s %8s %8s %8s %8s %8s %8s %8s" estimate mean sd "max abs" WNS launch capture data]
set extracted_slacks {}
foreach {end_name start_name clock_pin_name} $endpoints {
    lappend extracted_slacks [lindex [dict get $timing(extracted) $end_name] 0]
}
set extracted_wns [tcl::mathfunc::min {*}$extracted_slacks]
say [format "  %-18s %8s %8s %8s %8.1f" extracted - - - $extracted_wns]
foreach name [lrange $estimates 1 end] {
    set errors {}
    set slacks {}
    foreach part {launch capture data} {
        set $part {}
    }
    foreach {end_name start_name clock_pin_name} $endpoints {
        set estimate [dict get $timing($name) $end_name]
        set extracted [dict get $timing(extracted) $end_name]
        lappend slacks [lindex $estimate 0]
        lappend errors [expr {[lindex $estimate 0] - [lindex $extracted 0]}]
        foreach part {launch capture data} index {1 2 3} {
            lappend $part [expr {[lindex $estimate $index] - [lindex $extracted $index]}]
        }
    }
    lassign [mean_and_deviation $errors] mean deviation
    set worst_error [tcl::mathfunc::max {*}[lmap error $errors {expr {abs($error)}}]]
    say [format "  %-18s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $name $mean $deviation $worst_error \
             [tcl::mathfunc::min {*}$slacks] [lindex [mean_and_deviation $launch] 0] \
             [lindex [mean_and_deviation $capture] 0] [lindex [mean_and_deviation $data] 0]]
}

# Path nets grouped by kind and global-route layer, then by length
say ""
say "Nets of those paths, sum of estimate over sum of extracted (nets without an estimate left out)"
set header [format "  %-7s %-6s %5s" kind layer nets]
foreach name [lrange $estimates 1 end] {
    append header [format " %19s" "$name C/R"]
}
say $header
set groups {}
dict for {net properties} $path_nets {
    lassign $properties kind layer_name length
    set length_group [expr {$length < 10 ? "<10um" : $length < 50 ? "<50um" : $length < 150 ? "<150um" : ">150um"}]
    dict lappend groups [list $kind $layer_name] $net
    dict lappend groups [list $kind $length_group] $net
    dict lappend groups [list all all] $net
}
foreach key [lsort [dict keys $groups]] {
    set nets [dict get $groups $key]
    set line [format "  %-7s %-6s %5d" {*}$key [llength $nets]]
    foreach name [lrange $estimates 1 end] {
        set sums {0.0 0.0 0.0 0.0}
        foreach net $nets {
            if {![dict exists $wires(extracted) $net] || ![dict exists $wires($name) $net]} {
                continue
            }
            lassign [dict get $wires($name) $net] estimate_r estimate_c
            lassign [dict get $wires(extracted) $net] extracted_r extracted_c
            set sums [lmap sum $sums value [list $estimate_c $extracted_c $estimate_r $extracted_r] {
                expr {$sum + $value}
            }]
        }
        lassign $sums estimate_c extracted_c estimate_r extracted_r
        append line [format " %9.3f %9.3f" [expr {$estimate_c / max($extracted_c, 1e-9)}] \
                         [expr {$estimate_r / max($extracted_r, 1e-9)}]]
    }
    say $line
}

say ""
say "Endpoints, slack (ps)"
set header [format "  %-60s %8s" endpoint extracted]
foreach name [lrange $estimates 1 end] {
    append header [format " %18s" $name]
}
say $header
foreach {end_name start_name clock_pin_name} $endpoints {
    set line [format "  %-60s %8.1f" $end_name [lindex [dict get $timing(extracted) $end_name] 0]]
    foreach name [lrange $estimates 1 end] {
        append line [format " %18.1f" [lindex [dict get $timing($name) $end_name] 0]]
    }
    say $line
}
close $report
