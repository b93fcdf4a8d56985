# Detailed placement

source [file join [file dirname [info script]] setup.tcl]

# Legalizing moves the repair buffers that global placement left between
# rows, so the repairs run again on legal places
detailed_placement
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage_timing $stage_dir/timing.txt
foreach clock {core_clk dp_clk} {
    report_checks -path_delay max -path_group $clock -group_path_count 30 -endpoint_path_count 1 \
        -format summary -digits 1 > $stage_dir/worst_$clock.txt
    report_checks -path_delay max -path_group $clock -group_path_count 3 -fields {fanout capacitance slew} \
        -digits 1 > $stage_dir/paths_$clock.txt
}
report_design_area > $stage_dir/area.txt

check_constraints $stage_dir/check_setup.txt
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $stage_dir/$net.errors
}

save_stage
write_verilog $stage_dir/$::env(DESIGN).v

# A copy without the scan outputs is what the equivalence check compares
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog -remove_cells [list $::env(TAP_CELL)] $stage_dir/$::env(DESIGN)_equiv.v
