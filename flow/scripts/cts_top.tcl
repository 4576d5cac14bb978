# ============================================================================
# cts_top.tcl  Top clock distribution and repair at SS and FF
# ============================================================================

source [file dirname [info script]]/corners.tcl
read_corner_views {slow fast}
load_stage $level_dir/3_place.odb
set_top_padding $block

# Clock wires are estimated on M5, whose resistance is a third of the
# platform's default for clock wires.
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set report_dir $level_dir/reports
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
proc pin_location {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Rising clock arrival of clk_core at a pin, in ps at the given corner, or
# an empty string for a pin that the clock does not reach.
proc pin_arrival {pin_name corner} {
    set pin [get_pins $pin_name]
    set vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0]
    set arrivals [::clock_arrival::at_vertex $vertex rise]
    if {![dict exists $arrivals clk_core $corner]} {
        return ""
    }
    return [expr {[dict get $arrivals clk_core $corner] * 1e12}]
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Places a clock buffer at x y (um) on input_net and returns its output net.
proc clock_buffer {name master_name x y input_net} {
    global block
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {round($x * 1000 / 54) * 54}] [expr {round($y * 1000 / 270) * 270}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $net
    return $net
}

# Puts count buffers of master_name in front of the given load pins, beside
# the pins' present driver, and returns the new buffers. In front of one
# clock gate or SRAM they go beside the load instead, so that the last
# delay cell drives a short wire and the gate's clock has a sharp edge: a
# BUFx2 at the leaf buffer drove 19 fF of wire to the far-east sample
# input gate, whose setup time then read 78.5 ps (run 22). Beside the load
# means beside its pin: placed at the east SRAM's origin, the last delay
# cell ahead of it was legalized away and drove 34 fF, and the SRAM's
# clock read 204 ps of slew on run 24's extracted wires.
proc delay_loads {load_pins count master_name name {at_load 0}} {
    set driver [net_driver [[sta::sta_to_db_pin [lindex $load_pins 0]] getNet]]
    lassign [[$driver getInst] getLocation] x y
    if {$at_load} {
        lassign [pin_location [sta::sta_to_db_pin [lindex $load_pins 0]]] x y
    }
    set added {}
    for {set i 0} {$i < $count} {incr i} {
        set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $master_name -load_pins $load_pins \
            -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name $name -net_name ${name}_net]]
        [[$buffer findITerm Y] getNet] setSigType CLOCK
        set load_pins [get_pins "[$buffer getName]/A"]
        lappend added $buffer
    }
    return $added
}

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads [get_pins [iterm_name $iterm]]
        }
    }
    return $loads
}

