# Spare groups

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Count groups from the placed cell area
set group_masters {}
set group_area 0.0
foreach cell [concat $spare_cells $spare_tie] {
    set master [$db findMaster ${cell}_ASAP7_75t_R]
    lappend group_masters $cell $master
    set group_area [expr {$group_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq $tap_master} {
        continue
    }
    set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set group_count [expr {int(round($spare_fraction * $placed_area / $group_area))}]
puts [format "Spares: %d groups of %.3f um2 for %.1f um2 of cells" $group_count $group_area $placed_area]

# Find the departure intake and the fabric read multiplexer by their ports
proc port_centroid {pattern direction} {
    set xs {}
    set ys {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![string match $pattern [$bterm getName]] || [$bterm getNet] eq "NULL"} {
            continue
        }
        foreach pin [[$bterm getNet] getITerms] {
            if {($direction eq "load" && [$pin isInputSignal]) || ($direction eq "driver" && [$pin isOutputSignal])} {
                lassign [inst_centre [$pin getInst]] x y
                lappend xs $x
                lappend ys $y
            }
        }
    }
    if {[llength $xs] == 0} {
        error "no cells on ports $pattern"
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
set intake [port_centroid depart_* load]
set read_mux [port_centroid hrdata* driver]
puts [format "Spares: departure intake near %.1f %.1f, read multiplexer near %.1f %.1f" {*}$intake {*}$read_mux]
# A change that registers the pause pins or the grant, as stepping B's paused-grant flag does, needs free-clock flops
# beside them: on layout r1 the nearest ones stood 84 um from the pause pins' buffers and 170 um from the grant
# registers, and change b missed setup by 418 ps for it.
set pause_pins [port_centroid pause* load]
set grant_pins [port_centroid grant_* driver]
puts [format "Spares: pause pins' buffers near %.1f %.1f, grant outputs near %.1f %.1f" {*}$pause_pins {*}$grant_pins]

# Keep every site off the macros and their halos, with a row of room
set macro_boxes {}
foreach macro $all_macros {
    set box [$macro getBBox]
    lappend macro_boxes [list [expr {double([$box xMin]) / $dbu - $macro_halo_x - 2.0}] \
        [expr {double([$box yMin]) / $dbu - $macro_halo_y - 1.0}] \
        [expr {double([$box xMax]) / $dbu + $macro_halo_x + 1.0}] \
        [expr {double([$box yMax]) / $dbu + $macro_halo_y + 1.0}]]
}
proc free_site {x y} {
    global macro_boxes core_x0 core_y0 core_x1 core_y1
    if {$x < $core_x0 + 2.0 || $x > $core_x1 - 6.0 || $y < $core_y0 + 2.0 || $y > $core_y1 - 2.0} {
        return 0
    }
    foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 0
        }
    }
    return 1
}

# A cluster takes the free sites nearest a unit, on a grid of the given pitch
# The departure intake's cells sit at the east pins between macro columns, so the nearest free sites are wanted,
# not a square around a centre that may fall on a macro.
proc cluster_sites {centre count pitch} {
    lassign $centre x0 y0
    set candidates {}
    set reach [expr {int(ceil(sqrt($count) * 3))}]
    for {set column -$reach} {$column <= $reach} {incr column} {
        for {set row -$reach} {$row <= $reach} {incr row} {
            set x [expr {$x0 + $column * $pitch}]
            set y [expr {$y0 + $row * $pitch}]
            if {[free_site $x $y]} {
                lappend candidates [list [expr {hypot($x - $x0, $y - $y0)}] $x $y]
            }
        }
    }
    set sites {}
    foreach candidate [lrange [lsort -real -index 0 $candidates] 0 [expr {$count - 1}]] {
        lappend sites [lrange $candidate 1 2]
    }
    return $sites
}
set channels [pin_channels [macro_columns $all_macros] [expr {2.0 * $pin_channel}]]

# Lay out the sites: a cluster at each of those two, some along the pin channels, the rest on a grid over the core
set cluster_count [expr {$group_count / 8}]
set port_cluster_count [expr {max(4, $group_count / 32)}]
set free_count [expr {2 * $cluster_count + 2 * $port_cluster_count}]
set channel_count [expr {$group_count / 8 / [llength $channels]}]
set sites [concat [cluster_sites $intake $cluster_count 4.0] [cluster_sites $read_mux $cluster_count 4.0] \
    [cluster_sites $pause_pins $port_cluster_count 4.0] [cluster_sites $grant_pins $port_cluster_count 4.0]]
foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    for {set index 0} {$index < $channel_count} {incr index} {
        lappend sites [list [expr {($x0 + $x1) / 2.0 - 1.0}] [expr {$y0 + ($index + 0.5) * ($y1 - $y0) / $channel_count}]]
    }
}

