# Hand-off views

source [file join [file dirname [info script]] settings.tcl]
set view_corner [setting_from_env VIEW_CORNER ""]

# Load one corner's libraries alone, so that its timing view takes no other corner's delays
if {$view_corner ne ""} {
    set timing_corners [dict create $view_corner [dict get $view_corners $view_corner]]
}
source $repo_dir/flow/libraries.tcl
read_db $pnr_dir/$last_stage.odb
file mkdir $views_dir

# Write the abstract and the netlist once, then start a session for each corner
if {$view_corner eq ""} {
    write_abstract_lef $views_dir/$design.lef
    set fillers [lmap cell [concat $filler_cells $tap_master] {string cat $cell *}]
    set physical {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach pattern $fillers {
            if {[string match $pattern [[$inst getMaster] getName]]} {
                lappend physical [[$inst getMaster] getName]
                break
            }
        }
    }
    write_verilog -remove_cells [lsort -unique $physical] $views_dir/$design.v
    puts "Views: $views_dir/$design.lef and $design.v from $last_stage"
    foreach corner [dict keys $view_corners] {
        puts "Views: timing view at $corner"
        exec env VIEW_CORNER=$corner [info nameofexecutable] -no_init -no_splash -exit -threads $thread_count \
            [info script] >@ stdout 2>@ stderr
    }
    exit
}

# Leave the boundary drivers out of the constraints, because the parent's own cells drive the ports
# A driving cell in the view would count the slow library's buffer into every arc of every corner.
set view_sdc $pnr_dir/views_$view_corner.sdc
set source_file [open $sdc_file]
set sdc_text [read $source_file]
close $source_file
set sdc_out [open $view_sdc w]
foreach line [split $sdc_text \n] {
    if {![string match "set_driving_cell *" [string trimleft $line]]} {
        puts $sdc_out $line
    }
}
close $sdc_out
set ::clock_tree_built 1
set sdc_file $view_sdc
source $repo_dir/flow/timing.tcl
set_propagated_clock [all_clocks]

# Extract the routed wires and write the corner's views
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views_dir/${design}_$view_corner.spef
read_spef $views_dir/${design}_$view_corner.spef
write_timing_model -corner $view_corner -library_name ${design}_$view_corner $views_dir/${design}_$view_corner.lib
puts "Views: ${design}_$view_corner.lib and ${design}_$view_corner.spef"
