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
# Each macro later joins the leaf of its own clock next to its pin, which keeps it at the registers' arrival.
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

# Join each macro clock pin to the nearest leaf of its own clock
set dbu [$block getDbUnitsPerMicron]
foreach entry $macro_clocks {
    lassign $entry pin net registers
    set box [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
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
    $pin connect $leaf
}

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
report_checks -path_delay max -group_path_count 10 -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_design_area

# Save the stage
write_db $pnr_dir/3_cts.odb
write_def $pnr_dir/3_cts.def
write_verilog $pnr_dir/3_cts.v
