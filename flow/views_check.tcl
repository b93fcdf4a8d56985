# Hand-off views read back by OpenROAD, in a session that wrote none of them

set design $::env(DESIGN)
set views_dir $::env(VIEWS_DIR)
set faults {}

# Netlist, linked to the kit's cells and the SRAM
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_verilog $views_dir/$design.v
link_design $design
set ports [lmap port [get_ports *] { get_full_name $port }]
puts "views: netlist $design.v, [llength $ports] ports"

# Parasitics. A driver may go without only where its net has no load, as
# the unused outputs of tie cells and adders do.
foreach spef $::env(VIEW_SPEFS) {
    read_spef $views_dir/$spef
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    set counts [regexp -all -inline {Found ([0-9]+) (?:partially )?unannotated drivers} $annotation]
    if {[llength $counts] != 4} {
        error "report_parasitic_annotation gave no counts that this script reads:\n$annotation"
    }
    lassign [lmap {line count} $counts { set count }] unannotated partial
    set listed [lmap line [split $annotation \n] {
        if {![regexp {^ (\S+)$} $line -> pin]} continue
        set pin
    }]
    if {[llength $listed] != $unannotated + $partial} {
        error "report_parasitic_annotation lists [llength $listed] drivers for $unannotated and $partial counted"
    }
    set loaded 0
    foreach name $listed {
        set net [get_nets -quiet -of_objects [get_pins $name]]
        if {$net ne "" && [llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
            lappend faults "$spef: $name drives a load and has no parasitics"
            incr loaded
        }
    }
    if {$partial} {
        lappend faults "$spef: $partial drivers only partly annotated"
    }
    puts "views: parasitics $spef, $unannotated drivers without wires, $loaded of them with a load"
}

# Abstract: a block with every port of the netlist and both supplies
read_lef $views_dir/$design.lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    error "$design.lef has no macro $design"
}
if {[$master getType] ne "BLOCK"} {
    lappend faults "$design.lef: class [$master getType], not BLOCK"
}
set pins {}
foreach mterm [$master getMTerms] {
    dict set pins [$mterm getName] [$mterm getSigType]
}
foreach port $ports {
    if {![dict exists $pins $port]} {
        lappend faults "$design.lef: no pin $port"
    }
}
foreach {supply type} {VDD POWER VSS GROUND} {
    if {![dict exists $pins $supply] || [dict get $pins $supply] ne $type} {
        lappend faults "$design.lef: no $type pin $supply"
    }
}
set size [lmap dbu [list [$master getWidth] [$master getHeight]] { ord::dbu_to_microns $dbu }]
puts "views: abstract $design.lef, [dict size $pins] pins, [join $size { by }] um"

# Timing models: one cell each, with every port of the netlist and some arcs
foreach model $::env(VIEW_MODELS) {
    read_liberty $views_dir/$model
    set library [file rootname $model]
    set cell [get_lib_cells -quiet $library/$design]
    if {$cell eq ""} {
        lappend faults "$model: no cell $design in library $library"
        continue
    }
    set missing [lmap port $ports {
        if {[get_lib_pins -quiet $library/$design/$port] ne ""} continue
        set port
    }]
    if {[llength $missing]} {
        lappend faults "$model: [llength $missing] ports missing, first [lrange $missing 0 2]"
    }
    set arcs [llength [$cell timing_arc_sets]]
    if {$arcs == 0} {
        lappend faults "$model: no timing arcs"
    }
    puts "views: model $model, $arcs arc sets"
}

if {[llength $faults]} {
    error "[llength $faults] faults in the views:\n[join $faults \n]"
}
puts "views: every view read back"
