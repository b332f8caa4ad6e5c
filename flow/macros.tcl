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

# Find the M3 tracks, which reach the macros' M4 pins from above
set pin_track_grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer M3]]
set pin_track_xs [$pin_track_grid getGridX]
set pin_track_origin [expr {double([lindex $pin_track_xs 0]) / $dbu}]
set pin_track_step [expr {double([lindex $pin_track_xs 1] - [lindex $pin_track_xs 0]) / $dbu}]

# Move a macro by one site where an M3 track would run through its pin column
# A track over the pins draws vias whose M4 ends crowd the macro's supply rails, which the router cannot clear.
proc clear_of_tracks {inst orient x} {
    global dbu site_step pin_track_origin pin_track_step
    set master [$inst getMaster]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} {
            set box [$mterm getBBox]
            break
        }
    }
    set width [expr {double([$master getWidth]) / $dbu}]
    set pin_x0 [expr {double([$box xMin]) / $dbu}]
    set pin_x1 [expr {double([$box xMax]) / $dbu}]
    foreach shift [list 0.0 $site_step [expr {-$site_step}]] {
        set left [expr {$orient eq "MY" ? $x + $shift + $width - $pin_x1 : $x + $shift + $pin_x0}]
        set right [expr {$left + $pin_x1 - $pin_x0}]
        set track [expr {$pin_track_origin + ceil(($left - $pin_track_origin) / $pin_track_step - 1e-6) * $pin_track_step}]
        if {$track > $right + 1e-6} {
            return [expr {$x + $shift}]
        }
    }
    return $x
}

# Stack one column from its first macro's corner, upward or downward
proc place_column {insts orient x y direction} {
    global dbu macro_halo_y track_step
    foreach inst $insts {
        set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
        set y_low [expr {$direction eq "down" ? $y - $height : $y}]
        set x [clear_of_tracks $inst $orient $x]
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
