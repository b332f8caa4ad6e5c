# Floorplan and scan check

source [file join [file dirname [info script]] settings.tcl]
set def_file [setting_from_env CHECK_DEF $pnr_dir/2_place.def]

# Read the placed design
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor $threshold_flavors {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
}
read_def $def_file
source $repo_dir/flow/clock_query.tcl
source $repo_dir/flow/floorplan_query.tcl

set failures 0
proc verdict {passed message} {
    global failures
    if {$passed} {
        puts "Check: pass  $message"
    } else {
        puts "Check: FAIL  $message"
        incr failures
    }
}
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

# Outline
set ratio [expr {$die_width / $die_height}]
verdict [expr {abs($ratio - $aspect_ratio) < 0.002 && $die_width > $die_height}] \
    [format "outline %.3f x %.3f um, ratio %.4f, long edge north" $die_width $die_height $ratio]

# Utilization of the area that macros and halos leave free, taps and fill left out
set cell_area 0.0
set std_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    lappend std_cells $inst
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}
            || [$master getName] eq $tap_master} {
        continue
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set keepout_area 0.0
set keepouts {}
foreach inst $all_macros {
    set box [$inst getBBox]
    set x0 [expr {max([$box xMin] / double($dbu) - $macro_halo_x, $core_x0)}]
    set y0 [expr {max([$box yMin] / double($dbu) - $macro_halo_y, $core_y0)}]
    set x1 [expr {min([$box xMax] / double($dbu) + $macro_halo_x, $core_x1)}]
    set y1 [expr {min([$box yMax] / double($dbu) + $macro_halo_y, $core_y1)}]
    set keepout_area [expr {$keepout_area + ($x1 - $x0) * ($y1 - $y0)}]
    lappend keepouts [list $inst $x0 $y0 $x1 $y1]
}
set free_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - $keepout_area}]
set utilization [expr {$cell_area / $free_area}]
set utilization_message [format "utilization %.1f%% of %.1f um2 free (target %.0f%% +- %.0f)" [expr {100 * $utilization}] \
    $free_area [expr {100 * $utilization_target}] [expr {100 * $utilization_tolerance}]]

# A utilization miss passes only while the pending list holds it under the key utilization
set pending_file [setting_from_env CHECK_PENDING $repo_dir/signoff/pending]
if {![file readable $pending_file]} {
    error "check-floorplan: $pending_file cannot be read"
}
set utilization_pending 0
set pending [open $pending_file]
while {[gets $pending line] >= 0} {
    if {[regexp {^utilization(\s|$)} $line]} {
        set utilization_pending 1
    }
}
close $pending
if {abs($utilization - $utilization_target) <= $utilization_tolerance} {
    verdict 1 $utilization_message
} elseif {$utilization_pending} {
    puts "Check: pending  $utilization_message, listed in signoff/pending"
} else {
    verdict 0 $utilization_message
}

# Macro columns and orientation
verdict [expr {[llength $leaf_state] == 16 && [llength $leaf_config] == 8 && [llength $tenant_state] == 2
    && [llength $tenant_config] == 1}] "27 macros found by master and path"
set middle [expr {($core_x0 + $core_x1) / 2.0}]
set west_side {}
set east_side {}
foreach inst $all_macros {
    lassign [inst_centre $inst] x y
    if {$x < $middle} {
        lappend west_side $inst
    } else {
        lappend east_side $inst
    }
}
verdict [expr {[lsort $west_side] eq [lsort $leaf_state]}] "leaf-state register files fill the west side"
foreach side {west east} {
    set columns [macro_columns [set ${side}_side]]
    set orients [lmap column $columns {lindex $column 4}]
    verdict [expr {$orients eq {MY R0 MY R0}}] "$side columns run MY R0 MY R0 from west to east (found $orients)"
    set channels [pin_channels $columns [expr {2.0 * $pin_channel}]]
    set widths [lmap channel $channels {format %.2f [expr {[lindex $channel 2] - [lindex $channel 0]}]}]
    set good [expr {[llength $channels] == 2}]
    foreach width $widths {
        if {abs($width - $pin_channel) > 1.0} {
            set good 0
        }
    }
    verdict $good "$side pin channels $widths um (planned $pin_channel)"
}
set west_columns [macro_columns $west_side]
verdict [expr {abs([lindex $west_columns 0 0] - $macro_halo_x - $core_x0) < 0.1}] "west columns stand on the west edge"
set east_columns [macro_columns $east_side]
verdict [expr {abs([lindex $east_columns end 1] + $macro_halo_x - $core_x1) < 0.1}] "east columns stand on the east edge"
set corner_free 1
foreach inst $east_side {
    if {[[$inst getBBox] yMax] / double($dbu) > $core_y1 - 10.0 && [lindex [inst_centre $inst] 0] > $core_x1 - 20.0} {
        set corner_free 0
    }
}
verdict $corner_free "north-east corner is free of macros"