# ----------------------------------------------------------------------------
# Sinks of clk_core
# ----------------------------------------------------------------------------
# The tiles come off clk_core for a trunk of their own, because the
# builder would otherwise lead them by their insertion delay and pad the
# register tree with delay chains ahead of its clock gates, which run in
# idle. The SRAMs, which have no insertion delay, stay with the registers.
set clock_net [$block findNet clk_core]
set tile_pins {}
set sram_pins {}
set register_pins {}
foreach iterm [$clock_net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {$master eq "meq_tile"} {
        lappend tile_pins $iterm
    } elseif {$master eq "fakeram_256x64"} {
        lappend sram_pins $iterm
    } else {
        lappend register_pins $iterm
    }
}
if {[llength $tile_pins] != 12 || [llength $sram_pins] != 2} {
    error "cts_top.tcl: [llength $tile_pins] tile and [llength $sram_pins] SRAM clock pins on clk_core"
}
foreach iterm [concat $tile_pins $sram_pins $register_pins] {
    $iterm disconnect
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------
# From clk_core on the west edge the trunk runs along the middle of the
# spine to its centre, with one repeater halfway. A BUFx12 stage takes
# about 35 ps at SS, so the tree has few stages and long wires. At the
# centre it splits into the register tree and the tile tree.
set die        [$block getDieArea]
set spine_y    {}
set tile_x     {}
foreach iterm $tile_pins {
    lassign [pin_location $iterm] x y
    lappend spine_y [expr {$y / 1000.0}]
    lappend tile_x  [expr {$x / 1000.0}]
}
set spine_middle [expr {([tcl::mathfunc::min {*}$spine_y] + [tcl::mathfunc::max {*}$spine_y]) / 2}]
set centre_x     [expr {([tcl::mathfunc::min {*}$tile_x] + [tcl::mathfunc::max {*}$tile_x]) / 2}]
set port_y       [expr {[[[$block findBTerm clk_core] getBBox] yMin] / 1000.0}]

set trunk_master BUFx12_ASAP7_75t_L
set net [clock_buffer clock_root $trunk_master 10.0 $port_y $clock_net]
set net [clock_buffer clock_trunk $trunk_master [expr {($centre_x + 10.0) / 2}] $spine_middle $net]
set centre_net [clock_buffer clock_centre $trunk_master $centre_x $spine_middle $net]

# ----------------------------------------------------------------------------
# Tile tree
# ----------------------------------------------------------------------------
# An H-tree on the spine's middle line: the centre feeds the middle column
# buffer of each half, which feeds the three column buffers of its half,
# and each column buffer the clock pins of its two tiles.
set columns {}
foreach iterm $tile_pins {
    lassign [pin_location $iterm] x y
    dict lappend columns [expr {$x / 1000.0}] $iterm
}
set column_x [lsort -real [dict keys $columns]]
if {[llength $column_x] != 6} {
    error "cts_top.tcl: tile clock pins in [llength $column_x] columns"
}
set tile_net [clock_buffer clock_tiles $trunk_master [expr {$centre_x + 1.0}] $spine_middle $centre_net]
foreach half {west east} members [list [lrange $column_x 0 2] [lrange $column_x 3 5]] {
    set half_net [clock_buffer clock_tiles_$half $trunk_master [lindex $members 1] $spine_middle $tile_net]
    foreach x $members {
        set column [lsearch -exact $column_x $x]
        set column_net [clock_buffer clock_column_$column BUFx8_ASAP7_75t_L $x $spine_middle $half_net]
        foreach iterm [dict get $columns $x] {
            $iterm connect $column_net
        }
    }
}

# ----------------------------------------------------------------------------
# Sample input gate copies
# ----------------------------------------------------------------------------
# A sample input gate's check takes the gate's early clock, and the tree
# behind one gate took 110 to 130 ps to its 96 registers over 136 um. Each
# sample gate is split into copies, each ahead of a third of its registers
# in order along the spine and placed among them, so that with a shorter
# tree behind it the gate is clocked later for the same register arrival.
# On run 26's placement the far-east gate's check after this stage went
# from -98.4 to -29.3 ps, and the stage's hold buffers from 6,050 to 4,082.
set sample_gate_copies 3
proc split_gate {name copies} {
    global block
    set gate [$block findInst $name]
    set loads {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads [list [lindex [pin_location $iterm] 0] $iterm]
        }
    }
    set loads [lsort -real -index 0 $loads]
    set size [expr {int(ceil([llength $loads] / double($copies)))}]
    for {set copy 0} {$copy < $copies} {incr copy} {
        set group [lrange $loads [expr {$copy * $size}] [expr {($copy + 1) * $size - 1}]]
        if {[llength $group] == 0} {
            break
        }
        set x 0.0
        set y 0.0
        foreach load $group {
            lassign [pin_location [lindex $load 1]] px py
            set x [expr {$x + $px}]
            set y [expr {$y + $py}]
        }
        set x [expr {round($x / [llength $group] / 54) * 54}]
        set y [expr {round($y / [llength $group] / 270) * 270}]
        set copy_gate $gate
        if {$copy > 0} {
            set copy_gate [odb::dbInst_create $block [$gate getMaster] ${name}_copy$copy]
            foreach pin {ENA SE} {
                set net [[$gate findITerm $pin] getNet]
                if {$net ne "NULL"} {
                    [$copy_gate findITerm $pin] connect $net
                }
            }
            # The gate's clock pin waits unconnected for the register tree,
            # so the copy's joins the same list.
            lappend ::register_pins [$copy_gate findITerm CLK]
            set net [odb::dbNet_create $block ${name}_copy${copy}_clock]
            $net setSigType CLOCK
            [$copy_gate findITerm GCLK] connect $net
            foreach load $group {
                [lindex $load 1] disconnect
                [lindex $load 1] connect $net
            }
        }
        $copy_gate setLocation $x $y
        $copy_gate setPlacementStatus PLACED
    }
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
# Registers on the clk_core port paths (samples, symbols and core scan
# chains), found through the combinational cells between them and the
# ports. The register port and chain 16 belong to clk_cfg.
proc port_registers {} {
    global block
    set ::port_gates {}
    set found {}
    set visited {}
    set forward {}
    set backward {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        set name [$bterm getName]
        if {$net eq "NULL" || ![regexp {^(smp_|sym_|scan_in|scan_out)} $name] ||
            [regexp {\[16\]$} $name]} {
            continue
        }
        if {[$bterm getIoType] eq "INPUT"} {
            lappend forward $net
        } else {
            lappend backward $net
        }
    }
    while {[llength $forward]} {
        set net [lindex $forward end]
        set forward [lrange $forward 0 end-1]
        if {[dict exists $visited f$net]} {
            continue
        }
        dict set visited f$net 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master]} {
                dict set found [$inst getName] 1
            } elseif {[string match ICG* $master]} {
                if {[[$iterm getMTerm] getName] eq "ENA"} {
                    dict set ::port_gates [$inst getName] 1
                }
            } elseif {![$inst isBlock]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend forward [$output getNet]
                    }
                }
            }
        }
    }
    while {[llength $backward]} {
        set net [lindex $backward end]
        set backward [lrange $backward 0 end-1]
        if {[dict exists $visited b$net]} {
            continue
        }
        dict set visited b$net 1
        set driver [net_driver $net]
        if {$driver eq ""} {
            continue
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            dict set found [$inst getName] 1
        } elseif {![$inst isBlock]} {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend backward [$input getNet]
                }
            }
        }
    }
    return $found
}
set port_registers [port_registers]
foreach name [dict keys $port_gates] {
    split_gate $name $sample_gate_copies
}
set port_registers [port_registers]
puts "[dict size $port_registers] registers on port paths"
puts "[dict size $port_gates] clock gates enabled from input ports: [dict keys $port_gates]"

