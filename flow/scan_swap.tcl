# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable_net [[$block findBTerm scan_en] getNet]
if {$scan_enable_net eq "NULL"} {
    error "scan_en drives nothing"
}

# Replace each plain flop by the scan flop of like drive and threshold
set swapped 0
set left_plain [dict create]
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(DFF[A-Z]*x[0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> base flavor]} {
        continue
    }
    if {![dict exists $scan_swap $base]} {
        dict incr left_plain $master_name
        continue
    }
    set twin [$db findMaster [dict get $scan_swap $base]_ASAP7_75t_$flavor]
    set name [$inst getName]
    set location [$inst getLocation]
    set nets {}
    foreach pin {CLK D QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable_net
    incr swapped
}
puts "Scan: swapped $swapped flops"

# Allow only the reset synchronizers to stay without a scan twin
dict for {master_name count} $left_plain {
    puts "Scan: $count $master_name left without a scan twin"
    set base [lindex [split $master_name _] 0]
    if {$base ni $scan_no_twin} {
        error "$master_name has no scan twin"
    }
}
