# Layout settings

# Design and inputs
set design corwen_sch
set repo_dir [file dirname [file dirname [file normalize [info script]]]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
proc setting_from_env {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
set netlist_file [setting_from_env NETLIST $repo_dir/build/synth/corwen_sch.v]
set sdc_file [setting_from_env SDC_FILE $repo_dir/constraints/corwen_sch_func.sdc]
set pnr_dir [setting_from_env PNR_DIR $repo_dir/build/pnr]
set thread_count [setting_from_env THREADS 4]

# Libraries
set threshold_flavors {R L SL}
set macro_masters {fakeregfile_128x64 fakeram_256x64}
set timing_corners {ss SS ff FF}
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* ICG* HB*}

# Floorplan
set utilization_target 0.56
set utilization_tolerance 0.02
# Placement adds slew and tie buffers and the scan_en tree, 4.6 % of cell area on the first synthesized netlist
set placement_growth 0.04
set aspect_ratio 1.5
set die_grid 0.54
# Outline fixed at RTL freeze (die height in um, width by the aspect ratio); empty sizes it from the cell area
set frozen_die_height 169.56
set core_margin 2.16
set macro_halo_x 1.08
set macro_halo_y 1.08
set pin_channel 8.0
set tap_distance 25

# Pin edges, in order of matching
set pin_edges {
    clk          north
    event_*      north
    grant_*      north
    depart_*     east
    rst_n        west
    hresetn      west
    hclk         west
    pause*       west
    h*           west
    scan_*       south
}
# Scan ports span this share of the width at the south-west corner and west of the east macro columns
set scan_port_span 0.15
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Power grid
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
# At M8 offsets of 2.0 and 3.5 um the generator dropped every VDD stack from M5, because the M6 landing pads met the
# M6 VSS straps; 4.6 um puts the VDD strap over the M6 VDD strap, as 10.0 did at a pitch of 21.6 um.
# M8 and M9 carry no signals, so their pitch is set by the static drop: at 21.6 um the M5 strap between two M8
# straps and the single stack at each crossing dropped about 15 mV of the 21 mV budget, and the macros, which had no
# stack to M8 at all, dropped 113 mV (sign-off IR check, release run of f499af4).
set m8_strap {width 1.6 spacing 1.6 pitch 10.8 offset 4.6}
set m9_strap {width 1.6 spacing 1.6 pitch 10.8 offset 2.0}
set macro_m5_strap {width 0.12 spacing 0.072 pitch 2.7 offset 0.6}
set macro_grid_halo 0.54
set upper_cut_pitch 0.114
set upper_stack_rows 4
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# Scan
set scan_chain_count 16
set scan_hclk_chain 0
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_no_twin {DFFASRHQNx1}
set synchronizer_pattern {u_sync}

# Placement
set place_density 0.62
# Gates per tap, whose clock pins one tap buffer drives
set clock_gates_per_tap 24
# Gates of groups wider than this (half perimeter, um) stay amid their registers and hang on the trunk's branches
set clock_wide_gate_span 130
set spare_fraction 0.015
# The kit has no two-input mux, so an AO22 serves as one with the group's inverter on its select
set spare_cells {NAND2x1 NOR2x1 XOR2x1 INVx1 AO22x1 SDFHx1}
set spare_tie TIELOx1
set scan_enable_fanout 24
set scan_enable_buffer BUFx4_ASAP7_75t_R
# Upper levels span the die, so their buffers are strong enough to keep the slew limit over long wires
set scan_enable_upper_buffer BUFx12f_ASAP7_75t_R

# Clock tree
set clock_wire_layer M5
# The tree is built of SLVT buffers and gates, since at LVT its eight to nine levels came to 425 ps at SS
set clock_root_buffer BUFx12_ASAP7_75t_SL
# The trunk's root, repeaters and branch buffers drive up to 70 fF: at BUFx12 the taps drove 12 to 22 ps later and
# the tree's insertion came to 389.8 ps (layout y1), against 373.8 ps at BUFx16f (layout y2)
set clock_trunk_buffer BUFx16f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_gate_master ICGx1_ASAP7_75t_SL
# Trunk from the clock pin to the taps, with a repeater every segment (um), and the tolerance (ps, SS) to which the
# trees behind the gates and the free buffers are balanced
set clock_trunk_branches 3
set clock_trunk_segment 100
# A tap's buffer is sized by its gate count, up to the first bound that holds
set clock_tap_buffers {10 BUFx8_ASAP7_75t_SL 20 BUFx12_ASAP7_75t_SL 1000 BUFx16f_ASAP7_75t_SL}
set clock_free_root_buffer BUFx4_ASAP7_75t_L
set clock_free_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L}
# Delay cells, longest first, with a first estimate of one cell's delay (ps, SS), learned again each round
# The hold buffer is kept from repair by the dont-use list, and is placed here on purpose as the longest delay.
set clock_pad_cells {HB4xp67_ASAP7_75t_R 75 BUFx2_ASAP7_75t_R 25 BUFx4_ASAP7_75t_SL 16}
set clock_balance_rounds 16
set clock_balance_tolerance 10
set macro_clock_pins {rclk wclk clk}
# Each macro has a clock gate of its own in the RTL, sized up here to drive its 25 to 50 fF of clock pins, and its
# tree is delayed at its root like every other tree behind a gate
set macro_clock_gate ICGx4_ASAP7_75t_SL
# Skew limit of the tree builder over the registers, which otherwise spends skew on timing: a status register
# launched 56 ps after its selector capture register in the release run of f499af4 and missed setup by 34 ps.
# The builder's own estimate reads about half the routed spread at SS.
set clock_max_skew 15
set hold_margin 5

# Routing
set min_routing_layer M2
set max_routing_layer M7
set min_clock_routing_layer M4
set routing_adjustment 0.3
set route_threads $thread_count

# Final
set last_stage [setting_from_env LAYOUT_STAGE 6_eco]
# A threshold swap is kept only while its paths keep the margin (ps, SS), which keeps the flow's worst slack clear of
# sign-off's few ps of difference
# Cells whose loads see edges slower than the slew bound (ps, SS) keep their flavor, since sign-off reads slews up to
# half again as slow as the flow does
set leakage_recovery_margin 20
set leakage_recovery_slew 150
# A gated tree whose registers' inputs keep less setup slack (ps) than this may be delayed in the ECO stage
set skew_margin 10
# The ECO stage speeds the delay cells of trees whose latest register comes later than this (ps at SS from the clock
# pin), under the clock tree's insertion limit of 380 ps
set clock_insertion_goal 372
# Decaps after routing can break spacing to the wires, so only plain fillers are used
set filler_cells {FILLER FILLERxp5}

# Hand-off views
set views_dir [setting_from_env VIEWS_DIR $repo_dir/build/views]
set view_corners {ss SS tt TT ff FF}
