# Supply pins of four placed copies of the block under the chip's bumps

source flow/views_setup.tcl

# read the kit and the block's abstract
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $views/$design.lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    utl::error FLW 130 "$views/$design.lef has no macro $design"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
utl::report "abstract: $design [expr {$width / double($dbu)}] x [expr {$height / double($dbu)}] um"

# The chip's bump grid, in database units. LSA_BUMP_ORIGIN moves it, given as x and y in um.
set pitch [expr {50 * $dbu}]
set pad [expr {16 * $dbu}]
lassign [expr {[info exists ::env(LSA_BUMP_ORIGIN)] ? $::env(LSA_BUMP_ORIGIN) : "13 38"}] origin_x origin_y
set grid_x [expr {round($origin_x * $dbu)}]
set grid_y [expr {round($origin_y * $dbu)}]
utl::report "chip bumps: [expr {$pitch / $dbu}] um grid from ($origin_x, $origin_y) um,\
    [expr {$pad / $dbu}] um pads, VDD where m + n is even"

# DEF orientation, database orientation and the directions of the block's own x and y axes
set orientations {
    N  {R0   1  1}
    FN {MY   -1  1}
    FS {MX    1 -1}
    S  {R180 -1 -1}
}

# Read the design's placement rule, which scripts/placement_rule.py derives from its feed points
# and abstract: for each orientation, the offsets of the copy's location from the chip's grid
# modulo the pitch, and their sum modulo twice the pitch, which sets the rails.
set rule_file $build/placement_rule.tcl
if {![file exists $rule_file]} {
    utl::error FLW 133 "no placement rule $rule_file"
}
source $rule_file
set rule_orientations [lsort [dict keys $rule_offsets]]
if {$rule_cell ne $design || round($rule_pitch * $dbu) != $pitch ||
        $rule_orientations ne [lsort [dict keys $orientations]]} {
    utl::error FLW 133 "$rule_file is a rule of $rule_cell at a $rule_pitch um pitch for $rule_orientations,\
        not of $design at [expr {$pitch / $dbu}] um for [dict keys $orientations]"
}
set first [expr {round($rule_first_bump * $dbu)}]
set rule {}
dict for {orient offsets} $rule_offsets {
    dict set rule $orient [lmap value $offsets {expr {round($value * $dbu)}}]
    lassign $offsets offset_x offset_y offset_sum
    utl::report "rule of $orient: (X - Gx) mod $rule_pitch = $offset_x, (Y - Gy) mod $rule_pitch = $offset_y,\
        their sum mod [expr {2 * $rule_pitch}] = $offset_sum um"
}

# Return the lower-left corner of a copy at or beyond (x, y) that follows the rule. A copy whose
# offsets are right but whose sum is not has its rails swapped, and moves 50 um in x.
proc rule_location {orient x y} {
    global rule pitch grid_x grid_y
    lassign [dict get $rule $orient] offset_x offset_y offset_sum
    set x [expr {$x + ($grid_x + $offset_x - $x) % $pitch}]
    set y [expr {$y + ($grid_y + $offset_y - $y) % $pitch}]
    if {($x - $grid_x + $y - $grid_y - $offset_sum) % (2 * $pitch)} {
        incr x $pitch
    }
    return [list $x $y]
}

# link a top of four copies
set copies {u_n N u_fn FN u_fs FS u_s S}
set top_file $build/orient_top.v
set top [open $top_file w]
puts $top "module ${design}_orient_top ();"
foreach {name orient} $copies {
    puts $top "  $design $name ();"
}
puts $top "endmodule"
close $top
read_verilog $top_file
link_design ${design}_orient_top

# Size the die for two copies a row and a column, each slot with 150 um of x and 50 um of y to
# spare for the rule's snap and the off-rule move.
set margin [expr {25 * $dbu}]
set slot_x [expr {$width + 3 * $pitch}]
set slot_y [expr {$height + $pitch}]
set die_x [expr {(2 * $margin + 2 * $slot_x) / double($dbu)}]
set die_y [expr {(2 * $margin + 2 * $slot_y) / double($dbu)}]
set core [expr {$margin / 2.0 / $dbu}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_x $die_y] \
    -core_area [list $core $core [expr {$die_x - $core}] [expr {$die_y - $core}]]
source $platform/openRoad/make_tracks.tcl

