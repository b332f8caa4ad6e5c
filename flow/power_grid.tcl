# Power grid

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid, with its block pins on the top mesh
proc strap {grid layer values} {
    add_pdn_stripe -grid $grid -layer $layer -width [dict get $values width] \
        -spacing [dict get $values spacing] -pitch [dict get $values pitch] \
        -offset [dict get $values offset]
}
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
strap core M5 $m5_strap
strap core M6 $m6_strap
strap core M8 $m8_strap
strap core M9 $m9_strap
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the upper cuts wider than the generator does, to keep the kit's via spacing
# Keep the stack from M5 to M8 to a few rows of cuts, because a landing pad on M6 as tall as the M8 strap breaks
# the kit's limit of 640 nm on M6 width across its direction.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch [list $upper_cut_pitch $upper_cut_pitch] \
    -max_rows $upper_stack_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch [list $upper_cut_pitch $upper_cut_pitch]

# Strap the macros' M4 rails from M5
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
    -halo [lrepeat 4 $macro_grid_halo]
strap macros M5 $macro_m5_strap
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
# Take each macro strap straight up to the top mesh, since the core's M5 straps stop at the macro halo and its
# stacks with them
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch [list $upper_cut_pitch $upper_cut_pitch] \
    -max_rows $upper_stack_rows

pdngen

# Give the top mesh a resistance, which the kit leaves out
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
