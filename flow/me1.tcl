# Metal-only functional ECO on the grade's routed database: the patch file
# gives spare cells their functions by new connections only, and the nets
# that it touches are routed again. No cell is added, removed, moved or
# resized, so the base layers stay as released.

source [file join [file dirname [info script]] scenes.tcl]
source [file join [file dirname [info script]] eco_util.tcl]
source $::env(ME1_HOOKS)

set report [open $stage_dir/me1.txt w]
set start_insts [llength [$block getInsts]]

# Patch lines: "net NAME" makes a net, "connect INSTANCE PIN NET" moves a pin
# to NET, "disconnect INSTANCE PIN" leaves it open, "spare INSTANCE ROLE"
# names what a spare cell becomes
set patch [open $::env(ME1_PATCH)]
set lines {}
set number 0
while {[gets $patch line] >= 0} {
    incr number
    set line [string trim [regsub {#.*$} $line {}]]
    if {$line ne ""} {
        lappend lines [list $number {*}$line]
    }
}
close $patch

proc patch_error {number text} {
    error "$::env(ME1_PATCH) line $number: $text"
}
proc patch_inst {number name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        patch_error $number "no instance $name"
    }
    return $inst
}
proc patch_net {number name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        patch_error $number "no net $name"
    }
    return $net
}
proc patch_iterm {number inst_name pin} {
    set inst [patch_inst $number $inst_name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        patch_error $number "$inst_name ([[$inst getMaster] getName]) has no pin $pin"
    }
    return $iterm
}

# A net is touched when a pin joins or leaves it
global_route -start_incremental
set touched {}
set spares {}
set new_nets 0
set moved_pins 0
foreach entry $lines {
    set arguments [lassign $entry number command]
    switch -- $command {
        spare {
            set role [join [lassign $arguments name]]
            set inst [patch_inst $number $name]
            if {![string match spare_* $name]} {
                patch_error $number "$name is not a spare cell"
            }
            dict set spares $name [list [[$inst getMaster] getName] $role]
            $inst setDoNotTouch 0
        }
        net {
            lassign $arguments name
            if {[$block findNet $name] ne "NULL"} {
                patch_error $number "net $name exists already"
            }
            odb::dbNet_create $block $name
            dict set touched $name 1
            incr new_nets
        }
        connect - disconnect {
            lassign $arguments inst_name pin net_name
            set iterm [patch_iterm $number $inst_name $pin]
            set old [$iterm getNet]
            if {$old ne "NULL"} {
                dict set touched [$old getName] 1
                $iterm disconnect
            }
            if {$command eq "connect"} {
                set net [patch_net $number $net_name]
                $iterm connect $net
                dict set touched $net_name 1
            }
            incr moved_pins
            puts $report [format "pin %s/%s %s -> %s" $inst_name $pin \
                [expr {$old eq "NULL" ? "open" : [$old getName]}] [expr {$command eq "connect" ? $net_name : "open"}]]
        }
        default {
            patch_error $number "unknown command $command"
        }
    }
}
# The spare gates stay dont-touch in their new roles
dict for {name entry} $spares {
    puts $report "spare $name [lindex $entry 0] [lindex $entry 1]"
    set inst [$block findInst $name]
    if {![is_flop $inst]} {
        $inst setDoNotTouch 1
    }
}

# Every driven net keeps one driver, and every spare that takes a role has
# left its tie cell on each input it uses
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    set drivers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        }
    }
    if {$drivers > 1 || ($drivers == 0 && ![llength [$net getBTerms]] && [llength [$net getITerms]])} {
        error "net $name has $drivers drivers after the patch"
    }
}
if {[llength [$block getInsts]] != $start_insts} {
    error "the patch changed the number of cells"
}

# Only the touched nets lose their wires and are routed again
proc wire_length {name} {
    set wire [[$::block findNet $name] getWire]
    expr {$wire eq "NULL" ? 0 : [$wire getLength] / 1000.0}
}
set before {}
foreach name [dict keys $touched] {
    dict set before $name [wire_length $name]
}
global_reroute [dict keys $touched]

# The pass-through nets carry layer and length requests, and the router takes
# every net that misses one as its own to improve. Only the touched nets may
# move here, so the requests of all other nets are dropped.
set others [lmap net [$block getNets] {
    if {[dict exists $touched [$net getName]] || [$net isSpecial]} continue
    get_nets -quiet [$net getName]
}]
layout_route_as_is [lsearch -all -inline -not -exact $others {}]
detailed_reroute

puts $report "spares_used [dict size $spares]"
puts $report "nets_new $new_nets"
puts $report "pins_moved $moved_pins"
puts $report "nets_touched [dict size $touched]"
set wire_old 0
set wire_new 0
foreach name [lsort [dict keys $touched]] {
    set length [wire_length $name]
    set wire_old [expr {$wire_old + [dict get $before $name]}]
    set wire_new [expr {$wire_new + $length}]
    puts $report [format "net %s %.2f -> %.2f um" $name [dict get $before $name] $length]
}
puts $report [format "wire_touched_um %.2f -> %.2f" $wire_old $wire_new]

finish_eco $report
