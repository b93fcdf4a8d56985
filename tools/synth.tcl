# Synthesis of rce with gatesyn (run by tools.mk, settings from flow/config.mk)

set out $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

# Libraries: the first sets the units, the macros come last
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}

# On the updated kit its banned masters join the list, which is given once
set dont_use $::env(DONT_USE_CELLS)
if {[info exists ::env(BANNED_CELLS)]} {
    set in [open $::env(BANNED_CELLS)]
    foreach line [split [read $in] \n] {
        if {[llength $line]} {
            lappend dont_use [lindex $line 0]
        }
    }
    close $in
}
set_dont_use $dont_use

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
