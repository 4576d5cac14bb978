# ============================================================================
# flat_timing.tcl  Timing across the hierarchy, one mode and corner a session
# ============================================================================

# Runs in sta. The top's final netlist links the tile's final netlist into
# every lane, each copy takes the tile's extracted parasitics under its own
# instance path, and the top's SDC is read as at sign-off, with the clock
# tree built and clocks propagated. FLAT_MODE is func or shift, FLAT_CORNER
# slow, fast or typical, FLAT_DIR the build folder and FLAT_OUT the report.

set mode        $::env(FLAT_MODE)
set corner      $::env(FLAT_CORNER)
set build_dir   $::env(FLAT_DIR)
set report_file $::env(FLAT_OUT)
source [file dirname [info script]]/kit.tcl
set corner_tag  [kit_corner_tag $corner]

set tile_dir $build_dir/meq_tile
set top_dir  $build_dir/cooper_meq

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------
foreach file [kit_cell_liberty $corner] {
    read_liberty $file
}
read_liberty [kit_sram_liberty]

read_verilog $tile_dir/6_final.v
read_verilog $top_dir/6_final.v
link_design cooper_meq

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
read_spef $top_dir/6_final.spef
set tiles {}
foreach inst [get_cells -filter "ref_name == meq_tile" *] {
    lappend tiles [get_full_name $inst]
}
if {[llength $tiles] != 12} {
    error "flat_timing.tcl: [llength $tiles] tile instances, 12 expected"
}
# FLAT_SKIP_TILE, set only by the check's injected fault, leaves the first
# tile without parasitics.
set skip [expr {[info exists ::env(FLAT_SKIP_TILE)] ? $::env(FLAT_SKIP_TILE) : 0}]
foreach tile [lrange [lsort $tiles] $skip end] {
    read_spef -path $tile $tile_dir/6_final.spef
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Sign-off reads the top with the tiles as macros, so the SDC's port budgets
# count from the mean clock arrival over the top's own registers. Flat, the
# tiles' registers would join that mean and move the reference of every
# port budget (run 18: the check's reference took all registers). While the
# SDC is read, the register list that the mean is taken over leaves out the
# registers inside the tiles.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
set tile_prefixes [lmap tile $tiles {string cat $tile /}]
rename ::sta::all_registers ::sta::all_registers_flat
proc ::sta::all_registers {args} {
    set kept {}
    foreach object [::sta::all_registers_flat {*}$args] {
        set name [get_full_name $object]
        set inside 0
        foreach prefix $::tile_prefixes {
            if {[string first $prefix $name] == 0} {
                set inside 1
                break
            }
        }
        if {!$inside} {
            lappend kept $object
        }
    }
    return $kept
}
read_sdc $project_dir/constraints/cooper_meq.sdc
set_propagated_clock [all_clocks]

# OpenSTA passes no rising edge through a clock gate whose SE is held at 1,
# so with scan_en held the registers behind the gates go untimed in shift
# (1,695 of the tile's 1,696 scan inputs). The scan flops' SE pins take the
# level instead, and the gates time as in func. FLAT_HOLD_SCAN_EN, set only
# by the check's injected fault, keeps the port held.
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
set hold_port [expr {[info exists ::env(FLAT_HOLD_SCAN_EN)] && $::env(FLAT_HOLD_SCAN_EN) eq "1"}]
if {$mode eq "shift" && !$hold_port} {
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
}
set top_mean [mean_clock_arrival clk_core]
rename ::sta::all_registers {}
rename ::sta::all_registers_flat ::sta::all_registers
puts [format "clk_core mean arrival: %.1f ps over the top's registers (the port reference), %.1f ps over all registers" \
    $top_mean [mean_clock_arrival clk_core]]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# Every net of the netlists must carry parasitics, else the slack is not
# that of the layout.
set out [open $report_file w]
puts $out "mode $mode"
puts $out "corner $corner_tag"
puts $out "tiles [llength $tiles]"
puts $out "port_reference_mean_ps [format %.1f $top_mean]"
puts $out "setup_wns_ps [sta::format_time [sta::worst_slack_cmd max] 2]"
puts $out "setup_tns_ps [sta::format_time [sta::total_negative_slack_cmd max] 2]"
puts $out "hold_wns_ps [sta::format_time [sta::worst_slack_cmd min] 2]"
puts $out "hold_tns_ps [sta::format_time [sta::total_negative_slack_cmd min] 2]"

# Every scan input must be a timed hold endpoint
set scan_inputs [get_pins -of_objects $scan_flops -filter "lib_pin_name == SI"]
set timed [find_timing_paths -path_delay min -to $scan_inputs -group_path_count [llength $scan_inputs] \
               -endpoint_path_count 1]
puts $out "scan_inputs [llength $scan_inputs]"
puts $out "scan_inputs_timed [llength $timed]"
close $out

# A driver without a load (a dummy clock load, an unused tie output, an
# unread input port) has no parasitics to annotate. Every other unannotated
# driver is an annotation gap, counted for the check.
with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
}
puts $annotation
set floating 0
set gaps 0
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
    } else {
        incr gaps
        puts "unannotated driver not found by name: $name"
        continue
    }
    set loads 0
    if {$net ne ""} {
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            incr loads
        }
        foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
            incr loads
        }
    }
    if {$loads == 0} {
        incr floating
    } else {
        incr gaps
        puts "unannotated driver with loads: $name"
    }
}
puts "Annotation: $gaps unannotated drivers with loads, $floating without loads"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1
report_checks -path_delay max -format end -group_path_count 20 -digits 1
report_checks -path_delay min -format end -group_path_count 20 -digits 1
report_check_types -violators -digits 1
