# Floorplan queries

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# Find the banks of one memory by master and instance path, in bank order
proc find_banks {master_name path_part} {
    set banks {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} {
            continue
        }
        set name [$inst getName]
        if {[string first $path_part $name] < 0} {
            continue
        }
        set bank 0
        regexp {g_bank\\?\[([0-9]+)\\?\]} $name -> bank
        lappend banks [list $bank $inst]
    }
    return [lmap entry [lsort -integer -index 0 $banks] {lindex $entry 1}]
}
set leaf_state [find_banks fakeregfile_128x64 u_leaf_state]
set leaf_config [find_banks fakeram_256x64 u_leaf_config]
set tenant_state [find_banks fakeregfile_128x64 u_tenant_state]
set tenant_config [find_banks fakeram_256x64 u_tenant_config]
set all_macros [concat $leaf_state $leaf_config $tenant_state $tenant_config]

# Group placed macros into columns, west to east: {x0 x1 y0 y1 orientation macros}
proc macro_columns {macros} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set columns [dict create]
    foreach inst $macros {
        set box [$inst getBBox]
        dict lappend columns [$box xMin] $inst
    }
    set result {}
    foreach x [lsort -integer [dict keys $columns]] {
        set insts [dict get $columns $x]
        set boxes [lmap inst $insts {$inst getBBox}]
        set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
        set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
        set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
        set orients [lsort -unique [lmap inst $insts {$inst getOrient}]]
        lappend result [list [expr {double($x) / $dbu}] [expr {double($x1) / $dbu}] \
            [expr {double($y0) / $dbu}] [expr {double($y1) / $dbu}] $orients $insts]
    }
    return $result
}

# Find the pin channels between a mirrored column and the plain column east of it
proc pin_channels {columns limit} {
    set channels {}
    foreach west [lrange $columns 0 end-1] east [lrange $columns 1 end] {
        lassign $west west_x0 west_x1 west_y0 west_y1 west_orient
        lassign $east east_x0 east_x1 east_y0 east_y1 east_orient
        set gap [expr {$east_x0 - $west_x1}]
        if {$west_orient eq "MY" && $east_orient eq "R0" && $gap > 0 && $gap < $limit} {
            lappend channels [list $west_x1 [expr {min($west_y0, $east_y0)}] $east_x0 [expr {max($west_y1, $east_y1)}]]
        }
    }
    return $channels
}