# ----------------------------------------------------------------------------
# Register tree
# ----------------------------------------------------------------------------
# From the spine's centre an H-tree on the spine's middle line carries the
# clock to eight taps, and each register, clock gate and SRAM takes the tap
# of its eighth of the spine. The builder then makes a tree under each tap
# and one behind each clock gate. With the nets named, it leaves the H-tree
# as built and does not balance the taps or the gated branches against each
# other, so they are balanced below.
#
# Run 32 gave the builder one root at the centre for all of them. It put
# the registers on one tree and the clock gates and SRAMs, which it counts
# as macros, on another of a single level: ten leaf buffers on one
# 148 um net, each leading three or four gates up to 189 um apart over M6
# wire of minimum width. On the routed wires one such branch took 56.9 ps
# to its leaf buffer, 21 ps more than the global-route estimate, and the
# register file's capture gate was clocked 80 ps after its read gate,
# where the tree stage had them level: the read register missed setup by
# 113.0 ps at SS. The H-tree's nets are point to point or symmetric, none
# longer than a quarter of the spine, and a tap's tree spans an eighth.
#
# The H-tree starts at the centre with one repeater each way, halfway to
# the half's middle, in place of a register root of its own: a root stage
# ahead of the H-tree took the mean register arrival from 622 to 684 ps at
# SS on run 32's placement.
#
# The builder moves each clock gate to the middle of the box of its gated
# clock's pins, and clones a driver whose loads lie far apart. In a trial of
# this tree on run 32's placement it moved the symbol output gate from the
# spine's centre 121 um east, after the gate had taken the tap nearest its
# old place, and then fed it by a clone of that tap through 184 um of
# repeated wire. So the gates are moved here first, and take the tap
# nearest their new place.
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} {
        continue
    }
    set xs {}
    set ys {}
    foreach iterm [$gated getITerms] {
        if {![$iterm isOutputSignal]} {
            lassign [pin_location $iterm] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] == 0} {
        continue
    }
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    $inst setLocation [expr {round($x / 54.0) * 54}] [expr {round($y / 270.0) * 270}]
    $inst setPlacementStatus PLACED
}
detailed_placement

set sink_x {}
foreach iterm [concat $register_pins $sram_pins] {
    lappend sink_x [expr {[lindex [pin_location $iterm] 0] / 1000.0}]
}
set reach [expr {max($centre_x - [tcl::mathfunc::min {*}$sink_x], [tcl::mathfunc::max {*}$sink_x] - $centre_x)}]
set tap_x   {}
set tap_net {}
foreach side {west east} sign {-1 1} {
    set repeater_net [clock_buffer clock_registers_${side}_0 $trunk_master \
        [expr {$centre_x + $sign * $reach / 4}] $spine_middle $centre_net]
    set half_net [clock_buffer clock_registers_${side}_1 $trunk_master \
        [expr {$centre_x + $sign * $reach / 2}] $spine_middle $repeater_net]
    foreach quarter {1 3} {
        set quarter_x [expr {$centre_x + $sign * $quarter * $reach / 4}]
        set quarter_net [clock_buffer clock_registers_${side}_2_$quarter $trunk_master \
            $quarter_x $spine_middle $half_net]
        foreach offset {-1 1} {
            set x [expr {$quarter_x + $offset * $reach / 8}]
            lappend tap_x $x
            lappend tap_net [clock_buffer clock_registers_tap_[llength $tap_x] $trunk_master \
                $x $spine_middle $quarter_net]
        }
    }
}
foreach iterm [concat $register_pins $sram_pins] {
    set x [expr {[lindex [pin_location $iterm] 0] / 1000.0}]
    set nearest 0
    for {set tap 1} {$tap < [llength $tap_x]} {incr tap} {
        if {abs([lindex $tap_x $tap] - $x) < abs([lindex $tap_x $nearest] - $x)} {
            set nearest $tap
        }
    }
    $iterm connect [lindex $tap_net $nearest]
}
foreach net $tap_net x $tap_x {
    puts [format "register tree tap at x %.1f um: %d clock pins" $x [expr {[llength [$net getITerms]] - 1}]]
}

# Every clock pin must be on a net before the builder runs: the gate copies
# of runs 27 to 29 were left without a clock, so their 384 sample registers
# were untimed and dropped their data in simulation.
set open_clocks {}
foreach inst [$block getInsts] {
    foreach pin {CLK clk clk_core} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
            lappend open_clocks [$inst getName]/$pin
        }
    }
}
if {[llength $open_clocks] > 0} {
    error "cts_top.tcl: [llength $open_clocks] clock pins on no net: [lrange $open_clocks 0 9]"
}

set tree_nets [lmap net $tap_net {$net getName}]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated ne "NULL"} {
            lappend tree_nets [$gated getName]
        }
    }
}
set cfg_net [[$block findBTerm clk_cfg] getNet]
lappend tree_nets [$cfg_net getName]

