# Clock tree stage

source [file join [file dirname [info script]] settings.tcl]
source $repo_dir/flow/libraries.tcl
source $repo_dir/flow/clock_query.tcl
read_db $pnr_dir/2_place.odb
source $repo_dir/flow/timing.tcl
source $repo_dir/flow/floorplan_query.tcl

# Price clock wires on the layer that carries the trunks
set_wire_rc -clock -layer $clock_wire_layer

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

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable
set_propagated_clock [all_clocks]

# Drive each macro's clock pins from a buffer of their own, hung above the nearest leaf of their clock
# A macro clock pin loads 25 fF, the load of some 50 registers, which would slow a shared leaf far behind its registers.
set dbu [$block getDbUnitsPerMicron]
set macro_clock_master [[ord::get_db] findMaster $macro_clock_buffer]
set macro_clock_nets [dict create]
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

    # Find the nearest register's leaf, and climb the tree's buffers above it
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
    set source $leaf
    for {set level 0} {$level < $macro_clock_levels} {incr level} {
        foreach driver [$source getITerms] {
            if {[$driver isOutputSignal] && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
                set source [[[$driver getInst] findITerm A] getNet]
                break
            }
        }
    }

    # Place the buffer beside the pin, outside the macro's halo
    set index [dict size $macro_clock_nets]
    set buffer [odb::dbInst_create $block $macro_clock_master macro_clock_buffer_$index]
    set macro_net [odb::dbNet_create $block macro_clock_$index]
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $macro_net
    $pin connect $macro_net
    set macro_box [[$pin getInst] getBBox]
    set side [expr {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2.0 / $dbu ? -1 : 1}]
    $buffer setLocation [expr {round(($pin_x + $side * ($macro_halo_x + 0.5)) * $dbu)}] [expr {round($pin_y * $dbu)}]
    $buffer setPlacementStatus PLACED
    dict set macro_clock_nets $key $macro_net
}
puts "Clock tree: [dict size $macro_clock_nets] macro clock buffers"
detailed_placement

# Read the constraints again, so that port budgets count from the tree's mean arrival
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Repair timing with the tree in place
estimate_parasitics -placement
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
