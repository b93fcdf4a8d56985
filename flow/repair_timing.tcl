# Timing repair behind the clock trees, setup and hold at SS and FF in both modes

source [file join [file dirname [info script]] scenes.tcl]

set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
estimate_parasitics -placement

# Every port that switches gets a buffer of its own
with_scan_enable_free {
    buffer_ports
    repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
}
repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN)

# Hold is repaired with a margin for the routes and extraction to come. Every
# input port needs some: its budget of 0 ps outside counts from the mean
# arrival, and the 5% derates open about 35 ps between that and the late
# capture edge at SS.
repair_timing -hold -hold_margin $::env(REPAIR_HOLD_MARGIN)

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_scene_timing $stage_dir/timing.txt
report_scene_paths $stage_dir/paths
report_design_area > $stage_dir/area.txt

save_stage
