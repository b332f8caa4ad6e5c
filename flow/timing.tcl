# Timing set-up

# Read constraints, which carry the derates, and wire values
read_sdc $sdc_file
source $platform_dir/setRC.tcl

# Restrict routing and sizing
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_clock_routing_layer-$max_routing_layer
set_dont_use $dont_use_cells