# Keep-outs: no cell and no other macro inside a macro's halo
set intruders 0
foreach inst $std_cells {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    foreach keepout $keepouts {
        lassign $keepout macro kx0 ky0 kx1 ky1
        if {$x0 < $kx1 - 0.001 && $x1 > $kx0 + 0.001 && $y0 < $ky1 - 0.001 && $y1 > $ky0 + 0.001} {
            incr intruders
            break
        }
    }
}
foreach keepout $keepouts {
    lassign $keepout macro kx0 ky0 kx1 ky1
    foreach other $all_macros {
        set box [$other getBBox]
        if {$other ne $macro && [$box xMin] / double($dbu) < $kx1 - 0.001 && [$box xMax] / double($dbu) > $kx0 + 0.001
                && [$box yMin] / double($dbu) < $ky1 - 0.001 && [$box yMax] / double($dbu) > $ky0 + 0.001} {
            incr intruders
        }
    }
}
verdict [expr {$intruders == 0}] "$intruders cells or macros inside the macro halos of $macro_halo_x x $macro_halo_y um"

# Pin edges, with the scan ports at the south-west corner or just west of the east macro columns
set east_block [expr {[lindex $east_columns 0 0] - $macro_halo_x}]
set misplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set edge ""
    foreach {pattern side} $pin_edges {
        if {[string match $pattern $name]} {
            set edge $side
            break
        }
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set on_edge [switch -- $edge {
        north {expr {[$box yMax] == [$die yMax]}}
        south {expr {[$box yMin] == [$die yMin]}}
        east {expr {[$box xMax] == [$die xMax]}}
        west {expr {[$box xMin] == [$die xMin]}}
        default {expr 0}
    }]
    if {$name eq "clk" && abs($x - $die_width / 2.0) > 0.05 * $die_width} {
        set on_edge 0
    }
    if {[string match scan_* $name] && $x > $scan_port_span * $die_width + 1.0
            && $x < $east_block - $scan_port_span * $die_width - 1.0} {
        set on_edge 0
    }
    if {!$on_edge} {
        lappend misplaced $name
    }
}
verdict [expr {[llength $misplaced] == 0}] "every port on its edge (misplaced: [lrange $misplaced 0 7])"

# Routing layers
set tech [[ord::get_db] getTech]
set lowest [[$tech findLayer $min_routing_layer] getRoutingLevel]
set highest [[$tech findLayer $max_routing_layer] getRoutingLevel]
verdict [expr {$min_routing_layer eq "M2" && $max_routing_layer eq "M7"}] \
    "signal routing layers $min_routing_layer to $max_routing_layer in the settings"
set high_shapes 0
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set level [[$box getTechLayer] getRoutingLevel]
            if {[$bterm getSigType] ni {POWER GROUND} && ($level < $lowest || $level > $highest)} {
                incr high_shapes
            }
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
        continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    while {[set op [$decoder next]] != 7} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $highest} {
            incr high_shapes
            break
        }
    }
}
verdict [expr {$high_shapes == 0}] "$high_shapes signal pins or wires outside $min_routing_layer to $max_routing_layer"

# Scan chains

# Find what a scan net feeds next, through any buffers and inverters that repair put on it
proc next_in_chain {net output_port} {
    set pending [list $net]
    for {set step 0} {$step < [llength $pending] && $step < 256} {incr step} {
        set net [lindex $pending $step]
        if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $output_port] >= 0} {
            return end
        }
        foreach pin [$net getITerms] {
            if {[[$pin getMTerm] getName] eq "SI"} {
                return [$pin getInst]
            }
        }
        foreach pin [$net getITerms] {
            set master_name [[[$pin getInst] getMaster] getName]
            if {[$pin isInputSignal] && [regexp {^(BUF|HB|INV)} $master_name]} {
                set output [[$pin getInst] findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return ""
}

set chained 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set expected [expr {$chain == $scan_hclk_chain ? "hclk" : "clk"}]
    set input_port [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$input_port eq "NULL" ? "NULL" : [$input_port getNet]}]
    set flops {}
    set wrong_clock 0
    set complete 0
    while {$net ne "NULL" && [llength $flops] < 100000} {
        set next [next_in_chain $net "scan_out\[$chain\]"]
        if {$next eq "end"} {
            set complete 1
            break
        }
        if {$next eq ""} {
            break
        }
        lappend flops $next
        if {[clock_source [$next findITerm CLK]] ne $expected} {
            incr wrong_clock
        }
        set net [[$next findITerm QN] getNet]
    }
    set ending [expr {[llength $flops] > 0 && ![regexp $synchronizer_pattern [[lindex $flops end] getName]]}]
    verdict [expr {$complete && $wrong_clock == 0 && $ending}] \
        "chain $chain: [llength $flops] flops from scan_in to scan_out, $wrong_clock not on $expected"
    incr chained [llength $flops]
}
set scan_count [llength [scan_flops]]
verdict [expr {$chained == $scan_count}] "$chained of $scan_count scan flops lie on the chains"

if {$failures > 0} {
    puts "Check: $failures failed"
    exit 1
}
puts "Check: all passed"