detailed_placement
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
# No dummy loads: on run 27's routed tree the builder's 303 CKINVDCx20 and
# other dummy cells took 170 uW of the top's 2.32 mW in idle at TT, most
# of them on the ungated register tree.
clock_tree_synthesis -clk_nets [join $tree_nets " "] -root_buf BUFx12_ASAP7_75t_L -buf_list $clock_buffers \
    -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

write_db $level_dir/4_1_tree.odb

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Register groups
# ----------------------------------------------------------------------------
# Each scan flop belongs to the clock gate that it follows, or to the leaf
# net of the ungated tree that clocks it.
proc register_groups {} {
    global block
    set groups {}
    foreach inst [$block getInsts] {
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set leaf [$clock_pin getNet]
        set key ""
        set trace $clock_pin
        for {set depth 0} {$depth < 40} {incr depth} {
            set net [$trace getNet]
            if {$net eq "NULL"} {
                break
            }
            set driver [net_driver $net]
            if {$driver eq ""} {
                break
            }
            set driver_inst [$driver getInst]
            if {[string match ICG* [[$driver_inst getMaster] getName]]} {
                set key [list gate [$driver_inst getName]]
                break
            }
            set trace [$driver_inst findITerm A]
            if {$trace eq "NULL"} {
                break
            }
        }
        if {$key eq ""} {
            set key [list leaf [$leaf getName]]
        }
        dict lappend groups $key $inst
    }
    return $groups
}

