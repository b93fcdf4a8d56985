# rce, scan shift mode of the 900 MHz grade (ps, fF)

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name dp_clk -period 10000 [get_ports dp_clk]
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

# Every flop shifts through its scan input
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set dp_edge [at_mean_arrival dp_clk]

# Every port has 3000 ps outside the block in shift, on its functional clock
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set core_inputs [get_ports [concat core_rst_n scan_en hdr_valid {hdr_data[*]} gnt_ready ack_ready $core_scan_in]]
set core_outputs [get_ports [concat hdr_ready gnt_valid {gnt_data[*]} ack_valid {ack_data[*]} $core_scan_out]]
set dp_inputs [get_ports {dp_rst_n pt_in_data[*] pt_in_side[*] scan_in[16] scan_in[17]}]
set dp_outputs [get_ports {pt_out_data[*] pt_out_side[*] scan_out[16] scan_out[17]}]

# core_clk
set_input_delay {*}$core_edge -max 3000 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 3000 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# dp_clk
set_input_delay {*}$dp_edge -max 3000 $dp_inputs
set_input_delay {*}$dp_edge -min 0 $dp_inputs
set_output_delay {*}$dp_edge -max 3000 $dp_outputs
set_output_delay {*}$dp_edge -min 0 $dp_outputs

# Resets
# The tester holds both reset pins high from before shift starts until after
# it ends, and the synchronizers' first stages take scan data in this mode.
# Each pin keeps the functional mode's bound of one period and has no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {core_rst_n dp_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n dp_rst_n}]
