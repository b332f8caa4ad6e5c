# Clock trunk, taps and balance

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]

proc place_cell {inst x y} {
    global dbu
    set master [$inst getMaster]
    $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] [expr {round($y * $dbu - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
}

proc new_buffer {master name x y input_net} {
    global block
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $net
    place_cell $inst $x $y
    return $inst
}

proc output_net {inst} {
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} {
            return [$pin getNet]
        }
    }
    return "NULL"
}

proc centre_of {points} {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# Collect each tap's gates, marked at placement
set tap_gates [dict create]
set wide_gates {}
foreach inst [$block getInsts] {
    set property [odb::dbIntProperty_find $inst clock_tap]
    if {$property eq "NULL"} {
        continue
    }
    if {[$property getValue] < 0} {
        lappend wide_gates $inst
    } else {
        dict lappend tap_gates [$property getValue] $inst
    }
}
if {[dict size $tap_gates] == 0} {
    error "no clock gate carries a tap mark from placement"
}
set tap_centres [dict create]
dict for {tap gates} $tap_gates {
    dict set tap_centres $tap [centre_of [lmap gate $gates {inst_centre $gate}]]
}

# Hang the registers on the free clock at their nearest tap
# They get a tree of their own below the tap, so that in idle only these trees and the trunk run.
set free_sinks [dict create]
foreach pin [$clock_net getITerms] {
    if {![$pin isInputSignal] || [string match ICG* [[[$pin getInst] getMaster] getName]]} {
        continue
    }
    lassign [inst_centre [$pin getInst]] x y
    set best ""
    set best_distance 1e12
    dict for {tap centre} $tap_centres {
        set distance [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
        if {$distance < $best_distance} {
            set best $tap
            set best_distance $distance
        }
    }
    dict lappend free_sinks $best $pin
}

# Group the taps into branches of the trunk
set branch_count [expr {min($clock_trunk_branches, [dict size $tap_centres])}]
set taps_by_x [lsort -real -index 1 [lmap {tap centre} $tap_centres {list $tap [lindex $centre 0] [lindex $centre 1]}]]
set branch_centres {}
for {set index 0} {$index < $branch_count} {incr index} {
    lappend branch_centres [lrange [lindex $taps_by_x [expr {int(($index + 0.5) * [llength $taps_by_x] / $branch_count)}]] 1 2]
}
for {set round 0} {$round < 20} {incr round} {
    set branch_taps [lrepeat $branch_count {}]
    foreach entry $taps_by_x {
        lassign $entry tap x y
        set best 0
        set best_distance 1e12
        for {set index 0} {$index < $branch_count} {incr index} {
            lassign [lindex $branch_centres $index] branch_x branch_y
            set distance [expr {hypot($x - $branch_x, $y - $branch_y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
        }
        lset branch_taps $best [concat [lindex $branch_taps $best] [list $entry]]
    }
    for {set index 0} {$index < $branch_count} {incr index} {
        if {[llength [lindex $branch_taps $index]] > 0} {
            lset branch_centres $index [centre_of [lmap entry [lindex $branch_taps $index] {lrange $entry 1 2}]]
        }
    }
}

# Carry a trunk wire towards a point through repeaters at even steps, and return the net that arrives there
# The wire runs down first and then across, the way the trunk leaves the clock pin on the north edge.
proc trunk_wire {input_net x0 y0 x1 y1 name} {
    global clock_trunk_segment trunk_master
    set vertical [expr {abs($y1 - $y0)}]
    set length [expr {$vertical + abs($x1 - $x0)}]
    set steps [expr {max(1, int(ceil($length / $clock_trunk_segment)))}]
    set net $input_net
    for {set step 1} {$step < $steps} {incr step} {
        set walked [expr {$length * $step / $steps}]
        if {$walked <= $vertical} {
            set x $x0
            set y [expr {$y0 + ($y1 > $y0 ? $walked : -$walked)}]
        } else {
            set x [expr {$x0 + ($x1 > $x0 ? $walked - $vertical : $vertical - $walked)}]
            set y $y1
        }
        set net [output_net [new_buffer $trunk_master ${name}_repeater_$step $x $y $net]]
    }
    return $net
}

# Build the trunk: a root buffer under the clock pin, a buffer for each branch, and two buffers at each tap
# The gate buffer drives the tap's gate clock pins alone, so that in idle the tree stops at the gates. The free
# buffer drives the tree of the tap's free-running registers.
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set pin_y [expr {[$pin_box yMin] / double($dbu)}]
set trunk_master [$db findMaster $clock_trunk_buffer]
# Size a tap's buffer by the number of gate clock pins that it drives
proc tap_buffer {count} {
    global db clock_tap_buffers
    foreach {most master} $clock_tap_buffers {
        if {$count <= $most} {
            return [$db findMaster $master]
        }
    }
    return [$db findMaster [lindex $clock_tap_buffers end]]
}
foreach pin [$clock_net getITerms] {
    if {[$pin isInputSignal]} {
        $pin disconnect
    }
}
set root [new_buffer $trunk_master clock_trunk_root $pin_x [expr {$pin_y - 3.0}] $clock_net]
for {set index 0} {$index < $branch_count} {incr index} {
    if {[llength [lindex $branch_taps $index]] == 0} {
        continue
    }
    lassign [lindex $branch_centres $index] branch_x branch_y
    set branch_net [trunk_wire [output_net $root] $pin_x [expr {$pin_y - 3.0}] $branch_x $branch_y clock_trunk_branch_$index]
    set branch [new_buffer $trunk_master clock_trunk_branch_$index $branch_x $branch_y $branch_net]
    foreach entry [lindex $branch_taps $index] {
        lassign $entry tap x y
        set tap_net [trunk_wire [output_net $branch] $branch_x $branch_y $x $y clock_tap_$tap]
        set gate_buffer [new_buffer [tap_buffer [llength [dict get $tap_gates $tap]]] clock_tap_${tap}_gates $x $y $tap_net]
        foreach gate [dict get $tap_gates $tap] {
            [$gate findITerm CLK] connect [output_net $gate_buffer]
        }
        if {[dict exists $free_sinks $tap]} {
            set pins [dict get $free_sinks $tap]
            lassign [centre_of [lmap pin $pins {inst_centre [$pin getInst]}]] free_x free_y
            set free_buffer [new_buffer [$db findMaster $clock_free_root_buffer] clock_tap_${tap}_free $free_x $free_y $tap_net]
            foreach pin $pins {
                $pin connect [output_net $free_buffer]
            }
        }
        puts [format "Clock trunk: tap %d at %.1f %.1f on branch %d, %d gates, %d free registers" $tap $x $y $index \
            [llength [dict get $tap_gates $tap]] \
            [expr {[dict exists $free_sinks $tap] ? [llength [dict get $free_sinks $tap]] : 0}]]
    }
}

# Hang each wide group's gate on its nearest branch
foreach gate $wide_gates {
    lassign [inst_centre $gate] x y
    set best ""
    set best_distance 1e12
    foreach inst [$block getInsts] {
        if {[string match clock_trunk_branch_* [$inst getName]] && ![string match *_repeater_* [$inst getName]]} {
            lassign [inst_centre $inst] branch_x branch_y
            set distance [expr {abs($branch_x - $x) + abs($branch_y - $y)}]
            if {$distance < $best_distance} {
                set best $inst
                set best_distance $distance
            }
        }
    }
    [$gate findITerm CLK] connect [output_net $best]
    puts [format "Clock trunk: gate %s on %s, %.1f um away" [$gate getName] [$best getName] $best_distance]
}
detailed_placement

# Let the tree builder build below the gates, then below the free buffers and the fabric clock's port
# The free-running trees run in idle and come out well ahead of the gated ones, so they are built of slower, smaller
# buffers, which bring them part of the way without delay cells.
set tree_roots {}
set gated_net_names {}
set free_net_names [list [[[$block findBTerm hclk] getNet] getName]]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend tree_roots $inst
        lappend gated_net_names [[output_net $inst] getName]
    } elseif {[string match clock_tap_*_free [$inst getName]]} {
        lappend tree_roots $inst
        lappend free_net_names [[output_net $inst] getName]
    }
}
proc count_clock_buffers {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match BUF* [[$inst getMaster] getName]] && [output_net $inst] ne "NULL"
            && [[output_net $inst] getSigType] eq "CLOCK"} {
            incr count
        }
    }
    return $count
}
clock_tree_synthesis -clk_nets $gated_net_names -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -max_skew $clock_max_skew
puts "Clock trunk: [count_clock_buffers] clock buffers after the gated trees"
clock_tree_synthesis -clk_nets $free_net_names -root_buf $clock_free_root_buffer -buf_list $clock_free_buffers \
    -sink_clustering_enable -max_skew $clock_max_skew
