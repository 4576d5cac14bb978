# ============================================================================
# pdn_top.tcl  Top power grid, rails to the M9 mesh
# ============================================================================

set stage_input $::env(LEVEL_DIR)/2_1_floorplan.odb
source [file dirname [info script]]/load.tcl

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Die grid
# ----------------------------------------------------------------------------
# Rails follow the spine rows on M1 and M2 and join the M7 straps by stacked
# vias. M7 straps cross the tiles' M6 supply pins. M8 and M9 form the mesh
# that the bumps feed, at a pitch that puts a strap of each net under every
# 16 um bump pad, and the M9 straps are the supply pins. The M7 offset,
# pitch and pair width must match the pin keep-outs of floorplan_top.tcl.
#
# M8 and M9 carry a strap of each net every 5.4 um. At 10.8 um, run 32's
# routed top (194.8 mW at full load over the vector lines, each tile at
# 12.2 mW) dropped 2.62% on VDD against the 2.3% limit, at the east end of
# the spine, 45 um from the last column of VDD bumps; with both meshes at
# 5.4 um the same layout read 1.84% on VDD and 1.36% on VSS (sign-off's
# power and ir checks, on run 32's grid redrawn). M8 and M9 carry no
# signals, and 1.6 um straps 1.0 um apart keep within the kit's 2 um width
# and 1 um wide-metal spacing rules.
define_pdn_grid -name die -voltage_domains CORE -pins M9

add_pdn_stripe -grid die -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid die -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid die -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid die -layer M8 -width 1.6   -spacing 1.0   -pitch 5.4  -offset 3.6
add_pdn_stripe -grid die -layer M9 -width 1.6   -spacing 1.0   -pitch 5.4  -offset 0.9

# V6 and V8 arrays get a wider cut pitch than pdngen's own, which breaks the
# cut spacing rules of the kit. The rail stacks carry V6 arrays too.
#
# A rail stack is two cuts wide. With the full strap width (seven cuts) its
# M3 to M6 pads blocked 15 M3 tracks under each strap at every rail, and
# half the markers of run 14's detailed route were signal shorts and
# spacing against them, around the adaptation core.
add_pdn_connect -grid die -layers {M1 M2}
add_pdn_connect -grid die -layers {M2 M7} -cut_pitch {0.078 0.078} -max_columns 2
add_pdn_connect -grid die -layers {M7 M8}
add_pdn_connect -grid die -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------
# Tiles join the M7 straps at their M6 pins.
define_pdn_grid -name tile -macro -cells meq_tile -voltage_domains CORE
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch {0.078 0.078}

# The SRAMs' supply pins are M4 bars across the whole macro. They join the
# M7 straps by stacked vias, so that no M5 or M6 strap takes the tracks over
# the SRAM.
define_pdn_grid -name sram -macro -cells fakeram_256x64 -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M7} -cut_pitch {0.078 0.078}

pdngen

# ----------------------------------------------------------------------------
# Pins against straps
# ----------------------------------------------------------------------------
set m7 [[[ord::get_db] getTech] findLayer M7]
set straps {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] eq $m7 && ![$box isVia]} {
                lappend straps [list [$box xMin] [$box xMax]]
            }
        }
    }
}
set clashes 0
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box getTechLayer] ne $m7} {
                continue
            }
            foreach strap $straps {
                lassign $strap low high
                if {[$box xMax] > $low && [$box xMin] < $high} {
                    puts "pin [$bterm getName] meets an M7 strap at [expr {$low / 1000.0}] um"
                    incr clashes
                }
            }
        }
    }
}
if {$clashes > 0} {
    error "pdn_top.tcl: $clashes north pins meet M7 straps"
}

write_db $level_dir/2_2_pdn.odb
