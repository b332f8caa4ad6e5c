# Macro placement

source $repo_dir/flow/floorplan_query.tcl

# Check the bank counts
foreach {group count} {leaf_state 16 leaf_config 8 tenant_state 2 tenant_config 1} {
    set found [llength [set $group]]
    puts "Macros: $group has $found of $count"
    if {$found != $count} {
        error "expected $count macros in $group, found $found"
    }
}

# Snap x to the placement site and y to the pin layer's tracks
set site_step 0.054
set track_step 0.048
proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}

# Stack one column from its first macro's corner, upward or downward
proc place_column {insts orient x y direction} {
    global dbu macro_halo_y track_step
    foreach inst $insts {
        set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
        set y_low [expr {$direction eq "down" ? $y - $height : $y}]
        $inst setOrient $orient
        $inst setLocation [expr {round($x * $dbu)}] [expr {round([snap $y_low $track_step] * $dbu)}]
        $inst setPlacementStatus FIRM
        set step [expr {ceil(($height + 2 * $macro_halo_y) / $track_step) * $track_step}]
        set y [expr {$direction eq "down" ? $y - $step : $y + $step}]
        puts [format "Macros: %-40s %-3s at %8.3f %8.3f" [$inst getName] $orient $x $y_low]
    }
}

set rf_width [expr {double([[[lindex $leaf_state 0] getMaster] getWidth]) / $dbu}]
set sp_width [expr {double([[[lindex $leaf_config 0] getMaster] getWidth]) / $dbu}]

# West columns of leaf state, hung from the north edge
# The outer macro of a pair is mirrored so that both pin edges face the shared channel.
set west_x0 [snap [expr {$core_x0 + $macro_halo_x}] $site_step]
set west_x1 [snap [expr {$west_x0 + $rf_width + $pin_channel}] $site_step]
set west_x2 [snap [expr {$west_x1 + $rf_width + 2 * $macro_halo_x}] $site_step]
set west_x3 [snap [expr {$west_x2 + $rf_width + $pin_channel}] $site_step]
set west_top [expr {$core_y1 - $macro_halo_y}]
place_column [lrange $leaf_state 0 3] MY $west_x0 $west_top down
place_column [lrange $leaf_state 4 7] R0 $west_x1 $west_top down
place_column [lrange $leaf_state 8 11] MY $west_x2 $west_top down
place_column [lrange $leaf_state 12 15] R0 $west_x3 $west_top down

# East columns of configuration and tenant state, standing on the south edge
# The columns stop short of the north edge and leave the north-east corner to the departure intake.
set east_x3 [snap [expr {$core_x1 - $macro_halo_x - $rf_width}] $site_step]
set east_x2 [snap [expr {$east_x3 - $pin_channel - $sp_width}] $site_step]
set east_x1 [snap [expr {$east_x2 - 2 * $macro_halo_x - $sp_width}] $site_step]
set east_x0 [snap [expr {$east_x1 - $pin_channel - $sp_width}] $site_step]
set east_bottom [expr {$core_y0 + $macro_halo_y}]
place_column [lrange $leaf_config 0 2] MY $east_x0 $east_bottom up
place_column [lrange $leaf_config 3 5] R0 $east_x1 $east_bottom up
place_column [concat [lrange $leaf_config 6 7] $tenant_config] MY $east_x2 $east_bottom up
place_column $tenant_state R0 $east_x3 $east_bottom up

# Keep placement out of a halo round each macro
foreach inst $all_macros {
    odb::dbBox_create $inst [expr {round($macro_halo_x * $dbu)}] [expr {round($macro_halo_y * $dbu)}] \
        [expr {round($macro_halo_x * $dbu)}] [expr {round($macro_halo_y * $dbu)}]
}

# Report the pin channels
foreach channel [pin_channels [macro_columns $all_macros] [expr {2.0 * $pin_channel}]] {
    lassign $channel x0 y0 x1 y1
    puts [format "Macros: pin channel %.2f um wide from %.2f to %.2f" [expr {$x1 - $x0}] $x0 $x1]
}
