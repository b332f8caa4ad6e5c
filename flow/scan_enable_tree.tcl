# Scan enable buffer tree

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set leaf_buffer [$db findMaster $scan_enable_buffer]
set upper_buffer [$db findMaster $scan_enable_upper_buffer]
set root_net [[$block findBTerm scan_en] getNet]
set scan_enable_nets [list $root_net]
set scan_enable_leaf_nets {}

# Split loads in half along their wider spread until each part fits one buffer
proc split_loads {loads fanout} {
    if {[llength $loads] <= $fanout} {
        return [list $loads]
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$spread_x >= $spread_y ? 1 : 2}] $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $fanout] \
        [split_loads [lrange $sorted $half end] $fanout]]
}

# Collect the loads of the port
set loads {}
foreach pin [$root_net getITerms] {
    if {[$pin isInputSignal]} {
        lappend loads [concat $pin [inst_centre [$pin getInst]]]
    }
}
puts "Scan enable: [llength $loads] loads"

# Build levels from the leaves up, each buffer at the centre of its loads
set level 0
while {[llength $loads] > $scan_enable_fanout} {
    set next_loads {}
    set index 0
    foreach part [split_loads $loads $scan_enable_fanout] {
        set xs [lmap load $part {lindex $load 1}]
        set ys [lmap load $part {lindex $load 2}]
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        set name scan_enable_${level}_$index
        set inst [odb::dbInst_create $block [expr {$level == 0 ? $leaf_buffer : $upper_buffer}] ${name}_buffer]
        set net [odb::dbNet_create $block $name]
        lappend scan_enable_nets $net
        if {$level == 0} {
            lappend scan_enable_leaf_nets $net
        }
        foreach load $part {
            set pin [lindex $load 0]
            $pin disconnect
            $pin connect $net
        }
        [$inst findITerm Y] connect $net
        [$inst findITerm A] connect $root_net
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus PLACED
        lappend next_loads [list [$inst findITerm A] $x $y]
        incr index
    }
    puts "Scan enable: level $level has $index buffers"
    set loads $next_loads
    incr level
}

# Drive the top level from one buffer beside the port
# The port's own driver would otherwise drive wires across the die to the top-level buffers.
set port_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set inst [odb::dbInst_create $block $upper_buffer scan_enable_root_buffer]
set net [odb::dbNet_create $block scan_enable_root]
lappend scan_enable_nets $net
foreach pin [$root_net getITerms] {
    if {[$pin isInputSignal]} {
        $pin disconnect
        $pin connect $net
    }
}
[$inst findITerm Y] connect $net
[$inst findITerm A] connect $root_net
$inst setLocation [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [expr {max([$port_box yMin], [[$block getCoreArea] yMin])}]
$inst setPlacementStatus PLACED
puts "Scan enable: root buffer beside the port"

