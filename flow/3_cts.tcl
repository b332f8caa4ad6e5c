# Clock tree stage

source [file join [file dirname [info script]] settings.tcl]
source $repo_dir/flow/libraries.tcl
source $repo_dir/flow/clock_query.tcl
read_db $pnr_dir/2_place.odb
source $repo_dir/flow/timing.tcl
source $repo_dir/flow/floorplan_query.tcl

# Price clock wires on the layer that carries the trunks
set_wire_rc -clock -layer $clock_wire_layer

# Swap the clock gates to the tree's threshold flavor
set gate_master [[ord::get_db] findMaster $clock_gate_master]
set gate_count 0
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [$inst getMaster] ne $gate_master} {
        $inst swapMaster $gate_master
        incr gate_count
    }
}
puts "Clock tree: $gate_count clock gates swapped to $clock_gate_master"

# Take the macros off their clock nets, so that the tree balances the registers alone
# Each macro later gets a buffer of its own on its clock's tree, next to its pin.
set macro_clocks {}
foreach macro $all_macros {
    foreach pin [$macro getITerms] {
        set net [$pin getNet]
        if {[[$pin getMTerm] getName] ni $macro_clock_pins || $net eq "NULL"} {
            continue
        }
        set registers {}
        foreach load [$net getITerms] {
            if {[[$load getMTerm] getName] eq "CLK" && ![[[$load getInst] getMaster] isBlock]} {
                lappend registers [$load getInst]
            }
        }
        lappend macro_clocks [list $pin $net $registers]
        $pin disconnect
    }
}
puts "Clock tree: [llength $macro_clocks] macro clock pins set aside"

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable \
    -max_skew $clock_max_skew
set_propagated_clock [all_clocks]

# Drive each macro's clock pins from a buffer of their own, beside the pins
# A macro clock pin loads 25 fF, the load of some 50 registers, which would slow a shared leaf far behind its registers.
set dbu [$block getDbUnitsPerMicron]
set macro_clock_master [[ord::get_db] findMaster $macro_clock_buffer]
set macro_clock_nets [dict create]
set macro_clock_taps [dict create]
foreach entry $macro_clocks {
    lassign $entry pin net registers
    set key "[[$pin getInst] getName] [$net getName]"
    if {[dict exists $macro_clock_nets $key]} {
        $pin connect [dict get $macro_clock_nets $key]
        continue
    }
    set box [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]

    # Find the nearest register's leaf, and list the tree's nets from it up to the root or a clock gate
    set leaf $net
    set best 1e12
    foreach register $registers {
        lassign [inst_centre $register] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best} {
            set best $distance
            set leaf [[$register findITerm CLK] getNet]
        }
    }
    set branch [list $leaf]
    set source $leaf
    while {1} {
        set parent ""
        foreach driver [$source getITerms] {
            if {[$driver isOutputSignal] && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
                set parent [[[$driver getInst] findITerm A] getNet]
                break
            }
        }
        if {$parent eq "" || $parent eq "NULL"} {
            break
        }
        lappend branch $parent
        set source $parent
    }
    set level [expr {min($macro_clock_levels, [llength $branch] - 1)}]

    # Place the buffer beside the pin, outside the macro's halo
    set index [dict size $macro_clock_nets]
    set buffer [odb::dbInst_create $block $macro_clock_master macro_clock_buffer_$index]
    set macro_net [odb::dbNet_create $block macro_clock_$index]
    [$buffer findITerm A] connect [lindex $branch $level]
    [$buffer findITerm Y] connect $macro_net
    $pin connect $macro_net
    set macro_box [[$pin getInst] getBBox]
    set side [expr {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2.0 / $dbu ? -1 : 1}]
    $buffer setLocation [expr {round(($pin_x + $side * ($macro_halo_x + 0.5)) * $dbu)}] [expr {round($pin_y * $dbu)}]
    $buffer setPlacementStatus PLACED
    dict set macro_clock_nets $key $macro_net
    dict set macro_clock_taps $buffer [list [$pin getInst] $branch $level 0]
}
puts "Clock tree: [dict size $macro_clock_nets] macro clock buffers"
detailed_placement

