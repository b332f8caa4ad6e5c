# Timing ECO stage

source [file join [file dirname [info script]] settings.tcl]
source $repo_dir/flow/libraries.tcl
read_db $pnr_dir/5_final.odb
set block [ord::get_db_block]

# Count port budgets from the tree's mean arrival
set ::clock_tree_built 1
source $repo_dir/flow/timing.tcl
set_propagated_clock [all_clocks]

# Time the routed design on extracted wires, read for each corner
# One SPEF read for all corners at once left fast-corner hold a few ps off sign-off's.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $pnr_dir/6_eco.start.spef
foreach corner [dict keys $timing_corners] {
    read_spef -corner $corner $pnr_dir/6_eco.start.spef
}
puts "ECO: routed timing before repair"
report_worst_slack -max
report_worst_slack -min
report_tns
set report $pnr_dir/6_eco.start.timing.rpt
report_checks -corner ss -path_delay max -group_path_count 10 -digits 1 > $report
report_checks -corner ss -path_delay min -group_path_count 5 -digits 1 >> $report
report_checks -corner ff -path_delay min -group_path_count 5 -digits 1 >> $report

# Note each cell's master and place, and each net's pins, to find later what the repair touched
proc net_pins {net} {
    return [lsort [lmap pin [$net getITerms] {string cat [[$pin getInst] getName] / [[$pin getMTerm] getName]}]]
}
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set start_nets [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set start_nets [$net getName] [net_pins $net]
    }
}

# Repair setup, then hold, on the routed database
# Setup is repaired to a margin (ps, SS) that the insertion trim below may spend on the latest trees.
set eco_setup_margin 8
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# Take the wires off every net whose pins changed, or whose cells were added, resized or moved
set changed_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]
        || [dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        dict set changed_cells $name 1
    }
}
set touched_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    set touched [expr {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net]}]
    foreach pin [$net getITerms] {
        if {!$touched && [dict exists $changed_cells [[$pin getInst] getName]]} {
            set touched 1
        }
    }
    if {!$touched} {
        continue
    }
    incr touched_nets
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO: [dict size $changed_cells] cells added, resized or moved, $touched_nets nets to route again"

# Route the touched nets again
global_route -end_incremental
set_thread_count $route_threads
detailed_route -output_drc $pnr_dir/6_eco.drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1

# Fill the rows again and connect the new cells' supplies
set fillers {}
foreach flavor $threshold_flavors {
    foreach cell $filler_cells {
        lappend fillers ${cell}_ASAP7_75t_$flavor
    }
}
filler_placement $fillers
global_connect
check_placement -verbose

# Time the repaired wires, read back for each corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $pnr_dir/6_eco.spef
foreach corner [dict keys $timing_corners] {
    read_spef -corner $corner $pnr_dir/6_eco.spef
}

