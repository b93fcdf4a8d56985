# Power grid: M1 and M2 rails, straps on M8 and M9, via stacks to the rails and
# to the macros' M4 supply stripes

source [file join [file dirname [info script]] setup.tcl]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Sizes and places from the floorplan, which made room for the M8 straps
set figures [read_figures $::env(FLOORPLAN_REPORT)]
set width [dict get $figures strap_width_um]
set m9_pitch [dict get $figures m9_pitch_um]
set m8_pitch [dict get $figures m8_pitch_um]
lassign [dict get $figures m8_rail_strap_um] rail_width m8_offset
lassign [dict get $figures corridor_um] corridor_lx corridor_ly corridor_ux corridor_uy
set core_ly [lindex [dict get $figures core_um] 1]

# The corridor between the macro rows holds one strap of each net, as wide as
# M8 allows
set corridor_height [expr {$corridor_uy - $corridor_ly}]
set corridor_width [expr {min(2.0, $corridor_height / 3)}]
set corridor_gap [expr {($corridor_height - 2 * $corridor_width) / 3}]

define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width $width -spacing [expr {$m9_pitch / 2 - $width}] -pitch $m9_pitch -offset [expr {$m9_pitch / 4}]
add_pdn_stripe -grid core -layer M8 -width $rail_width -spacing [expr {$m8_pitch / 2 - $rail_width}] -pitch $m8_pitch \
    -offset [expr {$m8_offset - $rail_width / 2}]
add_pdn_stripe -grid core -layer M8 -width $corridor_width -spacing $corridor_gap -pitch [expr {$corridor_uy - $corridor_ly}] \
    -offset [expr {$corridor_ly - $core_ly + $corridor_gap}] -number_of_straps 1
add_pdn_connect -grid core -layers {M1 M2}
# Stacks from the rails keep to two columns of cuts, so that each closes as few
# vertical signal tracks as it can; the cut pitch keeps V6 and V8 apart
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $::env(STACK_CUT_PITCH) -max_columns 2
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $::env(STACK_CUT_PITCH)

# Over the macros M8 straps join the M9 straps, and stacks from the M9 straps
# reach the macros' M4 stripes, which the floorplan put on M6 tracks
define_pdn_grid -name macros -macro -cells $::env(MACRO_MASTER) -voltage_domains CORE -halo $::env(MACRO_HALO)
add_pdn_stripe -grid macros -layer M8 -width $width -spacing [expr {$m8_pitch / 2 - $width}] -pitch $m8_pitch \
    -offset [expr {$m8_offset + $m8_pitch / 4 - $width / 2}]
add_pdn_connect -grid macros -layers {M8 M9} -cut_pitch $::env(STACK_CUT_PITCH)
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch $::env(STACK_CUT_PITCH) -max_columns 2

pdngen

set report [open $stage_dir/pdn.txt w]
puts $report [format "strap_width_um %.3f" $width]
puts $report [format "m9_pitch_um %.3f" $m9_pitch]
puts $report [format "m8_pitch_um %.3f" $m8_pitch]
puts $report [format "m8_rail_width_um %.3f" $rail_width]
puts $report [format "m8_corridor_width_um %.3f" $corridor_width]
close $report

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $stage_dir/$net.errors
}

save_stage
