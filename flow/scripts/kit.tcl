# ============================================================================
# kit.tcl  Kit paths, Liberty lists and the settings of a level's stages
# ============================================================================

# Sourced by load.tcl (one corner a session), corners.tcl (several corners)
# and flat_timing.tcl (sta). It defines paths and procedures and reads
# nothing itself.

set project_dir  [file normalize [file dirname [info script]]/../..]
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# SS (0.63 V, 100 C) is the slow corner, FF the fast one and TT the
# typical one.
proc kit_corner_tag {corner} {
    return [dict get {slow SS fast FF typical TT} $corner]
}

# The kit's standard-cell Liberty files of one corner, LVT, RVT and SLVT.
proc kit_cell_liberty {corner} {
    global platform_dir
    set tag [kit_corner_tag $corner]
    set files {}
    foreach flavour {LVT RVT SLVT} {
        foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            lappend files $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_${date}.lib.gz
        }
        lappend files $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
    }
    return $files
}

# The snapshot SRAM's one typical view, read at every corner.
proc kit_sram_liberty {} {
    global platform_dir
    return $platform_dir/lib/NLDM/fakeram_256x64.lib
}

# Every Liberty file of a level at one corner: at the top, the SRAM and the
# tile's timing view of that corner as well.
proc level_liberty {level corner tile_dir} {
    set files [kit_cell_liberty $corner]
    if {$level eq "cooper_meq"} {
        lappend files [kit_sram_liberty] $tile_dir/meq_tile_$corner.lib
    }
    return $files
}

# The settings that every stage reads with its design: the dont-use list
# (the Makefile's, without the SLVT exclusion of synthesis, so repair may use
# SLVT where a path needs it), the constraints and the wire estimates. The
# platform leaves M8 and M9 without resistance, which stops the power grid
# analysis of the top (PSM-0021); the values are the extraction rules'. No
# signal is routed there, so no capacitance is given.
proc read_level_settings {level} {
    global project_dir platform_dir
    set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]
    uplevel #0 [list read_sdc $project_dir/constraints/$level.sdc]
    uplevel #0 [list source $platform_dir/setRC.tcl]
    if {$level eq "cooper_meq"} {
        set_layer_rc -layer M8 -resistance 8.4e-3
        set_layer_rc -layer M9 -resistance 8.9e-3
        uplevel #0 [list source $project_dir/flow/scripts/rc_estimate.tcl]
    }
}

# The flow frees the scan controls that the modes hold by case analysis, so
# that repair sees the scan-enable tree and the shift paths, and registers
# behind clock gates stay timed. Reports keep the constraints as written.
proc free_scan_controls {block} {
    foreach port {scan_en scan_mode} {
        if {[$block findBTerm $port] ne "NULL"} {
            unset_case_analysis [get_ports $port]
        }
    }
}

# ----------------------------------------------------------------------------
# Top legalization and repair
# ----------------------------------------------------------------------------
# Every top cell keeps a free site on its right for pin access, and the tap
# bank's cells one on each side as well: two thirds of the detailed-route
# markers of run 24's first passes named a tap bank net, in bins where its
# cells filled only 38 to 54% of the area. Set before every legalization.
proc set_top_padding {block} {
    set_placement_padding -global -right 1
    set bank_cells 0
    foreach inst [$block getInsts] {
        if {[string match u_adapt/u_bank/* [$inst getName]]} {
            dpl::set_padding_inst $inst 1 1
            incr bank_cells
        }
    }
    if {$bank_cells == 0} {
        error "set_top_padding: no cell under u_adapt/u_bank"
    }
    puts "set_top_padding: $bank_cells tap bank cells padded on both sides"
}

# Slew and capacitance repair of the top to 80% and 90% of the limits. The
# fanout and wire-length bounds split the wide and long spine nets that
# run 24's detailed route chained pin to pin: their far sinks saw 260 to
# 400 ps of slew once extracted (BUFx5 drivers of 30 and 50 sinks, and
# 140 um repeater spans), where the estimate read under 160 ps.
proc repair_top_design {} {
    set_max_fanout 16 [current_design]
    repair_design -slew_margin 20 -cap_margin 10 -max_wire_length 120
}