# Useful skew behind the clock gates: where a gated tree's registers miss setup at their inputs while their outputs
# keep more slack, slow the tree's delay cells one flavor at a time, nearest the gate first, while the smaller of the
# two slacks grows and hold at the tree's registers keeps its margin. A flavor swap keeps the cell's outline and pins,
# so no wire moves. No tree is delayed past the insertion goal, or past its own latest register if that is later.
# The status groups' pause terms sit between the west-edge pins and the group picks: on layout y2 the far groups
# missed their input budget by up to 3.1 ps while their outputs kept 6 to 19 ps.
proc tree_below {root} {
    set registers {}
    set pads {}
    set nets {}
    foreach pin [$root getITerms] {
        if {[$pin isOutputSignal]} {
            lappend nets [$pin getNet]
        }
    }
    while {[llength $nets] > 0} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {$net eq "NULL"} {
            continue
        }
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} {
                continue
            }
            set inst [$pin getInst]
            set master [$inst getMaster]
            if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
                if {[string match clock_pad* [$inst getName]]} {
                    lappend pads $inst
                }
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal]} {
                        lappend nets [$out getNet]
                    }
                }
            } elseif {![$master isBlock]} {
                lappend registers [$inst getName]
            }
        }
    }
    return [list $registers $pads]
}
proc tree_slacks {registers} {
    set data_in 1e12
    set data_out 1e12
    set hold 1e12
    set latest 0.0
    foreach name $registers {
        foreach pin [get_pins -quiet $name/*] {
            set pin_name [get_property $pin lib_pin_name]
            set direction [get_property $pin direction]
            if {$pin_name eq "CLK"} {
                set arrival [get_property $pin arrival_max_rise]
                if {[string is double -strict $arrival]} {
                    set latest [expr {max($latest, $arrival)}]
                }
                continue
            }
            if {$pin_name in {SE SI}} {
                continue
            }
            set setup [get_property $pin slack_max]
            if {![string is double -strict $setup]} {
                continue
            }
            set pin_hold [get_property $pin slack_min]
            if {[string is double -strict $pin_hold]} {
                set hold [expr {min($hold, $pin_hold)}]
            }
            if {$direction eq "input"} {
                set data_in [expr {min($data_in, $setup)}]
            } else {
                set data_out [expr {min($data_out, $setup)}]
            }
        }
    }
    return [list $data_in $data_out $hold $latest]
}
set skewed 0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
        continue
    }
    lassign [tree_below $gate] registers pads
    if {[llength $registers] == 0 || [llength $pads] == 0} {
        continue
    }
    lassign [tree_slacks $registers] data_in data_out hold latest
    if {$data_in >= $skew_margin || $data_out <= $data_in} {
        continue
    }
    set start [format "%.1f and %.1f ps" $data_in $data_out]
    set swaps 0
    foreach pad $pads {
        while {[regexp {^(.*_ASAP7_75t_)(SL|L)$} [[$pad getMaster] getName] -> base flavor]} {
            set slower [expr {$flavor eq "SL" ? "L" : "R"}]
            set cell [get_cells [$pad getName]]
            replace_cell $cell $base$slower
            lassign [tree_slacks $registers] new_in new_out new_hold new_latest
            if {min($new_in, $new_out) <= min($data_in, $data_out) || $new_hold < min($hold, $hold_margin)
                || $new_latest > max($clock_insertion_goal, $latest)} {
                replace_cell $cell $base$flavor
                break
            }
            lassign [list $new_in $new_out $new_hold] data_in data_out hold
            incr swaps
        }
    }
    if {$swaps > 0} {
        incr skewed
        puts [format "ECO: %s, inputs and outputs from %s to %.1f and %.1f ps in %d swaps" [$gate getName] $start \
            $data_in $data_out $swaps]
    }
}
puts "ECO: $skewed gated trees delayed"

# Bring the latest trees back under the insertion goal: speed their delay cells one flavor at a time, nearest the root
# first, while setup at the tree's registers keeps the trim margin (ps, SS), or what it had, and hold keeps its margin.
# Padding balances the trees to the latest one at placement, and routing moves some of them 10 to 30 ps later. The
# latest tree is a group pick whose inputs bind, so the repair above leaves setup slack for this step to spend.
set roots {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] || [string match clock_tap_*_free [$inst getName]]} {
        lappend roots $inst
    }
}
set trim_margin 3
set hastened 0
foreach root $roots {
    lassign [tree_below $root] registers pads
    if {[llength $registers] == 0 || [llength $pads] == 0} {
        continue
    }
    lassign [tree_slacks $registers] data_in data_out hold latest
    if {$latest <= $clock_insertion_goal} {
        continue
    }
    set start $latest
    set swaps 0
    foreach pad $pads {
        while {$latest > $clock_insertion_goal
               && [regexp {^(.*_ASAP7_75t_)(R|L)$} [[$pad getMaster] getName] -> base flavor]} {
            set faster [expr {$flavor eq "R" ? "L" : "SL"}]
            set cell [get_cells [$pad getName]]
            replace_cell $cell $base$faster
            lassign [tree_slacks $registers] new_in new_out new_hold new_latest
            if {$new_in < min($data_in, $trim_margin) || $new_out < min($data_out, $trim_margin)
                || $new_hold < min($hold, $hold_margin)} {
                replace_cell $cell $base$flavor
                break
            }
            lassign [list $new_in $new_out $new_hold $new_latest] data_in data_out hold latest
            incr swaps
        }
    }
    if {$swaps > 0} {
        incr hastened
        puts [format "ECO: %s, latest register from %.1f to %.1f ps in %d swaps" [$root getName] $start $latest $swaps]
    }
}
puts "ECO: $hastened trees hastened towards [format %.0f $clock_insertion_goal] ps"

# Give slack back as leakage: swap cells to a higher threshold one at a time, highest leakage at SS first, trying RVT
# before LVT, and keep a swap only while every pin of the cell and of its inputs' drivers keeps the margin
# The flavors share their pins and outlines, so a swap leaves every wire in place. At SS, 100 C the SLVT cells hold most
# of the idle leakage. Rounds that swapped many cells at once and took back those on failing paths kept about a third
# of what this order keeps, since cells on one path blocked each other. A cell whose loads see slow edges keeps its
# flavor: an LVT scan-enable buffer left 234 ps at its loads here and 367 ps in sign-off, over the 320 ps limit.
proc load_slew {cell} {
    set slew 0.0
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        foreach net [get_nets -quiet -of_objects $pin] {
            foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
                set load_slew [get_property $load slew_max]
                if {[string is double -strict $load_slew]} {
                    set slew [expr {max($slew, $load_slew)}]
                }
            }
        }
    }
    return $slew
}
proc watched_pins {cell} {
    set pins [get_pins -of_objects $cell]
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        foreach net [get_nets -quiet -of_objects $pin] {
            lappend pins {*}[get_pins -quiet -of_objects $net -filter "direction == output"]
        }
    }
    return $pins
}
proc least_slack {pins} {
    set slack 1e12
    foreach pin $pins {
        set pin_slack [get_property $pin slack_max]
        if {[string is double -strict $pin_slack]} {
            set slack [expr {min($slack, $pin_slack)}]
        }
    }
    return $slack
}

# Candidates: logic, repair buffers and registers, never the clock network, the synchronizers or the spares
set flavors {SL L R}
set leakage_corner [sta::find_corner ss]
set candidates {}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set name [get_full_name $cell]
    if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> base flavor] || [string match ICG* $master]
        || [string match FILLER* $master] || [string match TAPCELL* $master] || [string match DECAP* $master]
        || [string match clkbuf* $name] || [string match clock_* $name] || [string match macro_clock* $name]
        || [string match spare_* $name] || [string match *$synchronizer_pattern* $name]
        || [string match {*rst_sync*} $name] || [[sta::sta_to_db_inst $cell] isDoNotTouch]} {
        continue
    }
    set clocked 0
    foreach pin [[sta::sta_to_db_inst $cell] getITerms] {
        set net [$pin getNet]
        if {[$pin isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            set clocked 1
        }
    }
    if {$clocked} {
        continue
    }
    set leakage [lindex [sta::instance_power $cell $leakage_corner] 2]
    lappend candidates [list $cell $base $flavor $leakage]
}
set candidates [lsort -real -decreasing -index 3 $candidates]
puts "ECO: [llength $candidates] SLVT and LVT cells are candidates for a higher threshold"

set moved [dict create]
foreach entry $candidates {
    lassign $entry cell base flavor leakage
    set pins [watched_pins $cell]
    if {[least_slack $pins] < $leakage_recovery_margin} {
        continue
    }
    set kept ""
    foreach higher [lreverse [lrange $flavors [expr {[lsearch $flavors $flavor] + 1}] end]] {
        if {[llength [get_lib_cells -quiet */$base$higher]] == 0} {
            continue
        }
        replace_cell $cell $base$higher
        if {[least_slack $pins] >= $leakage_recovery_margin && [load_slew $cell] <= $leakage_recovery_slew} {
            set kept $higher
            break
        }
    }
    if {$kept eq ""} {
        replace_cell $cell $base$flavor
        continue
    }
    dict incr moved "$flavor to $kept"
}
dict for {step count} $moved {
    puts "ECO: $count cells from $step"
}

