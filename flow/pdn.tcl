# Power grid: M1 and M2 rails, straps on M8 and M9, via stacks to the rails and
# to the macros' M4 supply stripes

source [file join [file dirname [info script]] setup.tcl]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set tech [ord::get_db_tech]
set m8_spacing [um [[$tech findLayer M8] getSpacing]]
set v8_cut [um [[$tech findLayer V8] getWidth]]
set core_ly [um [[$block getCoreArea] yMin]]
set figures [read_figures $::env(FLOORPLAN_REPORT)]
lassign [dict get $figures corridor_um] corridor_lx corridor_ly corridor_ux corridor_uy

# M8 straps in the rows run midway between neighbouring rails, one in every
# gap and the two nets in turn. The grid generator drops any stack whose
# footprint meets a shape on a layer that it passes, even one of its own net,
# so no strap may lie over a rail. Each keeps the M8 spacing from the stack
# pads on the rails either side, which are as tall as a V8 cut.
proc check_gap_strap {width step pad} {
    upvar m8_spacing spacing
    if {$width + $pad + 2 * $spacing > $step + 1e-6} {
        error "M8 straps of $width um don't fit between stack pads $step um apart"
    }
}
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set row_width $::env(M8_ROW_WIDTH)
check_gap_strap $row_width $row_height $v8_cut
set gaps_south [expr {int(floor(($corridor_ly - $core_ly - 1.5 * $row_height) / (2 * $row_height))) + 1}]
set north_row [expr {int(ceil(($corridor_uy - $core_ly) / $row_height))}]

# Where there are no rails nothing passes M8, so straps are packed at the M8
# spacing, each just under the 0.5 um from which M8 needs 0.5 um of space.
# Returns the first strap's offset and the number of pairs between two heights.
set packed_width $::env(M8_PACKED_WIDTH)
proc packed_straps {low high} {
    upvar packed_width width m8_spacing spacing
    set pairs [expr {int(floor(($high - $low + $spacing) / (2 * ($width + $spacing))))}]
    return [list [expr {$low + $width / 2}] $pairs]
}

# Corridor, clear of the last gap strap south of it and of the stack pads on
# the first rail and the upper macros' first stripe north of it
set corridor_low [expr {2 * $gaps_south * $row_height + $m8_spacing}]
set corridor_high [expr {min($north_row * $row_height - $v8_cut / 2, $corridor_uy - $core_ly) - $m8_spacing}]
lassign [packed_straps $corridor_low $corridor_high] corridor_offset corridor_pairs

# A band in the die margin ties the south ends of all M9 straps together.
# Without it the lower macro row and its channels are fed from the corridor alone.
lassign [packed_straps [expr {$m8_spacing - $core_ly}] [expr {-$v8_cut / 2 - $m8_spacing}]] band_offset band_pairs

# M9 straps, STRAPS_PER_PAD of each net under every bump pad, out to the die
# edge to reach the band
set m9_width $::env(M9_WIDTH)
set m9_pitch [expr {floor($::env(BUMP_PAD) / $::env(STRAPS_PER_PAD) / 0.08) * 0.08}]

# Core grid; strap offsets give the first strap's centre
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M8 -width $row_width -spacing [expr {$row_height - $row_width}] \
    -pitch [expr {2 * $row_height}] -offset [expr {$row_height / 2}] -number_of_straps $gaps_south
add_pdn_stripe -grid core -layer M8 -width $packed_width -spacing $m8_spacing \
    -pitch [expr {2 * ($packed_width + $m8_spacing)}] -offset $corridor_offset -number_of_straps $corridor_pairs
add_pdn_stripe -grid core -layer M8 -width $row_width -spacing [expr {$row_height - $row_width}] \
    -pitch [expr {2 * $row_height}] -offset [expr {($north_row + 0.5) * $row_height}]
add_pdn_stripe -grid core -layer M8 -width $packed_width -spacing $m8_spacing \
    -pitch [expr {2 * ($packed_width + $m8_spacing)}] -offset $band_offset -number_of_straps $band_pairs
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] -pitch $m9_pitch \
    -offset [expr {$m9_pitch / 4}] -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
# Stacks from the rails take three columns of cuts: two left the pass-through
# strips 0.1% over the drop limit at the workload's activity. The cut pitch
# keeps V6 and V8 apart
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $::env(STACK_CUT_PITCH) -max_columns $::env(RAIL_STACK_COLUMNS)
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $::env(STACK_CUT_PITCH)

# Macros' supply stripes
set stripes {}
foreach mterm [[[lindex [design_macros] 0] getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] eq "M4"} {
                lappend stripes [list [um [$box yMin]] [um [$box yMax]]]
            }
        }
    }
}
set stripes [lsort -real -index 0 $stripes]
lassign [lindex $stripes 0] stripe_ly stripe_uy
set stripe_height [expr {$stripe_uy - $stripe_ly}]
set stripe_step [expr {[lindex $stripes 1 0] - $stripe_ly}]
set macro_width $::env(M8_MACRO_WIDTH)
check_gap_strap $macro_width $stripe_step $stripe_height

# Macro grids: M8 straps between the stripes, stacks from the M9 straps to
# every stripe, which the floorplan put on M6 tracks. A macro's straps meet the
# rest of M8 only through M9, so the grids keep their halo at the sides but
# none to the north and south: the corridor's straps then run its full height,
# and every M9 strap across a macro's north or south edge joins the two.
define_pdn_grid -name macros -macro -cells $::env(MACRO_MASTER) -voltage_domains CORE \
    -halo [list $::env(MACRO_HALO) 0] -starts_with POWER
add_pdn_stripe -grid macros -layer M8 -width $macro_width -spacing [expr {$stripe_step - $macro_width}] \
    -pitch [expr {2 * $stripe_step}] -offset [expr {$stripe_ly + ($stripe_height + $stripe_step) / 2}]
add_pdn_connect -grid macros -layers {M8 M9} -cut_pitch $::env(STACK_CUT_PITCH)
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch $::env(STACK_CUT_PITCH) -max_columns 2

pdngen

set report [open $stage_dir/pdn.txt w]
puts $report [format "m9_um %.3f %.3f" $m9_width $m9_pitch]
puts $report [format "m8_rows_um %.3f %.3f" $row_width [expr {2 * $row_height}]]
puts $report [format "m8_macros_um %.3f %.3f" $macro_width [expr {2 * $stripe_step}]]
puts $report [format "m8_corridor_straps %d %.3f" [expr {2 * $corridor_pairs}] $packed_width]
puts $report [format "m8_south_band_straps %d %.3f" [expr {2 * $band_pairs}] $packed_width]
close $report

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $stage_dir/$net.errors
}

# The router's checker on the grid. The grid generator checks no via of one
# grid against those of another, and sign-off allows no marker.
drt::check_drc -output_file $stage_dir/grid_drc.rpt
set in [open $stage_dir/grid_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $in]]
close $in
if {$markers > 0} {
    error "$markers DRC markers on the grid, see $stage_dir/grid_drc.rpt"
}

save_stage
