# Timing set-up

# Read constraints and wire values
read_sdc $sdc_file
source $platform_dir/setRC.tcl

# Derate for on-chip variation
set_timing_derate -early [expr {1.0 - $ocv_derate}]
set_timing_derate -late [expr {1.0 + $ocv_derate}]

# Derate the macros further, because they have a single timing view
foreach master $macro_masters {
    set_timing_derate -cell_delay -early [expr {1.0 - $macro_ocv_derate}] [get_lib_cells */$master]
    set_timing_derate -cell_delay -late [expr {1.0 + $macro_ocv_derate}] [get_lib_cells */$master]
}

# Restrict routing and sizing
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_clock_routing_layer-$max_routing_layer
set_dont_use $dont_use_cells
