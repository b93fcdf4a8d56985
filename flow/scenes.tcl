# Session set-up of the stages from the clock tree on: both modes at SS and FF

source [file join [file dirname [info script]] util.tcl]

set_thread_count $::env(THREADS)

# Libraries of both corners. The SRAM has a typical view only, so the same
# file serves both.
foreach lib [concat $::env(SLOW_LIBS) $::env(FAST_LIBS)] {
    read_liberty $lib
}
read_db $::env(STAGE_INPUT)

# Constraints of both modes. Before the tree ::clock_tree_built is 0 and the
# port budgets count from the ideal clock edge; from the tree on they count
# from the mean arrival at the registers.
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 1
}
foreach mode {func shift} {
    set_mode $mode
}
set_mode func
define_scene func_ss -mode func -liberty $::env(SLOW_LIBS)
define_scene func_ff -mode func -liberty $::env(FAST_LIBS)
define_scene shift_ss -mode shift -liberty $::env(SLOW_LIBS)
define_scene shift_ff -mode shift -liberty $::env(FAST_LIBS)
# A constraint that names nothing stops the stage. Two warnings are not about
# the constraints: every command of a mode with two scenes gets STA-1556, and
# the fast views' extra arcs of a few cells get STA-1122 when the timing graph
# is first built, as port budgets after the tree build it.
proc read_mode_constraints {} {
    foreach mode {func shift} {
        tee -variable messages [list read_sdc -mode $mode $::env([string toupper $mode]_SDC)]
        if {[regexp {WARNING STA-(?!1556|1122)|ERROR} $messages]} {
            error "the $mode constraints name objects that the design lacks: $messages"
        }
    }
}
# The port budgets count from the register nearest the mean arrival, which is
# found as the constraints are read, so the wires are estimated first
source $::env(RC_SCRIPT)
estimate_parasitics -placement
read_mode_constraints
set scenes {func_ss func_ff shift_ss shift_ff}

# scan_en is held by case analysis in both modes, so repairs see its tree as
# quiet and buffer_ports passes its port by. It does switch, between the
# modes, and sign-off holds its pins to the slew limit. Such steps run with the
# case analysis lifted, and the constraints are read again after them.
proc with_scan_enable_free {body} {
    foreach mode {func shift} {
        set_mode $mode
        unset_case_analysis [get_ports scan_en]
    }
    set_mode func
    uplevel 1 $body
    read_mode_constraints
}

set_dont_use [flow_dont_use]

# Settings that only the router's own commands reach
source $::env(LAYOUT_HOOKS)
layout_no_crosstalk_repair
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir

# Worst setup and hold slack of each scene and path group, and the failing
# total, in ps
proc report_scene_timing {file} {
    set out [open $file w]
    foreach scene $::scenes {
        foreach {check delay} {setup max hold min} {
            tee -quiet -variable text [list report_checks -scenes $scene -path_delay $delay -format end \
                -group_path_count 1000000 -digits 1]
            set figures {}
            set group ""
            foreach line [split $text \n] {
                if {[regexp {group (.+)$} $line -> group]} {
                    set group [string map {" " _} $group]
                    dict set figures $group [list "" 0.0 0]
                }
                if {[regexp {(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> slack]} {
                    lassign [dict get $figures $group] worst total failing
                    if {$worst eq "" || $slack < $worst} {
                        set worst $slack
                    }
                    if {$slack < 0} {
                        set total [expr {$total + $slack}]
                        incr failing
                    }
                    dict set figures $group [list $worst $total $failing]
                }
            }
            dict for {group values} $figures {
                lassign $values worst total failing
                puts $out [format "%s %s %s worst_ps %s total_ps %.1f failing %d" $scene $check $group $worst $total $failing]
            }
        }
    }
    close $out
}

# Worst paths of each scene, for reading
proc report_scene_paths {prefix} {
    foreach scene $::scenes {
        report_checks -scenes $scene -path_delay max -group_path_count 3 -fields {fanout capacitance slew} \
            -digits 1 > ${prefix}_${scene}_setup.txt
        report_checks -scenes $scene -path_delay min -group_path_count 3 -fields {fanout capacitance slew} \
            -digits 1 > ${prefix}_${scene}_hold.txt
    }
}
