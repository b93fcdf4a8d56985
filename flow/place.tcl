# Global placement and electrical repair

source [file join [file dirname [info script]] setup.tcl]

# The pass-through flops go first, in bit order, each in the row of its pins:
# stage one in the west strip from its west end, stage two in the east strip
# from its east end. They stay put from here on.
set figures [read_figures $::env(FLOORPLAN_REPORT)]
set in_heights [lmap bterm [passthru_in_ports] { um [[$bterm getBBox] yCenter] }]
set out_heights [lmap bterm [passthru_out_ports] { um [[$bterm getBBox] yCenter] }]
place_in_strip [passthru_flops 1] $in_heights [dict get $figures west_strip_um] west
place_in_strip [passthru_flops 2] $out_heights [dict get $figures east_strip_um] east

global_placement -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

# scan_en is held by case analysis in the functional constraints, so its
# buffer tree needs -case_ports
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

report_stage_timing $stage_dir/timing.txt
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $stage_dir/paths.txt

save_stage