# LSA_OFF_RULE names one copy (N, FN, FS or S) to place off the rule: 50 um further in x, which
# flips its rails, or with LSA_OFF_RULE_AS set to an orientation, at that orientation's offset.
set off_rule [expr {[info exists ::env(LSA_OFF_RULE)] ? $::env(LSA_OFF_RULE) : ""}]
set off_as [expr {[info exists ::env(LSA_OFF_RULE_AS)] ? $::env(LSA_OFF_RULE_AS) : ""}]
if {$off_rule ne "" && $off_rule ni [dict values $copies]} {
    utl::error FLW 132 "LSA_OFF_RULE $off_rule is not one of [dict values $copies]"
}
if {$off_as ne "" && ![dict exists $orientations $off_as]} {
    utl::error FLW 132 "LSA_OFF_RULE_AS $off_as is not one of [dict keys $orientations]"
}

# place each copy by the rule
set block [ord::get_db_block]
set slot 0
foreach {name orient} $copies {
    set x [expr {$margin + ($slot % 2) * $slot_x}]
    set y [expr {$margin + ($slot / 2) * $slot_y}]
    incr slot
    if {$orient eq $off_rule && $off_as ne ""} {
        lassign [rule_location $off_as $x $y] x y
        utl::report "$name is placed off the rule, at the offset of orientation $off_as"
    } else {
        lassign [rule_location $orient $x $y] x y
        if {$orient eq $off_rule} {
            incr x $pitch
            utl::report "$name is placed off the rule, 50 um further in x"
        }
    }
    place_macro -macro_name $name -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -orientation [lindex [dict get $orientations $orient] 0] -exact
}

proc inside {inner outer} {
    lassign $inner x1 y1 x2 y2
    lassign $outer left bottom right top
    expr {$x1 >= $left && $y1 >= $bottom && $x2 <= $right && $y2 <= $top}
}

proc touches {one other} {
    lassign $one x1 y1 x2 y2
    lassign $other left bottom right top
    expr {$x1 <= $right && $x2 >= $left && $y1 <= $top && $y2 >= $bottom}
}

proc um {value} {
    global dbu
    format %.3f [expr {$value / double($dbu)}]
}

# Check every copy against the pads over it. The pin shapes come from the placed instance, so
# the database does the mirroring.
set report [open $build/check_orient.rpt w]
puts $report "# Copies of $design under the chip's bumps: pitch [um $pitch] um, origin ([um $grid_x], [um $grid_y]) um, pads [um $pad] um"
puts $report "# first_bump is the grid index (m, n) of the chip's bump over the block's own first bump"
puts $report [format "%-6s %-4s %-5s %10s %10s %10s %6s %11s %11s  %s" \
    copy def odb x_um y_um first_bump bumps VDD_pieces VSS_pieces result]
