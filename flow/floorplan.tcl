# Floorplan of lsa

source flow/setup.tcl

read_verilog $build/synth.v
link_design $design_top
read_constraints constraints/${design_top}_func.sdc
check_constraints

# measure cell and macro area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {[llength $macros] != 14} {
    utl::error FLW 10 "expected 14 macros, found [llength $macros]"
}

# Keep the outline fixed at RTL freeze, and report the starting utilization that this netlist
# gives in it. Synthesis changes that leave the logic alone then leave the outline alone too.
set site_width 0.054
set row_height 0.27
set core_width [expr {$site_width * $core_sites}]
set core_height [expr {$row_height * $core_rows}]
utl::report [format "cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, starting utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_right + $core_margin}] [expr {$core_top + $core_margin}]] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

# sort the macros by use and number
foreach inst $macros {
    set name [$inst getName]
    if {![regexp {(bank|lat_hist|skew_hist)\D*(\d+)} $name -> unit number]} {
        utl::error FLW 11 "macro $name belongs to no known unit"
    }
    set macro($unit,$number) $inst
}

# Columns from west to east, north macro first. The western macro of a pair is mirrored so
# that both face the pair channel, and the south row is also flipped top to bottom so that
# read data faces the middle channel in both rows.
set columns {
    {bank 0 4 east}
    {bank 1 5 west}
    {bank 2 6 east}
    {bank 3 7 west}
    {lat_hist 0 2 east}
    {lat_hist 1 3 west}
    {skew_hist 0 1 east}
}
set orientation(north,east) MY
set orientation(north,west) R0
set orientation(south,east) R180
set orientation(south,west) MX

set x [expr {$core_left + $west_strip}]
set south_free [list [list $core_left $x]]
set middle [expr {($core_bottom + $core_top) / 2}]
foreach column $columns {
    lassign $column unit north south pins
    set width 0.0
    foreach row {north south} number [list $north $south] {
        set inst $macro($unit,$number)
        set master [$inst getMaster]
        set width [expr {max($width, double([$master getWidth]) / $dbu)}]
        set height [expr {double([$master getHeight]) / $dbu}]
        if {$macro_columns eq "channel"} {
            set y [expr {$row eq "north" ? $core_top - $height : $core_bottom}]
        } else {
            set y [expr {$row eq "north" ? $middle : $middle - $height}]
        }
        place_macro -macro_name [$inst getName] -location [list $x $y] \
            -orientation $orientation($row,$pins)

        # The macro snaps to its pin tracks. Step it back into the core if that pushed it out.
        set overhang [expr {double([[$inst getBBox] yMax]) / $dbu - $core_top}]
        if {$overhang > 0} {
            $inst setPlacementStatus PLACED
            place_macro -macro_name [$inst getName] -location [list $x [expr {$y - 0.048}]] \
                -orientation $orientation($row,$pins)
        }
    }

    # The next column stands back to back, except across a pair channel. Back-to-back macros keep
    # the M4 spacing of wide metal between their obstructions, which cover them whole. The snap to
    # the site grid alone left 20 nm there, and the router flagged it.
    set x [expr {$x + $width}]
    if {$pins eq "east" && $unit ne "skew_hist"} {
        lappend south_free [list $x [expr {$x + $pair_channel}]]
        set x [expr {$x + $pair_channel}]
    } elseif {$pins eq "west"} {
        set x [expr {$x + $macro_back_gap}]
    }
    set x [expr {$core_left + $site_width * ceil(($x - $core_left) / $site_width - 1e-6)}]
}
set east_strip_left $x
lappend south_free [list $east_strip_left $core_right]

check_macros

# Keep placement out of a halo round each macro. Rows are cut there too, but global placement
# looks only at blockages.
set halo_x [expr {round($macro_halo_x * $dbu)}]
set halo_y [expr {round($macro_halo_y * $dbu)}]
foreach inst $macros {
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
        [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]
}

# cut rows at the halos, add taps and end caps
tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

source flow/pins.tcl
source flow/pdn.tcl

write_stage floorplan
