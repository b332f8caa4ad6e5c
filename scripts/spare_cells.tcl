# Spare group area and spread

source [file join [file dirname [info script]] read_layout.tcl]
set check "spare cells"
required_env $check {CHECK_DB FLOW_HOME}
read_layout $check $::env(CHECK_DB)

# Limits
set area_min_pct 1.2
set area_max_pct 2.0
set grid_size 4
# A group within this distance of a unit's cells counts as beside it
set beside_radius 20.0
set group_members {nand2 nor2 xor2 inv ao22 sdfh tie}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

proc inst_centre {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc grid_index {x y} {
    global core_x0 core_y0 core_x1 core_y1 grid_size
    set column [expr {min($grid_size - 1, max(0, int(($x - $core_x0) / ($core_x1 - $core_x0) * $grid_size)))}]
    set row [expr {min($grid_size - 1, max(0, int(($y - $core_y0) / ($core_y1 - $core_y0) * $grid_size)))}]
    return [list $column $row]
}

# Sort instances into spare groups, other logic cells, macros and physical cells
set groups [dict create]
set cell_area 0.0
set spare_area 0.0
set macro_area 0.0
set logic_cells [dict create]
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        continue
    }
    if {![$inst isPlaced]} {
        incr unplaced
    }
    set cell_area [expr {$cell_area + $area}]
    set name [$inst getName]
    if {[regexp {^spare_([0-9]+)_([a-z0-9]+)$} $name -> group member]} {
        if {$member ni $group_members} {
            fail_check $check "spare instance $name is no known group member"
        }
        set spare_area [expr {$spare_area + $area}]
        dict lappend groups $group [list $member $inst]
        continue
    }
    dict incr logic_cells [grid_index {*}[inst_centre $inst]]
}
puts [format "spare cells: %d groups, %.1f um2 of %.1f um2 of standard cells, macros %.1f um2" \
    [dict size $groups] $spare_area $cell_area $macro_area]
if {$cell_area == 0.0} {
    fail_check $check "no standard cells"
}
if {$unplaced > 0} {
    fail_check $check "$unplaced standard cells are not placed"
}
set failures 0

# Check each group is complete
set group_sites [dict create]
dict for {group members} $groups {
    set names [lsort [lmap member $members {lindex $member 0}]]
    if {$names ne [lsort $group_members]} {
        puts "spare cells: group $group holds $names"
        incr failures
    }
    set xs [lmap member $members {lindex [inst_centre [lindex $member 1]] 0}]
    set ys [lmap member $members {lindex [inst_centre [lindex $member 1]] 1}]
    dict set group_sites $group [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Judge the area share
set share [expr {100.0 * $spare_area / $cell_area}]
if {$share < $area_min_pct || $share > $area_max_pct} {
    puts [format "spare cells: area %.2f %% is outside %.1f to %.1f %%" $share $area_min_pct $area_max_pct]
    incr failures
} else {
    puts [format "spare cells: area %.2f %% is within %.1f to %.1f %%" $share $area_min_pct $area_max_pct]
}

# Count groups in each grid cell that holds standard cells
set grid_groups [dict create]
dict for {group site} $group_sites {
    dict incr grid_groups [grid_index {*}$site]
}
for {set row [expr {$grid_size - 1}]} {$row >= 0} {incr row -1} {
    set line {}
    for {set column 0} {$column < $grid_size} {incr column} {
        set key [list $column $row]
        set cells [expr {[dict exists $logic_cells $key] ? [dict get $logic_cells $key] : 0}]
        set count [expr {[dict exists $grid_groups $key] ? [dict get $grid_groups $key] : 0}]
        lappend line [format "%4d/%-6d" $count $cells]
        if {$cells > 0 && $count == 0} {
            puts "spare cells: grid cell column $column row $row holds $cells cells and no group"
            incr failures
        }
    }
    puts "spare cells: row $row groups/cells [join $line]"
}

# Find the departure intake and the read multiplexer by the cells on their ports
proc port_cells {pattern direction} {
    set points {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![string match $pattern [$bterm getName]] || [$bterm getNet] eq "NULL"} {
            continue
        }
        foreach pin [[$bterm getNet] getITerms] {
            if {($direction eq "load" && [$pin isInputSignal]) || ($direction eq "driver" && [$pin isOutputSignal])} {
                lappend points [inst_centre [$pin getInst]]
            }
        }
    }
    return $points
}

# Compare the group density beside each unit with the average over the area that cells can use
set free_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - $macro_area}]
set average [expr {[dict size $groups] / $free_area}]
puts [format "spare cells: average %.3f groups per 100 um2" [expr {100.0 * $average}]]
# The departure intake is found by its own cells, since after timing repair the loads of its ports are the input
# buffers at the pins; the read multiplexer by the drivers of hrdata.
proc unit_cells {prefix} {
    set points {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match "${prefix}*" [string map {\\ {}} [$inst getName]]]} {
            lappend points [inst_centre $inst]
        }
    }
    return $points
}
foreach {unit pattern direction} {
    "departure intake" u_datapath.u_depart_intake. cells
    "read multiplexer" hrdata* driver
} {
    if {$direction eq "cells"} {
        set points [unit_cells $pattern]
    } else {
        set points [port_cells $pattern $direction]
    }
    if {[llength $points] == 0} {
        fail_check $check "no cells on the ports of the $unit ($pattern)"
    }
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]

    # Take the disc's area inside the core from a fine grid of samples
    set inside 0
    set samples 0
    for {set dx -$beside_radius} {$dx <= $beside_radius} {set dx [expr {$dx + 1.0}]} {
        for {set dy -$beside_radius} {$dy <= $beside_radius} {set dy [expr {$dy + 1.0}]} {
            if {hypot($dx, $dy) > $beside_radius} {
                continue
            }
            incr samples
            set sx [expr {$x + $dx}]
            set sy [expr {$y + $dy}]
            if {$sx >= $core_x0 && $sx <= $core_x1 && $sy >= $core_y0 && $sy <= $core_y1} {
                incr inside
            }
        }
    }
    set disc_area [expr {3.14159265 * $beside_radius * $beside_radius * $inside / $samples}]
    set near 0
    dict for {group site} $group_sites {
        lassign $site gx gy
        if {hypot($gx - $x, $gy - $y) <= $beside_radius} {
            incr near
        }
    }
    set density [expr {$near / $disc_area}]
    puts [format "spare cells: %s near %.1f %.1f, %d groups within %.0f um, %.3f groups per 100 um2" \
        $unit $x $y $near $beside_radius [expr {100.0 * $density}]]
    if {$density <= $average} {
        puts "spare cells: the $unit is not denser in groups than the average"
        incr failures
    }
}

if {$failures > 0} {
    puts "SPARE CELLS FAIL"
    exit 1
}
puts "SPARE CELLS PASS"