# Put the spare flops of every fourth group at the read multiplexer on the fabric clock
# A change of the fabric side's handshake, such as stepping B's record of whether a read's data reached the bus, needs
# spare flops on hclk, and a metal-only change cannot move a clock pin. Each such flop takes the leaf and the place in
# scan chain 0 of the nearest hclk register, ahead of it, and its old chain closes over the gap. This is done here, on
# the routed database, because the same move at placement gave other trees to the core clock: layouts with it missed
# setup by 14.5 and 47.7 ps where this flow otherwise meets it.
source $repo_dir/flow/clock_query.tcl
set fabric_stride 4
set groups 0
foreach inst [$block getInsts] {
    if {[string match spare_*_tie [$inst getName]]} {
        incr groups
    }
}
set cluster [expr {$groups / 8}]
set fabric_registers {}
foreach flop [scan_flops] {
    if {[clock_source [$flop findITerm CLK]] eq "hclk" && ![string match spare_* [$flop getName]]} {
        lappend fabric_registers $flop
    }
}
set rewired {}
for {set group $cluster} {$group < 2 * $cluster} {incr group $fabric_stride} {
    set spare [$block findInst spare_${group}_sdfh]
    if {$spare eq "NULL"} {
        error "no spare flop in group $group"
    }
    lassign [inst_centre $spare] x y
    set nearest ""
    set nearest_distance 1e18
    foreach flop $fabric_registers {
        lassign [inst_centre $flop] flop_x flop_y
        set flop_distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$flop_distance < $nearest_distance} {
            set nearest $flop
            set nearest_distance $flop_distance
        }
    }

    # Close the old chain over the spare
    set scan_in [[$spare findITerm SI] getNet]
    set scan_out [[$spare findITerm QN] getNet]
    foreach pin [$scan_out getITerms] {
        if {[$pin isInputSignal]} {
            $pin disconnect
            $pin connect $scan_in
        }
    }
    foreach port [$scan_out getBTerms] {
        error "spare [$spare getName] ends a scan chain"
    }

    # Clock the spare from the register's leaf and put it ahead of the register in chain 0
    set clock_pin [$spare findITerm CLK]
    set old_leaf [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect [[$nearest findITerm CLK] getNet]
    set register_in [$nearest findITerm SI]
    set chain_net [$register_in getNet]
    [$spare findITerm SI] disconnect
    [$spare findITerm SI] connect $chain_net
    $register_in disconnect
    $register_in connect $scan_out
    lappend rewired $old_leaf [$clock_pin getNet] $scan_in $scan_out $chain_net
    puts [format "ECO: spare %s on hclk ahead of %s, %.1f um away" [$spare getName] [$nearest getName] \
        $nearest_distance]
}

# Route the rewired nets again and time the result
global_route -start_incremental
foreach net [lsort -unique $rewired] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -output_drc $pnr_dir/6_eco.drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $pnr_dir/6_eco.spef
foreach corner [dict keys $timing_corners] {
    read_spef -corner $corner $pnr_dir/6_eco.spef
}

# Save the stage, with a netlist that leaves out the physical cells
write_db $pnr_dir/6_eco.odb
write_def $pnr_dir/6_eco.def
write_verilog -remove_cells [concat $tap_master $fillers] $pnr_dir/6_eco.v

# Report timing on extracted wires
puts "ECO: routed timing after repair"
set report $pnr_dir/6_eco.timing.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -corner ss -path_delay max -group_path_count 10 -digits 1 > $report
report_checks -corner ss -path_delay min -group_path_count 5 -digits 1 >> $report
report_checks -corner ff -path_delay min -group_path_count 5 -digits 1 >> $report
report_design_area
