# Floorplan: die, macro band, corridor, taps and pins

source [file join [file dirname [info script]] setup.tcl]

# Die from the synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $::env(PLACE_SITE)]
    if {$found ne "NULL"} {
        set site $found
    }
}
set row_height [um [$site getHeight]]
set site_width [um [$site getWidth]]

# The die, not the core, has the aspect ratio: solve (a h - 2 m)(h - 2 m) = A
# for the die height h, then round the core to whole row pairs and sites
set margin $::env(CORE_MARGIN)
set aspect $::env(CORE_ASPECT)
set core_area [expr {($cell_area + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0)}]
set linear [expr {2 * $margin * (1 + $aspect)}]
set die_height [expr {($linear + sqrt($linear ** 2 - 4 * $aspect * (4 * $margin ** 2 - $core_area))) / (2 * $aspect)}]
set core_height [expr {round(($die_height - 2 * $margin) / (2 * $row_height)) * 2 * $row_height}]
set die_height [expr {$core_height + 2 * $margin}]
set core_width [expr {round(($aspect * $die_height - 2 * $margin) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin}]

# Every database takes release 1.0's die, so that the chip takes it in the same place
if {[info exists ::env(DIE_SIZE)]} {
    lassign $::env(DIE_SIZE) die_width die_height
    set core_width [expr {$die_width - 2 * $margin}]
    set core_height [expr {$die_height - 2 * $margin}]
}
initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set core [$block getCoreArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]

# Macro band along the south edge: four columns, each a tracker macro with its
# pins east, a channel, and a state macro with its pins west. Bank b is in the
# upper row and bank b + 4 below it.
set macros [design_macros]
if {[llength $macros] != 16} {
    error "expected 16 $::env(MACRO_MASTER) instances, found [llength $macros]"
}
set master [[lindex $macros 0] getMaster]
set macro_width [um [$master getWidth]]
set macro_height [um [$master getHeight]]
set halo $::env(MACRO_HALO)
set strip_min [expr {ceil($::env(STRIP_MIN) / $site_width) * $site_width}]
set channel [expr {floor(($core_width - 2 * $strip_min - 8 * $macro_width) / 4 / $site_width) * $site_width}]
if {$channel < $::env(CHANNEL_MIN)} {
    error "channel of $channel um is under CHANNEL_MIN"
}
set column_width [expr {2 * $macro_width + $channel}]
set strip [expr {floor(($core_width - 4 * $column_width) / 2 / $site_width) * $site_width}]

# The supply stripes on M4 lie 0.048 um above a multiple of 0.384 um in the
# macro, so a row whose origin is 0.032 um off the M6 grid puts every stripe on
# an M6 track. The rows are a whole number of M6 pitches apart.
set m6 [[ord::get_db_tech] findLayer M6]
set m6_grid [$block findTrackGrid $m6]
set m6_pitch [um [lindex [$m6_grid getGridPatternY 0] 2]]
set m6_origin [um [lindex [$m6_grid getGridPatternY 0] 0]]
set stripe_offset 0.048
proc on_m6 {y} {
    upvar m6_pitch pitch m6_origin origin stripe_offset stripe
    set k [expr {ceil(($y + $stripe - $origin) / $pitch - 1e-9)}]
    return [expr {$origin + $k * $pitch - $stripe}]
}
set lower_y [on_m6 $core_ly]
set row_pitch [expr {ceil(($macro_height + $::env(ROW_CORRIDOR)) / $m6_pitch) * $m6_pitch}]
set upper_y [expr {$lower_y + $row_pitch}]
set band_top [expr {$upper_y + $macro_height}]

set placed {}
foreach inst $macros {
    set bank [macro_bank $inst]
    set role [macro_role $inst]
    set column [expr {$bank % 4}]
    set y [expr {$bank < 4 ? $upper_y : $lower_y}]
    set x [expr {$core_lx + $strip + $column * $column_width}]
    if {$role eq "tracker"} {
        set orient MY
    } else {
        set orient R0
        set x [expr {$x + $macro_width + $channel}]
    }
    if {[dict exists $placed $role,$bank]} {
        error "two $role macros of bank $bank"
    }
    dict set placed $role,$bank [$inst getName]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

# Corridor between the rows, across the whole core: no rows there, so no rails
# and no rail via stacks close the M6 tracks that the pass-through bus takes
# across the band
set corridor_lx $core_lx
set corridor_ux $core_ux
set corridor_ly [expr {$lower_y + $macro_height}]
set corridor_uy $upper_y
cut_rows $core_lx $corridor_ly $core_ux $corridor_uy

# Taps; rows are cut around the macros by the halo
tapcell -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -distance $::env(TAP_DISTANCE) -halo_width_x $halo -halo_width_y $halo

# Strips at both ends of the band hold the two pass-through stages
set west_strip [list $core_lx $core_ly [expr {$core_lx + $strip - $halo}] $band_top]
set east_strip [list [expr {$core_ux - $strip + $halo}] $core_ly $core_ux $band_top]

# Pins. The pass-through crosses the band in bit order, on M6 tracks that no
# rail via stack closes (tracks in the corridor are all free), at the same
# height on both edges.
set rail_keepout $::env(RAIL_VIA_KEEPOUT)
set free_tracks {}
foreach y [lmap value [$m6_grid getGridY] { um $value }] {
    if {$y < $lower_y || $y > $band_top} continue
    if {$y < $corridor_ly || $y > $corridor_uy} {
        set offset [expr {fmod($y - $core_ly, $row_height)}]
        if {$offset < $rail_keepout || $row_height - $offset < $rail_keepout} continue
    }
    lappend free_tracks $y
}
set pt_in [passthru_in_ports]
set pt_out [passthru_out_ports]
set bits [llength $pt_in]
if {[llength $free_tracks] < $bits} {
    error "[llength $free_tracks] free M6 tracks across the band for $bits pass-through bits"
}
set order [open $stage_dir/pt_pin_order.txt w]
puts $order "# bit input output layer y_um"
for {set bit 0} {$bit < $bits} {incr bit} {
    set index [expr {int(($bit + 0.5) * [llength $free_tracks] / $bits)}]
    set y [lindex $free_tracks $index]
    set in_name [[lindex $pt_in $bit] getName]
    set out_name [[lindex $pt_out $bit] getName]
    place_pin -pin_name $in_name -layer M6 -location [list 0 $y] -force_to_die_boundary
    place_pin -pin_name $out_name -layer M6 -location [list $die_width $y] -force_to_die_boundary
    puts $order [format "%d %s %s M6 %.3f" $bit $in_name $out_name $y]
}
close $order

# Spreads ports over a span of one edge on one layer's tracks, in the order given
proc spread_pins {names layer edge from to} {
    set block [ord::get_db_block]
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set die [$block getDieArea]
    if {$edge in {west east}} {
        set tracks [lmap value [$grid getGridY] { um $value }]
    } else {
        set tracks [lmap value [$grid getGridX] { um $value }]
    }
    set usable {}
    foreach track $tracks {
        if {$track >= $from && $track <= $to} {
            lappend usable $track
        }
    }
    if {[llength $usable] < [llength $names]} {
        error "[llength $names] pins on $edge between $from and $to um, with [llength $usable] tracks"
    }
    set count [llength $names]
    for {set i 0} {$i < $count} {incr i} {
        set at [lindex $usable [expr {int(($i + 0.5) * [llength $usable] / $count)}]]
        switch $edge {
            west { set location [list 0 $at] }
            east { set location [list [um [$die xMax]] $at] }
            south { set location [list $at 0] }
            north { set location [list $at [um [$die yMax]]] }
        }
        place_pin -pin_name [lindex $names $i] -layer $layer -location $location -force_to_die_boundary
    }
}

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
            }
        }
    }
    return [lsort -dictionary -unique $names]
}

