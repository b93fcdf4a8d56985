# Static drop of the grid at the typical corner, fed at the bumps: points
# along the M9 straps under each bump pad. On a placed database the wires are
# estimated, on a routed one extracted with the flow's rules, which the
# kit-update ECO raises.

source [file join [file dirname [info script]] setup.tcl]

# The platform leaves M8 and M9 without resistance
set_layer_rc -layer M8 -resistance $::env(TOP_LAYER_RES)
set_layer_rc -layer M9 -resistance $::env(TOP_LAYER_RES)
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_parasitics -ext_model_file $::env(EXTRACTION_RULES) -for_timing
} else {
    estimate_parasitics -placement
}
set_power_activity -input -activity $::env(INPUT_ACTIVITY)
report_power > $stage_dir/power.txt

# Bump sites on a square lattice of half the bump pitch, centred on the die
# with an even number of columns and rows, so that the plan looks the same to
# both nets after a half turn. VDD takes the sites in even columns and rows,
# VSS those in odd ones, so each net's bumps are a pitch apart and the two
# arrays are offset by half a pitch both ways. A pad may overhang the die
# edge, and only the straps under it on the die are fed.
set die [$block getDieArea]
set die_w [um [$die dx]]
set die_h [um [$die dy]]
set pitch $::env(BUMP_PITCH)
set pad $::env(BUMP_PAD)
proc bump_centres {length pitch parity} {
    set count [expr {2 * round($length / $pitch)}]
    set step [expr {$pitch / 2.0}]
    set first [expr {($length - ($count - 1) * $step) / 2}]
    set centres {}
    for {set i $parity} {$i < $count} {incr i 2} {
        lappend centres [expr {$first + $i * $step}]
    }
    return $centres
}

set volts(VDD) $::env(SUPPLY_VOLTS)
set volts(VSS) 0.0
set summary [open $stage_dir/ir.txt w]
set sources [open $stage_dir/sources.toml w]
set bumps [open $stage_dir/bumps.txt w]
foreach net {VDD VSS} parity {0 1} {
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend straps [list [um [$box xMin]] [um [$box xMax]]]
            }
        }
    }
    set points {}
    set sites 0
    foreach x [bump_centres $die_w $pitch $parity] {
        foreach y [bump_centres $die_h $pitch $parity] {
            puts $bumps [format "%s %.2f %.2f" $net $x $y]
            incr sites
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
    puts $sources "power.sources.$net = \[[join [lmap point $points { format {["M9", %.3f, %.3f]} {*}$point }] {, }]\]"

    tee -variable text [list analyze_power_grid -net $net -vsrc $file -voltage_file $stage_dir/$net.voltage.csv]
    if {![regexp {Worstcase IR drop: ([-0-9.e]+) V} $text -> drop]} {
        error "no worst drop in the report for $net"
    }
    set drop_pct($net) [expr {100 * $drop / $::env(SUPPLY_VOLTS)}]
    puts $summary [format "%s bumps %d feed_points %d drop_mv %.2f drop_pct %.3f" $net $sites [llength $points] [expr {$drop * 1000}] $drop_pct($net)]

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
close $bumps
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