set failed {}
foreach {name orient} $copies {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set misses {}

    # collect the supply pin shapes in top coordinates
    set shapes {VDD {} VSS {}}
    foreach rail {VDD VSS} {
        set iterm [$inst findITerm $rail]
        if {$iterm eq "NULL"} {
            lappend misses "no $rail pin"
            continue
        }
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            if {[$layer getName] ne "M9"} {
                lappend misses "$rail shape on [$layer getName]"
                continue
            }
            dict lappend shapes $rail [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
        if {![llength [dict get $shapes $rail]]} {
            lappend misses "no $rail shape on M9"
        }
    }

    # find the pads over the outline
    set pads {VDD {} VSS {}}
    set half [expr {$pad / 2}]
    set low_column [expr {int(floor(double([$box xMin] - $half - $grid_x) / $pitch))}]
    set high_column [expr {int(ceil(double([$box xMax] + $half - $grid_x) / $pitch))}]
    set low_row [expr {int(floor(double([$box yMin] - $half - $grid_y) / $pitch))}]
    set high_row [expr {int(ceil(double([$box yMax] + $half - $grid_y) / $pitch))}]
    set bumps 0
    for {set column $low_column} {$column <= $high_column} {incr column} {
        for {set row $low_row} {$row <= $high_row} {incr row} {
            set x [expr {$grid_x + $column * $pitch}]
            set y [expr {$grid_y + $row * $pitch}]
            set footprint [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
            lassign $footprint left bottom right top
            if {$right <= [$box xMin] || $left >= [$box xMax] || $top <= [$box yMin] || $bottom >= [$box yMax]} {
                continue
            }
            incr bumps
            set rail [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
            set other [expr {$rail eq "VDD" ? "VSS" : "VDD"}]
            dict lappend pads $rail $footprint
            set covered 0
            foreach shape [dict get $shapes $rail] {
                if {[inside $shape $footprint]} {
                    incr covered
                }
            }
            set shorted 0
            foreach shape [dict get $shapes $other] {
                if {[touches $shape $footprint]} {
                    incr shorted
                }
            }
            if {!$covered || $shorted} {
                lappend misses "$rail bump ($column, $row) at ([um $x], [um $y]) um covers $covered $rail and touches $shorted $other shapes"
            }
        }
    }
    if {!$bumps} {
        lappend misses "no bump over the outline"
    }

    # require every supply pin piece under a pad of its own rail
    set fed {}
    foreach rail {VDD VSS} {
        set count 0
        foreach shape [dict get $shapes $rail] {
            set under 0
            foreach footprint [dict get $pads $rail] {
                if {[inside $shape $footprint]} {
                    set under 1
                    break
                }
            }
            if {$under} {
                incr count
            } else {
                lassign $shape x1 y1 x2 y2
                lappend misses "$rail shape ([um $x1] [um $y1] [um $x2] [um $y2]) lies under no $rail pad"
            }
        }
        lappend fed "$count/[llength [dict get $shapes $rail]]"
    }

    # report the copy
    set location [$inst getLocation]
    lassign [dict get $orientations $orient] - sx sy
    set corner_x [expr {$sx < 0 ? [$box xMax] : [$box xMin]}]
    set corner_y [expr {$sy < 0 ? [$box yMax] : [$box yMin]}]
    set first_bump [format "%g,%g" [expr {($corner_x + $sx * $first - $grid_x) / double($pitch)}] \
        [expr {($corner_y + $sy * $first - $grid_y) / double($pitch)}]]
    set result [expr {[llength $misses] ? "FAIL" : "pass"}]
    puts $report [format "%-6s %-4s %-5s %10s %10s %10s %6d %11s %11s  %s" $name $orient [$inst getOrient] \
        [um [lindex $location 0]] [um [lindex $location 1]] $first_bump $bumps {*}$fed $result]
    utl::report "$name $orient ([$inst getOrient]) at ([um [lindex $location 0]], [um [lindex $location 1]]) um:\
        $bumps bumps, pieces under their own pads VDD [lindex $fed 0], VSS [lindex $fed 1]: $result"
    foreach miss [lrange $misses 0 4] {
        utl::report "  $miss"
    }
    if {[llength $misses]} {
        lappend failed "$name ($orient): [llength $misses] misses, such as [lindex $misses 0]"
    }
}

# Return whether a track of the top's grid on the layer runs through the span from low to high
# with room for a wire of the given width on either side of its centre line.
proc track_through {layer low high} {
    global block
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
        return 0
    }
    set wire [$layer getWidth]
    set low [expr {$low + $wire / 2}]
    set high [expr {$high - $wire / 2}]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set count [expr {$horizontal ? [$grid getNumGridPatternsY] : [$grid getNumGridPatternsX]}]
    for {set index 0} {$index < $count} {incr index} {
        lassign [expr {$horizontal ? [$grid getGridPatternY $index] : [$grid getGridPatternX $index]}] origin lines step
        set track [expr {$low <= $origin ? 0 : ($low - $origin + $step - 1) / $step}]
        if {$track < $lines && $origin + $track * $step <= $high} {
            return 1
        }
    }
    return 0
}

# Every signal pin of every copy must have a track of its layer through it, so that the chip's
# router reaches it in every orientation.
puts $report "# signal pins with a track of their layer through them, with room for a wire"
puts $report [format "%-6s %-4s %8s %8s  %s" copy def pins on_track result]
foreach {name orient} $copies {
    set inst [$block findInst $name]
    set pins 0
    set off {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        incr pins
        set reached 0
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            if {[$layer getDirection] eq "HORIZONTAL"} {
                set reached [track_through $layer [$rect yMin] [$rect yMax]]
            } else {
                set reached [track_through $layer [$rect xMin] [$rect xMax]]
            }
            if {$reached} break
        }
        if {!$reached} {
            lappend off [[$iterm getMTerm] getName]
        }
    }
    set result [expr {$pins && ![llength $off] ? "pass" : "FAIL"}]
    puts $report [format "%-6s %-4s %8d %8d  %s" $name $orient $pins [expr {$pins - [llength $off]}] $result]
    utl::report "$name $orient: [expr {$pins - [llength $off]}] of $pins signal pins with a track through them: $result"
    if {!$pins} {
        lappend failed "$name ($orient): no signal pin"
    } elseif {[llength $off]} {
        lappend failed "$name ($orient): [llength $off] signal pins off the tracks, such as [lrange $off 0 2]"
    }
}
close $report
write_def $build/orient_top.def

if {[llength $failed]} {
    utl::error FLW 131 "copies off the chip's bumps or tracks: [join $failed {; }]"
}
utl::report "pass: every pad over the four copies covers supply pins of its own rail alone, and feeds them all"
utl::report "pass: every signal pin of the four copies has a track of its layer through it"
utl::report "wrote $build/check_orient.rpt"
