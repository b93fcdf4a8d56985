# Clock-pin slew of a routed database at one corner: the slew at every
# register's and macro's clock pin, worst first, in SLEW_REPORT. The session
# reads that corner's libraries alone (SLEW_LIBS), so nothing of another
# corner enters it, and the functional constraints on the extracted wires.
# With SLEW_LIMIT_PS set, a pin above it fails the step once the report is
# written, and a report with no clock pin fails too.

source [file join [file dirname [info script]] util.tcl]
set_thread_count $::env(THREADS)

foreach lib $::env(SLEW_LIBS) {
    read_liberty $lib
}
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES) -for_timing

set ::clock_tree_built 1
tee -variable messages [list read_sdc $::env(FUNC_SDC)]
if {[regexp {WARNING STA-|ERROR} $messages]} {
    error "the constraints name objects that the design lacks: $messages"
}
set_propagated_clock [all_clocks]

# Worst of rise and fall at each clock pin, in ps
set rows {}
foreach pin [get_pins -of_objects [all_registers] -filter "is_register_clock==1"] {
    set slew [get_property $pin slew_max]
    if {$slew eq ""} {
        error "no slew at [get_full_name $pin]"
    }
    set name [get_full_name $pin]
    set net [[[$block findITerm $name] getNet] getName]
    lappend rows [list [expr {double($slew)}] $name $net]
}
if {![llength $rows]} {
    error "no clock pin was found"
}
set rows [lsort -real -decreasing -index 0 $rows]
set out [open $::env(SLEW_REPORT) w]
puts $out "# clock-pin slew in ps at $::env(SLEW_CORNER), worst first: slew pin net"
set over 0
foreach row $rows {
    lassign $row slew name net
    puts $out [format "%.2f %s %s" $slew $name $net]
    if {[info exists ::env(SLEW_LIMIT_PS)] && $slew > $::env(SLEW_LIMIT_PS)} {
        incr over
    }
}
close $out
puts [format "clock_slew: %d clock pins at %s, worst %.2f ps at %s" [llength $rows] $::env(SLEW_CORNER) \
    [lindex $rows 0 0] [lindex $rows 0 1]]
if {$over} {
    error "$over clock pins above $::env(SLEW_LIMIT_PS) ps at $::env(SLEW_CORNER), see $::env(SLEW_REPORT)"
}
