# Pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

# Sort the ports onto their edges
set edge_pins [dict create north {} east {} south {} west {}]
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
    if {$edge eq ""} {
        error "port $name has no edge in the settings"
    }
    dict lappend edge_pins $edge $name
}
dict for {edge names} $edge_pins {
    puts "Pins: [llength $names] on the $edge edge"
}

# Fix the core clock at the middle of the north edge
set clk_x [expr {round($die_width / 2.0 / 0.048) * 0.048 + 0.012}]
set clk_length 0.48
place_pin -pin_name clk -layer $pin_layer_vertical -location [list $clk_x [expr {$die_height - $clk_length / 2.0}]] \
    -pin_size [list 0.024 $clk_length]

# Place events west and grants east of the clock
proc pins_matching {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return $names
}
set_io_pin_constraint -pin_names [pins_matching event_*] \
    -region top:[expr {0.28 * $die_width}]-[expr {0.46 * $die_width}]
set_io_pin_constraint -pin_names [pins_matching grant_*] \
    -region top:[expr {0.54 * $die_width}]-[expr {0.72 * $die_width}]

# Place departures above the tenant-state column, beside the intake
set departure_low [expr {[[[lindex $tenant_state end] getBBox] yMax] / double($dbu) + 4.0}]
set_io_pin_constraint -pin_names [dict get $edge_pins east] \
    -region right:$departure_low-[expr {$die_height - 2.0}]

# Spread the fabric side along the west edge
set_io_pin_constraint -pin_names [dict get $edge_pins west] \
    -region left:[expr {0.05 * $die_height}]-[expr {0.95 * $die_height}]

# Split the scan ports over the two south corners
set south_west {scan_en}
set south_east {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    if {$chain < $scan_chain_count / 2} {
        lappend south_west "scan_in\[$chain\]" "scan_out\[$chain\]"
    } else {
        lappend south_east "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
}
set_io_pin_constraint -pin_names $south_west -region bottom:2-[expr {$scan_port_span * $die_width}]

# Keep the east group clear of the macro columns, which stand on the south edge there
set east_block [expr {$east_x0 - $macro_halo_x}]
set_io_pin_constraint -pin_names $south_east \
    -region bottom:[expr {$east_block - $scan_port_span * $die_width}]-[expr {$east_block - 2.0}]

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2
