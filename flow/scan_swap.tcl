# Scan: every flop becomes its scan twin, its enable on scan_en

source [file join [file dirname [info script]] setup.tcl]

# Twins by drive strength: DFFHQNxN to SDFHxN, DFFLQNxN to SDFLxN
proc scan_twin {master} {
    if {![regexp {^DFF([HL])QNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} [$master getName] -> edge drive suffix]} {
        return ""
    }
    set name SDF${edge}x${drive}_$suffix
    set twin [[ord::get_db] findMaster $name]
    if {$twin eq "NULL"} {
        error "no scan twin $name for [$master getName]"
    }
    return $twin
}

set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
    set scan_en [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_en
}

# A new instance takes the flop's place and nets, then its name
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    if {![is_flop $inst]} continue
    set twin [scan_twin [$inst getMaster]]
    if {$twin eq ""} {
        if {![string match SDF* [[$inst getMaster] getName]]} {
            lappend kept [$inst getName]
        }
        continue
    }
    set name [$inst getName]
    set scan [odb::dbInst_create $block $twin ${name}__scan]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        [$scan findITerm [[$iterm getMTerm] getName]] connect $net
    }
    [$scan findITerm SE] connect $scan_en
    $scan setOrient [$inst getOrient]
    $scan setLocation {*}[$inst getLocation]
    $scan setPlacementStatus [$inst getPlacementStatus]
    set group [$inst getGroup]
    if {$group ne "NULL"} {
        $group addInst $scan
    }
    odb::dbInst_destroy $inst
    $scan rename $name
    incr swapped
}
if {[llength $kept]} {
    error "flops without a scan twin: [lrange $kept 0 9]"
}
global_connect

# Every clock gate's test enable is scan_en too
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test [$inst findITerm SE]
    if {[$test getNet] eq "NULL" || [[$test getNet] getName] ne "scan_en"} {
        puts "clock gate [$inst getName] has its test enable on [[$test getNet] getName]"
    }
}

set report [open $stage_dir/scan_swap.txt w]
puts $report "swapped $swapped"
close $report

save_stage
