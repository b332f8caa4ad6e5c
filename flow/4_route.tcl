# Routing stage

source [file join [file dirname [info script]] settings.tcl]
source $repo_dir/flow/libraries.tcl
read_db $pnr_dir/3_cts.odb

# Count port budgets from the tree's mean arrival
set ::clock_tree_built 1
source $repo_dir/flow/timing.tcl
set_propagated_clock [all_clocks]

# Route globally, with some room kept on every signal layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -guide_file $pnr_dir/4_route.guide -congestion_report_file $pnr_dir/4_route.congestion.rpt

# Repair timing on the global routes, then route again only the nets that the repair changed
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
check_placement -verbose

# Report timing on the global routes
# The routed timing comes from the ECO stage, on extracted wires.
estimate_parasitics -global_routing
set report $pnr_dir/4_route.timing.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -corner ss -path_delay max -group_path_count 10 -digits 1 > $report
report_checks -corner ff -path_delay min -group_path_count 5 -digits 1 >> $report

# Route in detail
set_thread_count $route_threads
detailed_route -output_drc $pnr_dir/4_route.drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1

# Save the stage
write_db $pnr_dir/4_route.odb
write_def $pnr_dir/4_route.def
write_verilog -remove_cells [list $tap_master] $pnr_dir/4_route.v
