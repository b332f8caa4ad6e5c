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

# Take the macros' clock gates off the clock net, so that the tree balances the registers alone
# Each macro has a gate of its own in the RTL, which later hangs on its clock's tree next to the macro's pins.
set macro_gate_master [[ord::get_db] findMaster $macro_clock_gate]
set macro_clocks {}
foreach macro $all_macros {
    set gates [dict create]
    foreach pin [$macro getITerms] {
        set gated_net [$pin getNet]
        if {[[$pin getMTerm] getName] ni $macro_clock_pins || $gated_net eq "NULL"} {
            continue
        }
        set gate ""
        foreach load [$gated_net getITerms] {
            if {[$load isOutputSignal] && [string match ICG* [[[$load getInst] getMaster] getName]]} {
                set gate [$load getInst]
            } elseif {[$load getInst] ne $macro} {
                set gate ""
                break
            }
        }
        if {$gate eq ""} {
            error "[$macro getName]/[[$pin getMTerm] getName] is not driven by a clock gate of the macro's own"
        }
        if {![dict exists $gates $gate]} {
            dict set gates $gate $pin
        }
    }
    dict for {gate pin} $gates {
        set net [[$gate findITerm CLK] getNet]
        set registers {}
        foreach load [$net getITerms] {
            set load_master [[$load getInst] getMaster]
            if {[[$load getMTerm] getName] eq "CLK" && ![$load_master isBlock] && ![string match ICG* [$load_master getName]]} {
                lappend registers [$load getInst]
            }
        }
        lappend macro_clocks [list $pin $gate $net $registers]
        [$gate findITerm CLK] disconnect
        $gate swapMaster $macro_gate_master
    }
}
puts "Clock tree: [llength $macro_clocks] macro clock gates set aside"

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable \
    -max_skew $clock_max_skew
set_propagated_clock [all_clocks]

# Hang a macro's gate on its branch at a level, through its tap buffer beside the branch net's driver, where level -1
# puts a delay buffer below the leaf
# A gate's wire to its macro then loads the tap buffer instead of the tree: twelve gates wired from one BUFx4 net
# slowed it to a 101 ps edge and left the registers below it 40 ps late. A macro whose nearest leaf still clocks it
# early needs the delay buffer to stay within the skew limit.
set macro_tap_master [[ord::get_db] findMaster $macro_clock_tap_buffer]
set macro_delay_master [[ord::get_db] findMaster $macro_clock_delay_buffer]
set macro_tap_buffers [dict create]
proc net_driver_location {net fallback} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return [[$pin getInst] getLocation]
        }
    }
    return [$fallback getLocation]
}
proc hang_macro_gate {gate branch level} {
    set tap [dict get $::macro_tap_buffers $gate]
    set name [string map {macro_clock_tap macro_clock_delay} [$tap getName]]
    set delay [$::block findInst $name]
    [$tap findITerm A] disconnect
    if {$level >= 0} {
        if {$delay ne "NULL"} {
            set net [[$delay findITerm Y] getNet]
            odb::dbInst_destroy $delay
            odb::dbNet_destroy $net
        }
        [$tap findITerm A] connect [lindex $branch $level]
        $tap setLocation {*}[net_driver_location [lindex $branch $level] $gate]
        $tap setPlacementStatus PLACED
        return
    }
    if {$delay eq "NULL"} {
        set delay [odb::dbInst_create $::block $::macro_delay_master $name]
        set net [odb::dbNet_create $::block ${name}_net]
        [$delay findITerm Y] connect $net
    }
    [$delay findITerm A] connect [lindex $branch 0]
    [$tap findITerm A] connect [[$delay findITerm Y] getNet]
    $delay setLocation {*}[net_driver_location [lindex $branch 0] $gate]
    $delay setPlacementStatus PLACED
    $tap setLocation {*}[$delay getLocation]
    $tap setPlacementStatus PLACED
}

# Hang each macro clock gate on the tree, beside its pin
set dbu [$block getDbUnitsPerMicron]
set macro_clock_taps [dict create]
foreach entry $macro_clocks {
    lassign $entry pin gate net registers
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

    # Place the gate beside the pin, outside the macro's halo, and give it a tap buffer
    set macro_box [[$pin getInst] getBBox]
    set side [expr {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2.0 / $dbu ? -1 : 1}]
    $gate setLocation [expr {round(($pin_x + $side * ($macro_halo_x + 0.5)) * $dbu)}] [expr {round($pin_y * $dbu)}]
    $gate setPlacementStatus PLACED
    set index [dict size $macro_clock_taps]
    set tap [odb::dbInst_create $block $macro_tap_master macro_clock_tap_$index]
    set tap_net [odb::dbNet_create $block macro_clock_tap_${index}_net]
    [$tap findITerm Y] connect $tap_net
    [$gate findITerm CLK] connect $tap_net
    dict set macro_clock_taps $gate [list [$pin getInst] $branch $level 0]
    dict set macro_tap_buffers $gate $tap
    hang_macro_gate $gate $branch $level
}
puts "Clock tree: [dict size $macro_clock_taps] macro clock gates hung on the tree"
detailed_placement

# Read the constraints again, so that port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Find the median fast-corner clock of the registers that feed each macro
# A few registers clocked far earlier than the rest are left to hold repair.
set macro_launch [dict create]
dict for {gate tap} $macro_clock_taps {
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
    dict set macro_launch $gate [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}

# Move each macro's gate along its branch while that brings the macro's clock closer to leading those registers
# by the set margin. Estimated arrivals decide, because a higher level is earlier only where its wire is short.
dict for {gate tap} $macro_clock_taps {
    dict set macro_clock_taps $gate [linsert $tap end 1e12 [lindex $tap 2] 0]
}

for {set round 0} {$round < $macro_clock_rounds} {incr round} {
    set moved 0
    dict for {gate tap} $macro_clock_taps {
        lassign $tap macro branch level direction best_error best_level done
        if {$done} {
            continue
        }
        set target [expr {[dict get $macro_launch $gate] - $macro_clock_lead}]
        set arrival 1e12
        foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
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
            hang_macro_gate $gate $branch $next
            incr moved
        }
        dict set macro_clock_taps $gate [list $macro $branch $next $direction $best_error $best_level $done]
    }
    puts "Clock tree: round $round moved $moved macro clock gates"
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
