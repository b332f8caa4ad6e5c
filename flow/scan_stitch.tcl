# Scan stitch by location

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Sort the scan flops by clock
set hclk_flops {}
set clk_flops {}
foreach flop [scan_flops] {
    set source [clock_source [$flop findITerm CLK]]
    lassign [inst_centre $flop] x y
    switch $source {
        hclk {lappend hclk_flops [list $flop $x $y]}
        clk {lappend clk_flops [list $flop $x $y]}
        default {error "scan flop [$flop getName] has no clock from a port"}
    }
}
puts "Scan: [llength $clk_flops] flops on clk, [llength $hclk_flops] on hclk"

# Order a chain up its west half and down its east half, so that both ends lie south
proc order_chain {flops} {
    set by_x [lsort -real -index 1 $flops]
    set half [expr {[llength $by_x] / 2}]
    set up [lsort -real -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set down [lsort -real -decreasing -index 2 [lrange $by_x $half end]]
    set order [concat $up $down]

    # Move the last flop that is no synchronizer stage to the end
    global synchronizer_pattern
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        if {![regexp $synchronizer_pattern [[lindex $order $index 0] getName]]} {
            break
        }
    }
    if {$index < 0} {
        error "a chain holds only synchronizer flops"
    }
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
    return [lmap entry $order {lindex $entry 0}]
}

# Give chain 0 the fabric clock and share strips of the core clock out over the rest
set chains [dict create $scan_hclk_chain [order_chain $hclk_flops]]
set strip_count [expr {$scan_chain_count - 1}]
set by_x [lsort -real -index 1 $clk_flops]
set strip_size [expr {double([llength $by_x]) / $strip_count}]
for {set strip 0} {$strip < $strip_count} {incr strip} {
    set first [expr {int(round($strip * $strip_size))}]
    set last [expr {int(round(($strip + 1) * $strip_size)) - 1}]
    dict set chains [expr {$strip + 1}] [order_chain [lrange $by_x $first $last]]
}

# Wire each chain from its scan input to its scan output
set buffer [$db findMaster BUFx2_ASAP7_75t_R]
dict for {chain flops} $chains {
    set input_port [$block findBTerm "scan_in\[$chain\]"]
    set net [$input_port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $input_port connect $net
    }
    foreach flop $flops {
        [$flop findITerm SI] connect $net
        set output [$flop findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$flop getName]_scan"]
            $output connect $net
        }
    }

    # Replace the tie on the scan output by a buffer from the last flop
    set output_port [$block findBTerm "scan_out\[$chain\]"]
    set port_net [$output_port getNet]
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block "scan_out\[$chain\]"]
        $output_port connect $port_net
    }
    foreach pin [$port_net getITerms] {
        if {[$pin isOutputSignal]} {
            set tie [$pin getInst]
            $pin disconnect
            set connected 0
            foreach other [$tie getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                    incr connected
                }
            }
            if {$connected == 0} {
                odb::dbInst_destroy $tie
            }
        }
    }
    set driver [odb::dbInst_create $block $buffer scan_out_buffer_$chain]
    [$driver findITerm A] connect $net
    [$driver findITerm Y] connect $port_net
    lassign [inst_centre [lindex $flops end]] x y
    $driver setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $driver setPlacementStatus PLACED
    puts [format "Scan: chain %2d has %5d flops, clock %s" $chain [llength $flops] \
        [expr {$chain == $scan_hclk_chain ? "hclk" : "clk"}]]
}
