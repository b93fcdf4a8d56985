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

# Spare cells, where the settings ask for them: groups spread over each unit's
# registers, split west to east, each with its own tie cell on every input.
# Spare flops take the unit's clock and scan_en, and the stitch stage puts
# them in the chains. The detailed placement legalizes them with the rest.
if {[info exists ::env(SPARE_GROUPS)]} {
    set spare_report [open $stage_dir/spares.txt w]
    set scan_en [$block findNet scan_en]
    set group_index 0
    foreach entry $::env(SPARE_GROUPS) {
        lassign [split $entry :] unit count
        set flops [lsort -command {apply {{a b} {
            expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
        }}} [lsearch -all -inline -glob [lmap inst [$block getInsts] {
            expr {[is_flop $inst] && [string match $unit.* [$inst getName]] ? $inst : ""}
        }] ?*]]
        if {[llength $flops] < $count} {
            error "spare cells: $unit has [llength $flops] registers for $count groups"
        }
        set clock_net [[[lindex $flops 0] findITerm CLK] getNet]
        set clock_port [clock_source_port $clock_net]
        set clock_net [[$block findBTerm $clock_port] getNet]
        set size [expr {[llength $flops] / $count}]
        for {set part 0} {$part < $count} {incr part} {
            set members [lrange $flops [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
            set x 0
            set y 0
            foreach inst $members {
                lassign [$inst getLocation] fx fy
                set x [expr {$x + $fx}]
                set y [expr {$y + $fy}]
            }
            set x [expr {$x / [llength $members]}]
            set y [expr {$y / [llength $members]}]
            set prefix spare_${group_index}
            set tie [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SPARE_TIE)] ${prefix}_tie]
            set tie_net [odb::dbNet_create $block ${prefix}_tie_low]
            [$tie findITerm L] connect $tie_net
            set cells [list $tie]
            set index 0
            foreach {master number} $::env(SPARE_CELLS) {
                for {set copy 0} {$copy < $number} {incr copy} {
                    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_$index]
                    incr index
                    foreach iterm [$inst getITerms] {
                        set mterm [$iterm getMTerm]
                        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
                        switch -- [$mterm getName] {
                            CLK { $iterm connect $clock_net }
                            SE { $iterm connect $scan_en }
                            SI { }
                            default { $iterm connect $tie_net }
                        }
                    }
                    lappend cells $inst
                }
            }
            # The flops stay free, since the stitch stage and the tree builder
            # connect them and neither may touch a dont_touch cell
            foreach inst $cells {
                $inst setLocation [expr {int($x)}] [expr {int($y)}]
                $inst setPlacementStatus PLACED
                if {![is_flop $inst]} {
                    $inst setDoNotTouch 1
                }
            }
            puts $spare_report [format "group %d %s %s cells %d at %.1f %.1f" $group_index $unit $clock_port \
                [llength $cells] [um $x] [um $y]]
            incr group_index
        }
    }
    close $spare_report
    global_connect
}

# scan_en is held by case analysis in the functional constraints, so its
# buffer tree needs -case_ports
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

report_stage_timing $stage_dir/timing.txt
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $stage_dir/paths.txt

save_stage
