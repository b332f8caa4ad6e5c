# Final stage

source [file join [file dirname [info script]] settings.tcl]
source $repo_dir/flow/libraries.tcl
read_db $pnr_dir/4_route.odb

# Count port budgets from the tree's mean arrival
set ::clock_tree_built 1
source $repo_dir/flow/timing.tcl
set_propagated_clock [all_clocks]

# Fill the empty sites in each threshold flavor and connect the new cells' supplies
set fillers {}
foreach flavor $threshold_flavors {
    foreach cell $filler_cells {
        lappend fillers ${cell}_ASAP7_75t_$flavor
    }
}
filler_placement $fillers
global_connect
check_placement -verbose

# Save the stage, with a netlist that leaves out the physical cells
write_db $pnr_dir/5_final.odb
write_def $pnr_dir/5_final.def
write_verilog -remove_cells [concat $tap_master $fillers] $pnr_dir/5_final.v

# Report timing on extracted wires, read back from their SPEF
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $pnr_dir/5_final.spef
read_spef $pnr_dir/5_final.spef
set report $pnr_dir/5_final.timing.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -corner ss -path_delay max -group_path_count 10 -digits 1 > $report
report_checks -corner ff -path_delay min -group_path_count 5 -digits 1 >> $report
report_design_area