# Header link on the west edge, north of the band, by the intake
set north_margin 2.0
spread_pins [port_names {hdr_valid hdr_ready hdr_data*}] M4 west [expr {$band_top + $north_margin}] [expr {$core_uy - $north_margin}]

# Grant and acknowledgment links on the north edge, over their units
set middle [expr {$die_width / 2}]
spread_pins [port_names {gnt_valid gnt_ready gnt_data*}] M5 north [expr {$core_lx + 10}] [expr {$middle - 5}]
spread_pins [port_names {ack_valid ack_ready ack_data*}] M5 north [expr {$middle + 5}] [expr {$core_ux - 10}]

# Clocks, resets and scan on the south edge, where channels and strips reach it:
# dp_clk in the west strip with the chain of stage one, the chain of stage two
# in the east strip, core_clk in the middle channels, and four core chains in
# each channel
proc channel_span {column} {
    upvar core_lx core_lx strip strip column_width column_width macro_width macro_width channel channel halo halo
    set x [expr {$core_lx + $strip + $column * $column_width + $macro_width + $halo}]
    return [list [expr {$x + 0.5}] [expr {$x + $channel - 2 * $halo - 0.5}]]
}
spread_pins {dp_clk dp_rst_n scan_in[16] scan_out[16]} M5 south [expr {$core_lx + 1}] [expr {$core_lx + $strip - $halo - 1}]
spread_pins {scan_in[17] scan_out[17]} M5 south [expr {$core_ux - $strip + $halo + 1}] [expr {$core_ux - 1}]
for {set column 0} {$column < 4} {incr column} {
    set names {}
    for {set chain [expr {4 * $column}]} {$chain < 4 * $column + 4} {incr chain} {
        lappend names scan_in\[$chain\] scan_out\[$chain\]
    }
    if {$column == 1} {
        set names [concat core_clk core_rst_n $names]
    }
    if {$column == 2} {
        set names [concat scan_en $names]
    }
    spread_pins $names M5 south {*}[channel_span $column]
}

foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] has no place"
    }
}

# Floorplan figures
set report [open $stage_dir/floorplan.txt w]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "die_um %.3f %.3f" $die_width $die_height]
puts $report [format "core_um %.3f %.3f %.3f %.3f" $core_lx $core_ly $core_ux $core_uy]
puts $report [format "utilization_pct %.2f" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "channel_um %.3f" $channel]
puts $report [format "strip_um %.3f" $strip]
puts $report [format "rows_um %.3f %.3f" $lower_y $upper_y]
puts $report [format "corridor_um %.3f %.3f %.3f %.3f" $corridor_lx $corridor_ly $corridor_ux $corridor_uy]
puts $report [format "pt_tracks_free %d" [llength $free_tracks]]
puts $report [format "west_strip_um %.3f %.3f %.3f %.3f" {*}$west_strip]
puts $report [format "east_strip_um %.3f %.3f %.3f %.3f" {*}$east_strip]
close $report

save_stage