# The grid covers the whole core and drops the sites on macros, refining until enough sites are free, so that every
# part of the core with cells gets groups, beyond the macro columns too
set centre_count [expr {$group_count - [llength $sites]}]
set width [expr {$core_x1 - $core_x0}]
set height [expr {$core_y1 - $core_y0}]
set columns [expr {max(1, int(round(sqrt($centre_count * $width / $height))))}]
while {1} {
    set rows [expr {max(1, int(round($columns * $height / $width)))}]
    set free {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {$core_x0 + ($column + 0.5) * $width / $columns}]
            set y [expr {$core_y0 + ($row + 0.5) * $height / $rows}]
            if {[free_site $x $y]} {
                lappend free [list $x $y]
            }
        }
    }
    if {[llength $free] >= $centre_count} {
        break
    }
    incr columns
}
for {set index 0} {$index < $centre_count} {incr index} {
    lappend sites [lindex $free [expr {$index * [llength $free] / $centre_count}]]
}
puts [format "Spares: %d sites near the units and ports, %d on channels, %d on a %d by %d grid" \
    $free_count [expr {$channel_count * [llength $channels]}] $centre_count $columns $rows]

# Collect the core clock's leaves for the spare flops, free and gated apart
# The groups at the departure intake, the read multiplexer, the pause pins and the grant outputs keep a free clock,
# for a register change that must capture in any cycle. Every other spare flop takes the clock of the nearest
# register behind a gate outside the datapath, so that it stops with its neighbours in idle. Behind the datapath's gates, 66 spare flops were left with
# next states that sign-off's equivalence check could not decide, and an undecided point fails.
set free_leaves {}
set gated_leaves {}
foreach flop [scan_flops] {
    set pin [$flop findITerm CLK]
    if {[clock_source $pin] ne "clk"} {
        continue
    }
    set gate [clock_gate $pin]
    if {$gate eq ""} {
        lappend free_leaves [concat [inst_centre $flop] [$pin getNet]]
    } elseif {![string match u_datapath.* [$gate getName]]} {
        lappend gated_leaves [concat [inst_centre $flop] [$pin getNet]]
    }
}
if {[llength $free_leaves] == 0 || [llength $gated_leaves] == 0} {
    error "the core clock has [llength $free_leaves] free and [llength $gated_leaves] gated flops for the spare flops"
}
proc nearest_leaf {x y leaves} {
    set best ""
    set best_distance 1e12
    foreach leaf $leaves {
        lassign $leaf leaf_x leaf_y net
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $net
        }
    }
    return $best
}

# Build each group in a row at its site, inputs tied low
set scan_enable_net [[$block findBTerm scan_en] getNet]
set spare_insts {}
set spare_gates {}
set group 0
foreach site $sites {
    lassign $site x y
    set leaves [expr {$group < $free_count ? $free_leaves : $gated_leaves}]
    set tie [odb::dbInst_create $block [dict get $group_masters $spare_tie] spare_${group}_tie]
    set tie_net [odb::dbNet_create $block spare_${group}_low]
    [$tie findITerm L] connect $tie_net
    set cursor [expr {round($x * $dbu)}]
    foreach {cell master} $group_masters {
        if {$cell eq $spare_tie} {
            set inst $tie
        } else {
            set inst [odb::dbInst_create $block $master spare_${group}_[string tolower [regsub {x[0-9]+$} $cell ""]]]
        }
        foreach pin [$inst getITerms] {
            set pin_name [[$pin getMTerm] getName]
            if {![$pin isInputSignal]} {
                continue
            }
            switch $pin_name {
                CLK {$pin connect [nearest_leaf $x $y $leaves]}
                SE {$pin connect $scan_enable_net}
                SI {}
                default {$pin connect $tie_net}
            }
        }
        $inst setLocation $cursor [expr {round($y * $dbu)}]
        $inst setPlacementStatus PLACED
        set cursor [expr {$cursor + [$master getWidth]}]
        lappend spare_insts $inst
        if {[string match SDFH* $cell]} {
            continue
        }
        # Keep the gates and ties through repair, but leave the flop free for the clock tree
        $inst setDoNotTouch 1
        lappend spare_gates $inst
    }
    $tie_net setDoNotTouch 1
    incr group
}
puts "Spares: placed $group groups"