proc group_arrival {insts corner} {
    set sum 0.0
    set count 0
    foreach inst $insts {
        set arrival [pin_arrival "[$inst getName]/CLK" $corner]
        if {$arrival ne ""} {
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    return [expr {$count ? $sum / $count : ""}]
}

# ----------------------------------------------------------------------------
# Balance of tiles and registers
# ----------------------------------------------------------------------------
# A tile's registers follow its clock pin by the tile's own tree, taken as
# the middle of the tile model's shortest and longest clock tree paths. The
# register tree or the tile tree, whichever is early, gets small delay
# buffers at its root, where they run in idle, so they are few.
proc tile_tree_delay {corner} {
    global tile_dir
    set in [open $tile_dir/meq_tile_$corner.lib]
    set text [read $in]
    close $in
    set delays {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        set pattern [format {timing_type : %s;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $kind]
        if {![regexp $pattern $text -> value]} {
            error "cts_top.tcl: no $kind in meq_tile_$corner.lib"
        }
        lappend delays $value
    }
    return [expr {([lindex $delays 0] + [lindex $delays 1]) / 2}]
}
set tile_delay [tile_tree_delay slow]

proc tile_register_arrival {corner tile_delay} {
    global block
    set sum 0.0
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "meq_tile"} {
            set sum [expr {$sum + [pin_arrival "[$inst getName]/clk_core" $corner] + $tile_delay}]
            incr count
        }
    }
    return [expr {$sum / $count}]
}

# ----------------------------------------------------------------------------
# Fast trees behind the sample input gates
# ----------------------------------------------------------------------------
# A sample input gate's enable comes from smp_valid at the port budget after
# the mean, and the gate's clock comes before the mean by the tree behind
# it. In run 24 the far-east gate drove its 96 registers, spread over
# 136 um, through three BUFx12 levels: 178 ps at SS on placement estimates
# and 226 ps on global-route wires, and its gating check missed by 78.5 ps
# after the tree and 39.8 ps after global route. The buffers and inverters
# behind these gates (about eleven a gate) take SLVT, and the balance below
# puts the time that saves ahead of the gate, which moves the gate's clock
# later by as much.
proc fast_gate_trees {gate_names} {
    global block
    set db [ord::get_db]
    set swapped 0
    foreach name $gate_names {
        set gate [$block findInst $name]
        set nets [list [[$gate findITerm GCLK] getNet]]
        while {[llength $nets]} {
            set net [lindex $nets end]
            set nets [lrange $nets 0 end-1]
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {![regexp {^(BUF|INV)\S+_ASAP7_75t_[LR]$} $master]} {
                    continue
                }
                set fast [$db findMaster [regsub {_[LR]$} $master _SL]]
                if {$fast eq "NULL"} {
                    error "cts_top.tcl: no SLVT twin of $master"
                }
                $inst swapMaster $fast
                incr swapped
                set output [$inst findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $swapped
}
set fast_cells [fast_gate_trees [dict keys $port_gates]]
if {[dict size $port_gates] > 0 && $fast_cells == 0} {
    error "cts_top.tcl: no tree cell behind the sample input gates"
}
puts "$fast_cells tree cells behind the sample input gates take SLVT"
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Balance of the gated groups
# ----------------------------------------------------------------------------
# Each gated group is brought to one target by delay buffers behind its
# gate, where they stop with the gate. A gate enabled from an input port
# (the sample input gates, from smp_valid) takes them ahead of it instead,
# because its enable arrives at the port budget after the mean and its
# gating check needs the gate's clock near the mean: with the delay behind,
# run 21 clocked the far-east input gate about 235 ps early and its gating
# check missed by 57.5 ps at global route. Those few buffers run in idle. A group that clocks port registers
# is measured by those alone. The target is the mean register arrival, or
# the latest port group less 12 ps where that is later (run 19's first tree:
# the 384 symbol output registers 67 ps after the mean), so that the port
# registers end within the port window. Ungated leaves are left as built,
# since their buffers would run in idle.
set delay_master BUFx2_ASAP7_75t_L
set balance_step 22.0

# The sample input gates' groups aim 16 ps after the target. Their gating
# check is timed from the port budget, which counts from a reference
# register's late clock, to the gate's early clock, and the 5% derates on
# cells and nets have no common path to give back there: at SS in run 24
# the far-east gate's clock read 455 ps on that check and 522 ps late,
# against a reference of 652 ps. The port window below still holds each
# sample register within 25 ps of the mean at SS.
set sample_gate_lead 16.0

# The arrival of each gated group, measured by its port registers where it
# has any, as {name {arrival size port_group}}.
proc gated_group_arrivals {} {
    global port_registers
    set arrivals {}
    dict for {key insts} [register_groups] {
        lassign $key kind name
        if {$kind ne "gate"} {
            continue
        }
        set members {}
        foreach inst $insts {
            if {[dict exists $port_registers [$inst getName]]} {
                lappend members $inst
            }
        }
        set port_group [expr {[llength $members] > 0}]
        if {!$port_group} {
            set members $insts
        }
        set arrival [group_arrival $members slow]
        if {$arrival ne ""} {
            dict set arrivals $name [list $arrival [llength $insts] $port_group]
        }
    }
    return $arrivals
}

# Pads every gated group and every ungated leaf that arrives more than half
# a step before the target. The ungated registers are padded leaf by leaf:
# one chain ahead of their subtree's root (run 20) moved every leaf alike,
# and left the tile reset registers, on the subtree's far leaves, 122 ps
# after the mean.
proc pad_groups {target} {
    global block balance_step delay_master port_gates
    set added 0
    set ungated_leaves {}
    dict for {key insts} [register_groups] {
        lassign $key kind name
        if {$kind eq "leaf"} {
            foreach inst $insts {
                set clock_net [[$inst findITerm CLK] getNet]
                if {$clock_net ne "NULL"} {
                    dict lappend ungated_leaves [$clock_net getName] $inst
                }
            }
        }
    }
    dict for {leaf insts} $ungated_leaves {
        set arrival [group_arrival $insts slow]
        if {$arrival eq ""} {
            continue
        }
        set count [expr {int(($target - $arrival) / $balance_step + 0.5)}]
        if {$count > 0} {
            set pins [lmap inst $insts {get_pins "[$inst getName]/CLK"}]
            delay_loads $pins $count $delay_master clock_ungated
            incr added $count
            puts [format "ungated leaf %s: %d registers at %.1f ps against %.1f ps, %d delay buffers" \
                $leaf [llength $insts] $arrival $target $count]
        }
    }
    dict for {name entry} [gated_group_arrivals] {
        lassign $entry arrival size
        set aim $target
        if {[dict exists $port_gates $name]} {
            set aim [expr {$target + $::sample_gate_lead}]
        }
        set count [expr {int(($aim - $arrival) / $balance_step + 0.5)}]
        if {$count <= 0} {
            continue
        }
        if {[dict exists $port_gates $name]} {
            delay_loads [get_pins "$name/CLK"] $count $delay_master clock_balance 1
            set where "ahead of it"
        } else {
            set gated_net [[[$block findInst $name] findITerm GCLK] getNet]
            delay_loads [net_loads $gated_net] $count $delay_master clock_balance
            set where "behind it"
        }
        incr added $count
        puts [format "gate %s: %d registers at %.1f ps against %.1f ps, %d delay buffers %s" \
            $name $size $arrival $aim $count $where]
    }
    estimate_parasitics -placement
    return $added
}

# The tiles and the registers are balanced at their roots.
proc balance_roots {} {
    global delay_master tile_delay
    for {set round 0} {$round < 12} {incr round} {
        set register_arrival [mean_clock_arrival clk_core slow]
        set tile_arrival     [tile_register_arrival slow $tile_delay]
        set gap [expr {$tile_arrival - $register_arrival}]
        puts [format "balance %d: registers %.1f ps, tile registers %.1f ps at SS (tile tree %.1f ps)" \
            $round $register_arrival $tile_arrival $tile_delay]
        if {abs($gap) < 12.0} {
            break
        }
        if {$gap > 0} {
            delay_loads [get_pins {clock_registers_west_0/A clock_registers_east_0/A}] 1 \
                $delay_master clock_register_delay
        } else {
            delay_loads [get_pins clock_tiles/A] 1 $delay_master clock_tile_delay
        }
        estimate_parasitics -placement
    }
}

# The target is the mean register arrival, or the latest port group where
# that is later, so that the port groups that need no delay end near the
# mean. Run 22's first tree took the latest port group less 12 ps, and left
# the symbol output registers, whose group spreads over 46 ps, at +25 to
# +42 ps after the mean. The other groups' delay buffers then load the
# register tree and move the unpadded groups, so the groups are measured
# and padded a second time.
# A sample input gate's group counts less its lead, so that the lead
# does not move the target.
proc balance_target {} {
    set target [mean_clock_arrival clk_core slow]
    dict for {name entry} [gated_group_arrivals] {
        lassign $entry arrival size port_group
        if {[dict exists $::port_gates $name]} {
            set arrival [expr {$arrival - $::sample_gate_lead}]
        }
        if {$port_group} {
            set target [expr {max($target, $arrival)}]
        }
    }
    return $target
}
# ----------------------------------------------------------------------------
# Balance of the tile columns
# ----------------------------------------------------------------------------
# Each half's buffer stands at its middle column, so the middle columns'
# tiles were clocked first: run 25's tile clock pins spread over 36.6 ps at
# SS (374.2 ps in the middle of the west half, 410.8 ps at the east end),
# against the specification's 12 ps. An early column gets a delay cell
# beside its column buffer, one a round, until every column lies within
# half a cell of the latest.
proc column_arrivals {} {
    global block
    # Arrivals are read off the search, which a slack query brings up to date.
    sta::worst_slack_cmd max
    set arrivals {}
    foreach inst [$block getInsts] {
        if {![regexp {^clock_column_(\d+)$} [$inst getName] -> column]} {
            continue
        }
        set pins {}
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            if {[[[$iterm getInst] getMaster] getName] eq "meq_tile"} {
                lappend pins [pin_arrival [iterm_name $iterm] slow]
            }
        }
        if {[llength $pins] != 2} {
            error "cts_top.tcl: column $column drives [llength $pins] tile clock pins"
        }
        dict set arrivals $column [expr {([lindex $pins 0] + [lindex $pins 1]) / 2}]
    }
    return $arrivals
}

proc balance_tile_columns {} {
    global delay_master balance_step
    for {set round 0} {$round < 4} {incr round} {
        set arrivals [column_arrivals]
        set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
        set early {}
        dict for {column arrival} $arrivals {
            if {$latest - $arrival > $balance_step / 2} {
                lappend early $column
            }
        }
        puts [format "tile columns %d: %s ps at SS, %d early" $round \
            [join [lmap {column arrival} $arrivals {format %.1f $arrival}] " "] [llength $early]]
        if {[llength $early] == 0} {
            return
        }
        foreach column $early {
            delay_loads [get_pins clock_column_$column/A] 1 $delay_master clock_column_delay_$column 1
        }
        estimate_parasitics -placement
    }
}
balance_tile_columns

for {set pass 0} {$pass < 2} {incr pass} {
    set target [balance_target]
    puts [format "balance pass %d: target %.1f ps at SS" $pass $target]
    pad_groups $target
    puts [format "clk_core mean register arrival after the gated groups: %.1f ps at SS" [mean_clock_arrival clk_core slow]]
    balance_roots
}

detailed_placement

# ----------------------------------------------------------------------------
# Constraints after the tree
# ----------------------------------------------------------------------------
# Port budgets follow the tree, so the SDC is read again with the tree
# built, and takes the mean register arrival at every corner.
proc read_constraints {} {
    global project_dir level
    set ::clock_tree_built 1
    read_sdc $project_dir/constraints/$level.sdc
    foreach port {scan_en scan_mode} {
        unset_case_analysis [get_ports $port]
    }
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
}
read_constraints

# ----------------------------------------------------------------------------
# Useful skew at clock gates and SRAMs
# ----------------------------------------------------------------------------
# A gate or SRAM whose inputs have less setup slack than its outputs gets
# delay buffers, each worth about 22 ps at SS, up to three. Where the worst
# input is the gate's own enable they go ahead of the gate, and otherwise
# behind it. Groups with a register on a port path are left alone, because
# port budgets count from the mean arrival and their registers must stay
# within 30 ps of it.
proc worst_pin_slack {insts pin_patterns} {
    set worst ""
    set worst_pin ""
    foreach inst $insts {
        foreach pattern $pin_patterns {
            foreach pin [get_pins -quiet "[$inst getName]/$pattern"] {
                set slack [get_property $pin slack_max]
                if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
                    set worst $slack
                    set worst_pin [get_full_name $pin]
                }
            }
        }
    }
    return [list $worst $worst_pin]
}


set skew_groups {}
dict for {key insts} [register_groups] {
    lassign $key kind name
    if {$kind ne "gate"} {
        continue
    }
    set on_port 0
    foreach inst $insts {
        if {[dict exists $port_registers [$inst getName]]} {
            set on_port 1
        }
    }
    if {$on_port} {
        puts "skew: gate $name clocks port registers and keeps its arrival"
        continue
    }
    set gate [$block findInst $name]
    lappend skew_groups [list gate $name [concat [list $gate] $insts] {D ENA} {QN Q}]
}
foreach iterm $sram_pins {
    set sram [$iterm getInst]
    lappend skew_groups [list sram [$sram getName] [list $sram] {addr_in* wd_in* we_in ce_in} {rd_out*}]
}

set skew_step  22.0
set skew_limit 3
set skew_done  {}
for {set round 0} {$round < 4} {incr round} {
    set inserted 0
    foreach group $skew_groups {
        lassign $group kind name sinks input_pins output_pins
        lassign [worst_pin_slack $sinks $input_pins] slack_in pin_in
        lassign [worst_pin_slack $sinks $output_pins] slack_out
        if {$slack_in eq "" || $slack_out eq "" || $slack_in >= 0.0} {
            continue
        }
        set count [expr {int((min($slack_out, 1000.0) - $slack_in) / 2.0 / $skew_step)}]
        set done  [expr {[dict exists $skew_done $name] ? [dict get $skew_done $name] : 0}]
        set count [expr {min($count, $skew_limit - $done)}]
        if {$count <= 0} {
            continue
        }
        set at_load 1
        if {$kind eq "sram"} {
            set loads [get_pins "$name/clk"]
            set where "ahead of the SRAM"
        } elseif {[string match */ENA $pin_in]} {
            set loads [get_pins "$name/CLK"]
            set where "ahead of the gate"
        } else {
            set loads [net_loads [[[$block findInst $name] findITerm GCLK] getNet]]
            set where "behind the gate"
            set at_load 0
        }
        delay_loads $loads $count $delay_master clock_skew $at_load
        dict set skew_done $name [expr {$done + $count}]
        puts [format "skew: %s, input slack %.1f ps at %s, output slack %.1f ps, %d delay buffers %s" \
            $name $slack_in $pin_in $slack_out $count $where]
        incr inserted $count
    }
    if {$inserted == 0} {
        break
    }
    estimate_parasitics -placement
    report_worst_slack -max
}
detailed_placement
read_constraints

# ----------------------------------------------------------------------------
# Port register window
# ----------------------------------------------------------------------------
# Port budgets count from the mean arrival, and sign-off holds the port
# registers within 44 ps of it at every corner. A port register more than
# 25 ps early at SS gets delay buffers on its own clock pin, beside it (run
# 22's trial: a delay cell at the leaf buffer drove the wire to a tile reset
# register, whose clock slew read 336 ps). Late ones are
# few registers at the far end of a long leaf wire (run 22's first tree:
# two symbol output registers 150 um from the rest of their leaf, at
# +72 ps), so the late registers of a leaf in each 20 um square get a
# clock buffer of their own beside them, fed from the input net of their
# leaf buffer, and are padded in the next round if that makes them early.
# Late registers behind one of this script's delay buffers skip it instead:
# a buffer of their own made a tile reset register later (run 22's third
# tree, +30 to +49 ps). A leaf driven by a clock
# gate has no earlier net inside the gate's group and is reported. Raising
# every other group to the late ones instead (run 22's second tree) moved
# those registers along with the mean, and took the mean from 584 to 680 ps.
set split_count 0

# The clock gate that a register follows, or an empty string.
proc register_gate {inst} {
    set trace [$inst findITerm CLK]
    for {set depth 0} {$depth < 40} {incr depth} {
        set net [$trace getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set driver_inst [$driver getInst]
        if {[string match ICG* [[$driver_inst getMaster] getName]]} {
            return $driver_inst
        }
        set trace [$driver_inst findITerm A]
        if {$trace eq "NULL"} {
            return ""
        }
    }
    return ""
}

# Takes out the delay cell that drives a clock gate's clock pin, if it is
# one of this script's, and returns 1 if it did.
proc remove_gate_delay {gate} {
    global block
    set clock_pin [$gate findITerm CLK]
    set delayed [$clock_pin getNet]
    set driver [net_driver $delayed]
    if {$driver eq ""} {
        return 0
    }
    set delay [$driver getInst]
    if {![regexp {(^|/)clock_balance[0-9]*$} [$delay getName]] || [llength [$delayed getITerms]] != 2} {
        return 0
    }
    set source [[$delay findITerm A] getNet]
    $clock_pin disconnect
    $clock_pin connect $source
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $delayed
    return 1
}

proc split_late {names} {
    global block split_count
    # A late register behind a sample input gate, whose delay cells stand
    # ahead of it, moves its whole group by one delay cell less. Run 32's
    # tree had them within the window; with the register H-tree their groups
    # came 25 to 27 ps after the mean at SS, and a clock buffer of their own
    # from the gate's tree made them later each round, to 44 ps.
    set split 0
    set unpadded {}
    set rest {}
    foreach name $names {
        set gate [register_gate [$block findInst $name]]
        if {$gate ne "" && [dict exists $unpadded [$gate getName]]} {
            incr split
            continue
        }
        if {$gate ne "" && [remove_gate_delay $gate]} {
            dict set unpadded [$gate getName] 1
            puts "port window: one delay cell ahead of [$gate getName] taken out"
            incr split
            continue
        }
        lappend rest $name
    }
    set names $rest
    set by_leaf {}
    foreach name $names {
        set clock_pin [[$block findInst $name] findITerm CLK]
        lassign [pin_location $clock_pin] px py
        dict lappend by_leaf [list [[$clock_pin getNet] getName] [expr {$px / 20000}] [expr {$py / 20000}]] $clock_pin
    }
    dict for {key clock_pins} $by_leaf {
        set leaf_name [lindex $key 0]
        set driver [net_driver [$block findNet $leaf_name]]
        if {$driver eq ""} {
            continue
        }
        set driver_inst [$driver getInst]
        set input [$driver_inst findITerm A]
        if {[string match ICG* [[$driver_inst getMaster] getName]] || $input eq "NULL" || [$input getNet] eq "NULL"} {
            puts "port window: leaf $leaf_name is driven by [$driver_inst getName] and keeps its late registers"
            continue
        }
        # Behind a delay buffer of this script, the registers skip it.
        if {[regexp {clock_(ungated|port|balance|skew)[0-9]*$} [$driver_inst getName]]} {
            foreach clock_pin $clock_pins {
                $clock_pin disconnect
                $clock_pin connect [$input getNet]
            }
            incr split [llength $clock_pins]
            continue
        }
        set x 0.0
        set y 0.0
        foreach clock_pin $clock_pins {
            lassign [pin_location $clock_pin] px py
            set x [expr {$x + $px / 1000.0}]
            set y [expr {$y + $py / 1000.0}]
        }
        set count [llength $clock_pins]
        set net [clock_buffer clock_port_split_[incr split_count] BUFx4_ASAP7_75t_L \
            [expr {$x / $count}] [expr {$y / $count}] [$input getNet]]
        foreach clock_pin $clock_pins {
            $clock_pin disconnect
            $clock_pin connect $net
        }
        incr split $count
    }
    return $split
}

proc port_window {registers margin} {
    global delay_master
    set mean [mean_clock_arrival clk_core slow]
    set early 0
    set late {}
    foreach name $registers {
        set arrival [pin_arrival "$name/CLK" slow]
        if {$arrival eq ""} {
            continue
        }
        if {$arrival < $mean - $margin} {
            set count [expr {min(3, max(1, int(($mean - $arrival) / 22.0 + 0.5)))}]
            delay_loads [list [get_pins "$name/CLK"]] $count $delay_master clock_port 1
            incr early
        } elseif {$arrival > $mean + $margin} {
            puts [format "port window: %s at %.1f ps, %.1f ps after the mean" $name $arrival [expr {$arrival - $mean}]]
            lappend late $name
        }
    }
    set split [expr {[llength $late] ? [split_late $late] : 0}]
    puts [format "port window: mean %.1f ps at SS, %d early registers delayed, %d late, %d of them on a buffer of their own" \
        $mean $early [llength $late] $split]
    return [expr {$early + $split}]
}
for {set round 0} {$round < 4} {incr round} {
    if {[port_window [dict keys $port_registers] 25.0] == 0} {
        break
    }
    estimate_parasitics -placement
}
detailed_placement

# The mean register arrival has moved, so the port budgets are taken again.
read_constraints
write_db $level_dir/4_2_skew.odb

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------
# The mean arrival at the top's registers, the spread of the port registers
# about it, and the arrival at each tile and SRAM clock pin, at each corner.
proc report_arrivals {} {
    global block port_registers
    foreach corner {slow fast} {
        set mean [mean_clock_arrival clk_core $corner]
        set low ""
        set high ""
        dict for {name flag} $port_registers {
            set arrival [pin_arrival "$name/CLK" $corner]
            if {$arrival eq ""} {
                continue
            }
            set offset [expr {$arrival - $mean}]
            if {$low eq "" || $offset < $low} {
                set low $offset
            }
            if {$high eq "" || $offset > $high} {
                set high $offset
            }
        }
        puts [format "clk_core mean register arrival at %s: %.1f ps, port registers %+.1f to %+.1f ps" \
            $corner $mean $low $high]
    }
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master ni {meq_tile fakeram_256x64}} {
            continue
        }
        set pin_name [dict get {meq_tile clk_core fakeram_256x64 clk} $master]
        set text ""
        foreach corner {slow fast} {
            append text [format " %s %.1f ps" $corner [pin_arrival "[$inst getName]/$pin_name" $corner]]
        }
        puts "clock pin [$inst getName]/$pin_name:$text"
    }
}
report_clock_skew
report_arrivals

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Hold is repaired at FF with a margin for the routed wires, and the SRAM
# inputs need about 50 ps of hold at every corner.
# The tree's buffers keep their size and threshold voltage through the
# repairs of this and later stages: run 22's setup repair swapped the trunk
# and the tile tree to SLVT, which took the tile clock pins 23 ps earlier
# than the balance had left them. The clock gates stay free for their
# enables' gating checks.
set tree_cells {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver [net_driver $net]
    if {$driver ne "" && ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
        lappend tree_cells [get_cells [[$driver getInst] getName]]
    }
}
# global_connect skips a cell that is kept as built (ODB-0383), and run 32's
# routed top had 1,116 tree cells on no supply net, which stopped the drop
# analysis. They are joined to the supplies first.
global_connect
set_dont_touch $tree_cells
puts "[llength $tree_cells] clock tree cells kept as built"
estimate_parasitics -placement

repair_top_design
repair_timing -setup -setup_margin 20 -skip_last_gasp
repair_timing -hold -hold_margin 20 -setup_margin 0
report_arrivals

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Timing after repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay min_max -format end -group_path_count 5
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $level_dir/4_cts.odb
