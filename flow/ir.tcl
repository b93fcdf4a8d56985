# Static drop of the grid on the placed floorplan, at the typical corner,
# fed at the bumps: points along the M9 straps under each bump pad

source [file join [file dirname [info script]] setup.tcl]

# The platform leaves M8 and M9 without resistance
set_layer_rc -layer M8 -resistance $::env(TOP_LAYER_RES)
set_layer_rc -layer M9 -resistance $::env(TOP_LAYER_RES)
estimate_parasitics -placement
set_power_activity -input -activity $::env(INPUT_ACTIVITY)
report_power > $stage_dir/power.txt

# Bumps of each supply on a square grid centred on the die, the other supply's
# grid shifted by half a pitch both ways
set die [$block getDieArea]
set die_w [um [$die dx]]
set die_h [um [$die dy]]
set pitch $::env(BUMP_PITCH)
set pad $::env(BUMP_PAD)
proc bump_centres {length pitch shift} {
    set count [expr {int(floor($length / $pitch)) + 1}]
    set first [expr {($length - ($count - 1) * $pitch) / 2 + $shift}]
    set centres {}
    for {set i -1} {$i <= $count} {incr i} {
        set at [expr {$first + $i * $pitch}]
        if {$at > 0 && $at < $length} {
            lappend centres $at
        }
    }
    return $centres
}

set volts(VDD) $::env(SUPPLY_VOLTS)
set volts(VSS) 0.0
set summary [open $stage_dir/ir.txt w]
set sources [open $stage_dir/sources.toml w]
foreach net {VDD VSS} shift {0 0.5} {
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend straps [list [um [$box xMin]] [um [$box xMax]]]
            }
        }
    }
    set points {}
    foreach x [bump_centres $die_w $pitch [expr {$shift * $pitch}]] {
        foreach y [bump_centres $die_h $pitch [expr {$shift * $pitch}]] {
            foreach strap [lsort -unique $straps] {
                lassign $strap x1 x2
                set middle [expr {($x1 + $x2) / 2}]
                if {$middle < $x - $pad / 2 || $middle > $x + $pad / 2} continue
                for {set k 0} {$k < 4} {incr k} {
                    set at [expr {$y - $pad / 2 + ($k + 0.5) * $pad / 4}]
                    if {$at > 0 && $at < $die_h} {
                        lappend points [list $middle $at]
                    }
                }
            }
        }
    }
    set file $stage_dir/$net.vsrc
    set out [open $file w]
    foreach point $points {
        puts $out [format "%.3f,%.3f,%.3f,%.3f" {*}$point [expr {$x2 - $x1}] $volts($net)]
    }
    close $out
    puts $sources "sources.$net = \[[join [lmap point $points { format {["M9", %.3f, %.3f]} {*}$point }] {, }]\]"

    tee -variable text [list analyze_power_grid -net $net -vsrc $file -voltage_file $stage_dir/$net.voltage.csv]
    if {![regexp {Worstcase IR drop: ([-0-9.e]+) V} $text -> drop]} {
        error "no worst drop in the report for $net"
    }
    set drop_pct($net) [expr {100 * $drop / $::env(SUPPLY_VOLTS)}]
    puts $summary [format "%s feed_points %d drop_mv %.2f drop_pct %.3f" $net [llength $points] [expr {$drop * 1000}] $drop_pct($net)]

    # Worst pin
    set in [open $stage_dir/$net.voltage.csv]
    gets $in
    set worst {}
    while {[gets $in line] >= 0} {
        lassign [split $line ,] inst term layer x y pin_volts
        set pin_drop [expr {abs($volts($net) - $pin_volts)}]
        if {$worst eq "" || $pin_drop > [lindex $worst 0]} {
            set worst [list $pin_drop $x $y $inst/$term]
        }
    }
    close $in
    if {$worst eq ""} {
        error "no pin voltages for $net"
    }
    puts $summary [format "%s worst_pin_mv %.2f at %.1f %.1f %s" $net [expr {1000 * [lindex $worst 0]}] {*}[lrange $worst 1 end]]
}
close $sources
close $summary

# A net over the limit fails the stage. Its figures are kept under another
# name, so that make runs the stage again.
foreach net {VDD VSS} {
    if {$drop_pct($net) > $::env(IR_DROP_MAX_PCT)} {
        file rename -force $stage_dir/ir.txt $stage_dir/ir_failed.txt
        error [format "%s drops %.2f %%, over the %s %% limit" $net $drop_pct($net) $::env(IR_DROP_MAX_PCT)]
    }
}
