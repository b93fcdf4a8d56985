# rce, functional mode of the 900 MHz grade (ps, fF)

# Clocks
create_clock -name core_clk -period 1111 [get_ports core_clk]
create_clock -name dp_clk -period 1000 [get_ports dp_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have a typical view only, so they carry twice the cells' derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set dp_edge [at_mean_arrival dp_clk]

# core_clk: header link, west edge
set_input_delay {*}$core_edge -max 500 [get_ports {hdr_valid hdr_data[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {hdr_valid hdr_data[*]}]
set_output_delay {*}$core_edge -max 500 [get_ports hdr_ready]
set_output_delay {*}$core_edge -min 0 [get_ports hdr_ready]

# core_clk: grant and acknowledgment links, north edge
set_input_delay {*}$core_edge -max 650 [get_ports {gnt_ready ack_ready}]
set_input_delay {*}$core_edge -min 0 [get_ports {gnt_ready ack_ready}]
set_output_delay {*}$core_edge -max 650 [get_ports {gnt_valid gnt_data[*] ack_valid ack_data[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {gnt_valid gnt_data[*] ack_valid ack_data[*]}]

# core_clk: scan chains 0 to 15 and the enable
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_edge -max 500 [get_ports [concat scan_en $core_scan_in]]
set_input_delay {*}$core_edge -min 0 [get_ports [concat scan_en $core_scan_in]]
set_output_delay {*}$core_edge -max 650 [get_ports $core_scan_out]
set_output_delay {*}$core_edge -min 0 [get_ports $core_scan_out]

# dp_clk: pass-through, west to east
set_input_delay {*}$dp_edge -max 400 [get_ports {pt_in_data[*] pt_in_side[*]}]
set_input_delay {*}$dp_edge -min 0 [get_ports {pt_in_data[*] pt_in_side[*]}]
set_output_delay {*}$dp_edge -max 450 [get_ports {pt_out_data[*] pt_out_side[*]}]
set_output_delay {*}$dp_edge -min 0 [get_ports {pt_out_data[*] pt_out_side[*]}]

# dp_clk: scan chains 16 and 17
set_input_delay {*}$dp_edge -max 500 [get_ports {scan_in[16] scan_in[17]}]
set_input_delay {*}$dp_edge -min 0 [get_ports {scan_in[16] scan_in[17]}]
set_output_delay {*}$dp_edge -max 650 [get_ports {scan_out[16] scan_out[17]}]
set_output_delay {*}$dp_edge -min 0 [get_ports {scan_out[16] scan_out[17]}]

# Resets
set_input_delay {*}$core_edge -max 500 [get_ports core_rst_n]
set_input_delay {*}$core_edge -min 0 [get_ports core_rst_n]
set_input_delay {*}$dp_edge -max 500 [get_ports dp_rst_n]
set_input_delay {*}$dp_edge -min 0 [get_ports dp_rst_n]
# core_rst_n is asynchronous and enters a two-flop synchronizer on core_clk, so
# its delay is bounded to one period in place of a setup check
set_max_delay 1111 -ignore_clock_latency -from [get_ports core_rst_n]
# The synchronizer takes the reset edge in either cycle, so there is no hold check
set_false_path -hold -from [get_ports core_rst_n]
# dp_rst_n is asynchronous and enters a two-flop synchronizer on dp_clk, so its
# delay is bounded to one period in place of a setup check
set_max_delay 1000 -ignore_clock_latency -from [get_ports dp_rst_n]
# The synchronizer takes the reset edge in either cycle, so there is no hold check
set_false_path -hold -from [get_ports dp_rst_n]
