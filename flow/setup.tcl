# Session set-up shared by every stage

source [file join [file dirname [info script]] util.tcl]

set_thread_count $::env(THREADS)

# Design
# A stage may take other views than the slow ones (STAGE_LIBS)
set libs [expr {[info exists ::env(STAGE_LIBS)] ? $::env(STAGE_LIBS) : $::env(SLOW_LIBS)}]
foreach lib $libs {
    read_liberty $lib
}
if {[string match *.odb $::env(STAGE_INPUT)]} {
    read_db $::env(STAGE_INPUT)
} else {
    foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    read_verilog $::env(STAGE_INPUT)
    link_design $::env(DESIGN)
}

# Constraints and wires. A constraint that names nothing stops the stage.
tee -variable sdc_messages [list read_sdc $::env(FLOW_SDC)]
if {[regexp {WARNING STA-|ERROR} $sdc_messages]} {
    error "the constraints name objects that the design lacks"
}
source $::env(RC_SCRIPT)
set_dont_use [flow_dont_use]

set block [ord::get_db_block]
if {[llength [$block getTrackGrids]]} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir
