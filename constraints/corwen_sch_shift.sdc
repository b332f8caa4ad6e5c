# Corwen-SCH scan shift mode

# Clocks
# The tester drives both clock ports at 100 MHz while the chains shift.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Macro variation
# The memories have a single timing view, so they take twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Mode
# Hold scan_en high, because this mode only shifts the chains.
set_case_analysis 1 [get_ports scan_en]

# Boundary drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set fabric_clock [at_mean_arrival hclk]

# Every port takes 40% of the shift period outside the block
set shift_budget 4000

# Core clock: scan chains 1 to 15, south corners
set core_chains {1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}
set core_scan_in [get_ports [lmap bit $core_chains {format {scan_in[%d]} $bit}]]
set core_scan_out [get_ports [lmap bit $core_chains {format {scan_out[%d]} $bit}]]
set_input_delay {*}$core_clock -max $shift_budget $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max $shift_budget $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out

# Core clock: functional ports, which the registers drive and sample between shifts
set core_inputs [get_ports {event_valid event_data[*] depart_valid depart_data[*] pause[*] grant_credit}]
set core_outputs [get_ports {event_ready grant_valid grant_data[*]}]
set_input_delay {*}$core_clock -max $shift_budget $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max $shift_budget $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# Fabric clock: scan chain 0, south corner
set_input_delay {*}$fabric_clock -max $shift_budget [get_ports {scan_in[0]}]
set_input_delay {*}$fabric_clock -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$fabric_clock -max $shift_budget [get_ports {scan_out[0]}]
set_output_delay {*}$fabric_clock -min 0 [get_ports {scan_out[0]}]

# Fabric clock: AHB-Lite slave, west edge
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_input_delay {*}$fabric_clock -max $shift_budget $ahb_inputs
set_input_delay {*}$fabric_clock -min 0 $ahb_inputs
set_output_delay {*}$fabric_clock -max $shift_budget $ahb_outputs
set_output_delay {*}$fabric_clock -min 0 $ahb_outputs

# Crossing between the core and fabric clocks
# The clocks stay unrelated while shifting, and no chain crosses between them. The functional bound of one core
# cycle is kept on the handshake's wires.
set_max_delay 840 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# Unrelated clocks have no hold relation, so the bound above replaces the hold check.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# The same bound holds towards the core.
set_max_delay 840 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# Unrelated clocks have no hold relation, so the bound above replaces the hold check.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# Asynchronous resets
# Assertion is asynchronous and release passes two synchronizer flops, so only the wire from the west edge
# counts. One core period bounds it.
set_max_delay 840 -ignore_clock_latency -from [get_ports {rst_n hresetn}]
# The synchronizers' release edge is their own, so the raw input has no hold relation.
set_false_path -hold -from [get_ports {rst_n hresetn}]