puts "Clock trunk: [count_clock_buffers] clock buffers after the free-running trees"
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach inst [$block getInsts] {
    if {[regexp {^clock_(trunk_branch_\d+|tap_\d+_gates)$} [$inst getName]]} {
        puts [format "Clock trunk: %s drives at %.1f ps" [$inst getName] \
            [get_property [get_pins [$inst getName]/Y] arrival_max_rise]]
    }
}

# Latest arrival at the register and macro clock pins below one tree root
proc tree_latest {root} {
    set latest -1.0
    set nets [list [output_net $root]]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} {
                continue
            }
            set inst [$pin getInst]
            set master [$inst getMaster]
            if {![$master isBlock] && [regexp {^(BUF|INV|HB)} [$master getName]]} {
                lappend nets [output_net $inst]
                continue
            }
            set arrival [get_property [get_pins [$inst getName]/[[$pin getMTerm] getName]] arrival_max_rise]
            if {[string is double -strict $arrival] && $arrival > $latest} {
                set latest $arrival
            }
        }
    }
    return $latest
}

# Balance the trees: delay the early ones at their roots, behind their gates, one buffer a round
# The tree builder builds each listed net alone, so trees behind small gates (a macro's two clock pins) come out
# up to 100 ps ahead of the large ones. A delay behind a gate stops with the gate in idle. The target stays the
# latest tree's arrival before padding, and the tolerance is under one buffer's delay, so no tree ends more than
# about half a buffer past it. Trees far ahead take the largest delay that fits, so that the free-running trees,
# which run in idle, carry few cells of delay. A tree's first delay cell is always the strong buffer, and each later
# one goes in ahead of it, so that the slow cells drive a single buffer's input and keep a steady delay.
set pad_step [dict create {*}$clock_pad_cells]
set padded 0
set padded_roots {}
set last_pads {}
for {set round 0} {$round < $clock_balance_rounds} {incr round} {
    estimate_parasitics -placement
    set latest_by_root [dict create]
    foreach root $tree_roots {
        dict set latest_by_root $root [tree_latest $root]
    }

    # Learn each delay cell's step from the last round
    set gains [dict create]
    foreach {root master before} $last_pads {
        dict lappend gains $master [expr {[dict get $latest_by_root $root] - $before}]
    }
    dict for {master steps} $gains {
        dict set pad_step $master [lindex [lsort -real $steps] [expr {[llength $steps] / 2}]]
    }
    set last_pads {}
    if {$round == 0} {
        set target [tcl::mathfunc::max {*}[dict values $latest_by_root]]
        set ordered [lsort -real -index 1 [lmap {root latest} $latest_by_root {list [$root getName] $latest}]]
        foreach entry [concat [lrange $ordered 0 2] [lrange $ordered end-2 end]] {
            puts [format "Clock balance: tree of %s at %.1f ps" {*}$entry]
        }
    }
    set early {}
    dict for {root latest} $latest_by_root {
        if {$latest >= 0 && $latest < $target - $clock_balance_tolerance} {
            lappend early $root
        }
    }
    puts [format "Clock balance: round %d, latest arrival %.1f ps against %.1f ps, %d trees earlier than %.1f ps" \
        $round [tcl::mathfunc::max {*}[dict values $latest_by_root]] $target [llength $early] \
        [expr {$target - $clock_balance_tolerance}]]
    if {[llength $early] == 0} {
        break
    }
    puts [format "Clock balance: steps %s" [join [lmap {master step} $pad_step {format "%s %.1f ps" $master $step}] ", "]]
    foreach root $early {
        set deficit [expr {$target - [dict get $latest_by_root $root]}]
        set master [lindex $clock_pad_cells end-1]
        if {[lsearch -exact $padded_roots $root] >= 0} {
            foreach {cell step} $clock_pad_cells {
                if {[dict get $pad_step $cell] <= $deficit - $clock_balance_tolerance} {
                    set master $cell
                    break
                }
            }
        }
        lappend padded_roots $root
        insert_buffer -net [[output_net $root] getName] -buffer_cell $master -buffer_name clock_pad -net_name clock_pad
        lappend last_pads $root $master [dict get $latest_by_root $root]
        incr padded
    }
}
puts "Clock balance: $padded delay buffers behind the gates and free buffers"
detailed_placement
