# ============================================================================
# place_top.tcl  Top placement, scan stitching and repair
# ============================================================================

set stage_input $::env(LEVEL_DIR)/2_3_scan.odb
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/scan.tcl

# ----------------------------------------------------------------------------
# Timing-driven placement
# ----------------------------------------------------------------------------
# ABC's buffers are removed, because the timing-driven placer and repair
# buffer by placement. Pins, tiles and SRAMs are fixed by the floorplan.
remove_buffers

# Every cell keeps a free site on its right for pin access on M1 and M2,
# because the first top run's detailed route left shorts on M3 and
# end-of-line markers on M2 and M4 where the spine's cells stood densest.
# Every later stage sets the same padding before it legalizes.
#
# The adaptation core is placed freely. Held in a region of 220 um about the
# spine's middle for its tap broadcast, placement read -100.7 ps (the end
# tiles' symbols into its per-lane error terms), and with only the tap bank
# held there -337.6 ps, against -11.2 ps placed freely (run 19).
set placement_density $::env(PLACE_DENSITY)
set_top_padding $block
global_placement -timing_driven -density $placement_density -pad_right 1

# ----------------------------------------------------------------------------
# Scan flops by clock
# ----------------------------------------------------------------------------
set core_flops {}
set cfg_flops  {}
foreach {clock_name list_name} {clk_core core_flops clk_cfg cfg_flops} {
    foreach cell [all_registers -clock $clock_name -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend $list_name $inst
        }
    }
}
set flop_count 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr flop_count
    }
}
if {[llength $core_flops] + [llength $cfg_flops] != $flop_count} {
    error "place_top.tcl: [llength $core_flops] core and [llength $cfg_flops] clk_cfg flops of $flop_count"
}
set synchronizers [scan_synchronizers [concat $core_flops $cfg_flops] {*_sync/*}]

# ----------------------------------------------------------------------------
# Core chains
# ----------------------------------------------------------------------------
# Core chain c runs from scan_in[c] through its three tile chains, as the
# RTL links them, and then through a share of the top's core flops to
# scan_out[c]. The tiles' scan pins then stay as in the RTL. The shares are
# cut from one serpentine over 10.8 um columns, so share c lies near the
# tile column of chain c.
set tile_chain_length {}
set in [open $tile_dir/scan_chains.txt]
foreach line [split [read $in] \n] {
    if {[regexp {^chain (\d+) \S+ \S+ (\d+)$} $line -> chain length]} {
        dict set tile_chain_length $chain $length
    }
}
close $in

set core_chains 16
set tile_master [[ord::get_db] findMaster meq_tile]
set link_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set units [scan_units [scan_serpentine $core_flops 10800 columns] $synchronizers]
set chain_file [open $level_dir/scan_chains.txt w]
set lengths {}
set next_unit 0
set taken 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set share_units {}
    set target [expr {round(($chain + 1) * [llength $core_flops] / double($core_chains))}]
    while {$taken < $target && $next_unit < [llength $units]} {
        set unit [lindex $units $next_unit]
        lappend share_units $unit
        incr taken [llength $unit]
        incr next_unit
    }
    # The share ends at whichever of its ends lies nearer the scan-out pin
    # on the west edge, so that the path to the pin is short (run 22: 52.5
    # ps short from chain 15's end in the east). Units keep their order.
    set first_x [lindex [[lindex $share_units 0 0] getLocation] 0]
    set last_x  [lindex [[lindex $share_units end end] getLocation] 0]
    if {$last_x > $first_x} {
        set share_units [lreverse $share_units]
    }
    set share [concat {*}$share_units]

    set tile_pins {}
    foreach net [scan_buffered_nets [[$block findBTerm "scan_in\[$chain\]"] getNet]] {
        foreach iterm [$net getITerms] {
            if {[[$iterm getInst] getMaster] eq $tile_master} {
                lappend tile_pins $iterm
            }
        }
    }
    if {[llength $tile_pins] != 1} {
        error "place_top.tcl: scan_in\[$chain\] reaches [llength $tile_pins] tile pins"
    }

    # Follow the chain through the tiles to its port.
    set length 0
    set path {}
    set element [lindex $tile_pins 0]
    while {$element ne ""} {
        regexp {scan_in\[(\d+)\]} [[$element getMTerm] getName] -> tile_chain
        set tile [$element getInst]
        incr length [dict get $tile_chain_length $tile_chain]
        lappend path "[$tile getName] chain $tile_chain"
        set last_out [$tile findITerm "scan_out\[$tile_chain\]"]
        set element ""
        set ports {}
        foreach net [scan_buffered_nets [$last_out getNet]] {
            foreach iterm [$net getITerms] {
                if {[string match scan_in* [[$iterm getMTerm] getName]]} {
                    set element $iterm
                }
            }
            foreach bterm [$net getBTerms] {
                lappend ports [$bterm getName]
            }
        }
    }
    if {$ports ne [list "scan_out\[$chain\]"]} {
        error "place_top.tcl: core chain $chain ends at '$ports'"
    }

    # The last tile's scan output now feeds the share, whose last flop
    # drives the port through a buffer.
    set port_net [$last_out getNet]
    $last_out disconnect
    set tail_net [odb::dbNet_create $block scan_tile_out_$chain]
    $last_out connect $tail_net
    set share_net [scan_thread $share $tail_net]
    set buffer [odb::dbInst_create $block $link_master scan_out_buffer_$chain]
    [$buffer findITerm A] connect $share_net
    [$buffer findITerm Y] connect $port_net
    lassign [[lindex $share end] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr length [llength $share]

    lappend lengths $length
    puts $chain_file "chain $chain scan_in\[$chain\] scan_out\[$chain\] $length"
    foreach step $path {
        puts $chain_file "  $step"
    }
    foreach inst $share {
        puts $chain_file "  [$inst getName]"
    }
}
if {$next_unit != [llength $units]} {
    error "place_top.tcl: [expr {[llength $units] - $next_unit}] core flops left unstitched"
}

set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
puts [format "core chains %d to %d flops (%.1f%%)" $shortest $longest [expr {100.0 * ($longest - $shortest) / $shortest}]]
if {$longest > 1.1 * $shortest} {
    error "place_top.tcl: core chains differ by more than 10%"
}

# ----------------------------------------------------------------------------
# clk_cfg chain
# ----------------------------------------------------------------------------
# The clk_cfg flops form chain 16 on their own. scan_in[16] drives nothing in
# the RTL, so its net may have to be made.
set cfg_chain {}
foreach unit [scan_units [scan_serpentine $cfg_flops 5400] $synchronizers] {
    lappend cfg_chain {*}$unit
}
set cfg_in [$block findBTerm "scan_in\[16\]"]
set head [$cfg_in getNet]
if {$head eq "NULL"} {
    set head [odb::dbNet_create $block "scan_in\[16\]"]
    $cfg_in connect $head
}
scan_link $cfg_chain $head "scan_out\[16\]" [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
puts $chain_file "chain 16 scan_in\[16\] scan_out\[16\] [llength $cfg_chain]"
foreach inst $cfg_chain {
    puts $chain_file "  [$inst getName]"
}
close $chain_file

write_db $level_dir/3_1_global_place.odb

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
buffer_ports

# Slew is repaired to 80% of the limit, because the routed spine nets came
# out longer than placement estimates them (run 18: 42 pins over 320 ps at SS).
repair_top_design
repair_timing -setup -skip_last_gasp

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Supply and timing
# ----------------------------------------------------------------------------
# Scan flops, port buffers and repair cells come after the grid stage and
# take their supply pins here.
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $level_dir/3_place.odb
