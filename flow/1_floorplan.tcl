# Floorplan stage

source [file join [file dirname [info script]] settings.tcl]
source $repo_dir/flow/libraries.tcl

# Read the netlist
read_verilog $netlist_file
link_design $design

# Measure cell area as it will be after the scan swap, with the spare groups and the buffers of placement
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set keepout_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set width [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    if {[$master isBlock]} {
        set keepout_area [expr {$keepout_area + ($width + 2 * $macro_halo_x) * ($height + 2 * $macro_halo_y)}]
        continue
    }
    if {[regexp {^(DFF[A-Z]*x[0-9]+)_ASAP7_75t_([A-Z]+)$} [$master getName] -> base flavor]
            && [dict exists $scan_swap $base]} {
        set twin [$db findMaster [dict get $scan_swap $base]_ASAP7_75t_$flavor]
        set width [expr {double([$twin getWidth]) / $dbu}]
    }
    set cell_area [expr {$cell_area + $width * $height}]
    incr cell_count
}
set planned_area [expr {$cell_area * (1.0 + $spare_fraction + $placement_growth)}]

# Size a 3:2 outline so that cells fill the target share of the area that macros and halos leave free
# Taps are left out of the cell area, like fill.
set free_area [expr {$planned_area / $utilization_target}]
set core_area [expr {$free_area + $keepout_area}]
set quadratic_b [expr {-2.0 * $core_margin * (1.0 + $aspect_ratio)}]
set quadratic_c [expr {4.0 * $core_margin * $core_margin - $core_area}]
set die_height [expr {(-$quadratic_b + sqrt($quadratic_b * $quadratic_b - 4.0 * $aspect_ratio * $quadratic_c))
    / (2.0 * $aspect_ratio)}]
set die_height [expr {round($die_height / $die_grid) * $die_grid}]
if {$frozen_die_height ne ""} {
    puts [format "Floorplan: the cell area asks for a die %.2f um high; the outline frozen at RTL freeze is %.2f um high" \
        $die_height $frozen_die_height]
    set die_height $frozen_die_height
}
set die_width [expr {$aspect_ratio * $die_height}]
set core_free [expr {($die_width - 2 * $core_margin) * ($die_height - 2 * $core_margin) - $keepout_area}]
puts [format "Floorplan: %d cells of %.1f um2 after the scan swap, %.1f um2 with spares and placement buffers" \
    $cell_count $cell_area $planned_area]
puts [format "Floorplan: macros with halos take %.1f um2, so the core needs %.1f um2" $keepout_area $core_area]
puts [format "Floorplan: die %.3f x %.3f um, core margin %.2f um, utilization %.1f%% of %.1f um2 free" \
    $die_width $die_height $core_margin [expr {100.0 * $planned_area / $core_free}] $core_free]

# Lay out the die, the rows and the tracks, then read the constraints
initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] \
        [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
source $repo_dir/flow/timing.tcl

# Place macros, then ports
source $repo_dir/flow/macros.tcl
source $repo_dir/flow/pins.tcl

# Swap in the scan flops
source $repo_dir/flow/scan_swap.tcl

# Insert taps and end caps, cutting rows at the macro halos
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# Tap short rows that the tap pass left bare
set taps_by_row [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master} {
        dict lappend taps_by_row [[$inst getBBox] yMin] [[$inst getBBox] xMin]
    }
}
set tap [$db findMaster $tap_master]
set added 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set bare 1
    if {[dict exists $taps_by_row [$box yMin]]} {
        foreach x [dict get $taps_by_row [$box yMin]] {
            if {$x >= [$box xMin] && $x < [$box xMax]} {
                set bare 0
                break
            }
        }
    }
    if {$bare} {
        set inst [odb::dbInst_create $block $tap "TAP_SHORT_ROW_$added"]
        $inst setOrient [$row getOrient]
        $inst setLocation [$box xMin] [$box yMin]
        $inst setPlacementStatus LOCKED
        incr added
    }
}
puts "Floorplan: tapped $added short rows"

source $repo_dir/flow/power_grid.tcl

# Save the stage
file mkdir $pnr_dir
write_db $pnr_dir/1_floorplan.odb
write_def $pnr_dir/1_floorplan.def
write_verilog -remove_cells [list $tap_master] $pnr_dir/1_floorplan.v
