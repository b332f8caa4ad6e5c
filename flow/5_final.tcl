# Final stage

source [file join [file dirname [info script]] settings.tcl]
source $repo_dir/flow/libraries.tcl
read_db $pnr_dir/4_route.odb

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
