# Synthesis of rce with gatesyn (run by tools.mk, settings from flow/config.mk)

set out $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

# Libraries: the first sets the units, the macros come last
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
set_dont_use $::env(DONT_USE_CELLS)

# Registers stay as written so that the reset and scan checks can follow them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {core_rst_n dp_rst_n}

read_rtl -top $::env(DESIGN) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages

write_netlist $out/$::env(DESIGN).v
report_results > $out/results.txt
report_cell_usage -flat > $out/cell_usage.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate > $out/estimate.txt