# Read the constraints again, so that port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Find the median fast-corner clock of the registers that feed each macro
# A few registers clocked far earlier than the rest are left to hold repair.
set macro_launch [dict create]
dict for {buffer tap} $macro_clock_taps {
    set macro [lindex $tap 0]
    set name [$macro getName]
    set inputs {}
    foreach pin [$macro getITerms] {
        set pin_name [[$pin getMTerm] getName]
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL" && $pin_name ni $macro_clock_pins} {
            lappend inputs "$name/$pin_name"
        }
    }
    set arrivals {}
    foreach start [get_fanin -to [get_pins $inputs] -startpoints_only -flat] {
        if {[get_property $start is_register_clock]} {
            lappend arrivals [get_property $start arrival_min_rise]
        }
    }
    set arrivals [lsort -real $arrivals]
    dict set macro_launch $buffer [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}

# Move each macro's buffer along its branch while that brings the macro's clock closer to leading those registers
# by the set margin. Estimated arrivals decide, because a higher level is earlier only where its wire is short.
dict for {buffer tap} $macro_clock_taps {
    dict set macro_clock_taps $buffer [linsert $tap end 1e12 [lindex $tap 2] 0]
}

# Hang a macro's buffer on its branch at a level, where level -1 is a delay buffer below the leaf
# A macro whose nearest leaf still clocks it early needs the extra stage to stay within the skew limit.
set macro_delay_master [[ord::get_db] findMaster $macro_clock_delay_buffer]
proc hang_macro_buffer {buffer branch level} {
    set name [string map {macro_clock_buffer macro_clock_delay} [$buffer getName]]
    set delay [$::block findInst $name]
    [$buffer findITerm A] disconnect
    if {$level >= 0} {
        if {$delay ne "NULL"} {
            set net [[$delay findITerm Y] getNet]
            odb::dbInst_destroy $delay
            odb::dbNet_destroy $net
        }
        [$buffer findITerm A] connect [lindex $branch $level]
        return
    }
    set delay [odb::dbInst_create $::block $::macro_delay_master $name]
    set net [odb::dbNet_create $::block ${name}_net]
    [$delay findITerm A] connect [lindex $branch 0]
    [$delay findITerm Y] connect $net
    [$buffer findITerm A] connect $net
    $delay setLocation {*}[$buffer getLocation]
    $delay setPlacementStatus PLACED
}
for {set round 0} {$round < $macro_clock_rounds} {incr round} {
    set moved 0
    dict for {buffer tap} $macro_clock_taps {
        lassign $tap macro branch level direction best_error best_level done
        if {$done} {
            continue
        }
        set target [expr {[dict get $macro_launch $buffer] - $macro_clock_lead}]
        set arrival 1e12
        foreach load [[[$buffer findITerm Y] getNet] getITerms] {
            if {[$load getInst] eq $macro} {
                set pin [get_pins [$macro getName]/[[$load getMTerm] getName]]
                set arrival [expr {min($arrival, [get_property $pin arrival_min_rise])}]
            }
        }
        set error [expr {$arrival - $target}]
        puts [format "Clock tree: %s level %d, arrival %.1f ps against %.1f ps" [$macro getName] $level $arrival $target]

        # Keep the best level, and stop where a move made it worse or the error is small
        # An early clock counts double, since the registers' late end already sets the skew.
        set next $level
        set cost [expr {$error < 0 ? -2.0 * $error : $error}]
        if {$cost < $best_error} {
            set best_error $cost
            set best_level $level
            if {abs($error) <= $macro_clock_tolerance} {
                set done 1
            } elseif {$error > 0 && $direction >= 0 && $level + 1 < [llength $branch]} {
                set next [expr {$level + 1}]
                set direction 1
            } elseif {$error < 0 && $direction <= 0 && $level > -1} {
                set next [expr {$level - 1}]
                set direction -1
            } else {
                set done 1
            }
        } else {
            set next $best_level
            set done 1
        }
        if {$next != $level} {
            hang_macro_buffer $buffer $branch $next
            incr moved
        }
        dict set macro_clock_taps $buffer [list $macro $branch $next $direction $best_error $best_level $done]
    }
    puts "Clock tree: round $round moved $moved macro clock buffers"
    if {$moved == 0} {
        break
    }
    estimate_parasitics -placement
}

# Repair timing with the tree in place
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Report the tree and timing
estimate_parasitics -placement
set report $pnr_dir/3_cts.timing.rpt
report_clock_skew > $report
report_clock_latency >> $report
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -corner ss -path_delay max -group_path_count 10 -digits 1 >> $report
report_checks -corner ff -path_delay min -group_path_count 5 -digits 1 >> $report
report_design_area

# Save the stage
write_db $pnr_dir/3_cts.odb
write_def $pnr_dir/3_cts.def
write_verilog -remove_cells [list $tap_master] $pnr_dir/3_cts.v
