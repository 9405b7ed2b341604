# Pins of lsa

# Spread pins evenly from one point to another along a side, alternating between the layers given.
proc place_side {names side layers from to} {
    global core_left core_right core_bottom core_top
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set count [llength $names]
    set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0}]
    set index 0
    foreach name $names {
        set along [expr {$from + $index * $step}]
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        switch $side {
            west  { set location [list [expr {[$die xMin] / double($dbu)}] $along] }
            east  { set location [list [expr {[$die xMax] / double($dbu)}] $along] }
            south { set location [list $along [expr {[$die yMin] / double($dbu)}]] }
            north { set location [list $along [expr {[$die yMax] / double($dbu)}]] }
        }
        # A pin two tracks wider than a wire has a track of the chip through it with room for a
        # wire, whatever the orientation and offset of the copy. The kit allows that width.
        set routing [[ord::get_db_tech] findLayer $layer]
        set width [expr {double([$routing getWidth] + 2 * [$routing getPitch]) / $dbu}]
        set size [expr {$side in {west east} ? [list 0.2 $width] : [list $width 0.2]}]
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
            -force_to_die_boundary -placed_status
        incr index
    }
}

proc bus {name first count} {
    set bits {}
    for {set i $first} {$i < $first + $count} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

# place lane groups on the west edge, lane 0 at the south end, receive below transmit
# Clock, reset and time-base sync sit in a gap at the middle, where the clock tree starts.
set lanes [llength [get_ports rx_valid*]]
set middle_gap 3.0
set middle [expr {($core_bottom + $core_top) / 2}]
set slot [expr {($core_top - $core_bottom - $middle_gap) / $lanes}]
for {set lane 0} {$lane < $lanes} {incr lane} {
    set pins [concat \
        [bus rx_valid $lane 1] [bus rx_seq [expr {16 * $lane}] 16] \
        [bus rx_offset [expr {5 * $lane}] 5] [bus rx_phase [expr {7 * $lane}] 7] \
        [bus tx_valid $lane 1] [bus tx_seq [expr {16 * $lane}] 16] \
        [bus tx_offset [expr {5 * $lane}] 5]]
    set from [expr {$core_bottom + $lane * $slot + ($lane >= $lanes / 2 ? $middle_gap : 0)}]
    set pitch [expr {$slot / [llength $pins]}]
    place_side $pins west $west_pin_layers [expr {$from + $pitch / 2}] [expr {$from + $slot - $pitch / 2}]
}
place_side {tbase_sync clk rst_n} west $west_pin_layers [expr {$middle - 1.0}] [expr {$middle + 1.0}]

# place results on the east edge, centred on the middle channel
set results [concat [bus fail_flag 0 $lanes] res_valid res_kind [bus res_lane 0 4] \
    [bus res_seq 0 16] [bus res_latency 0 32]]
set half [expr {$result_pin_pitch * ([llength $results] - 1) / 2}]
place_side $results east $east_pin_layers [expr {$middle - $half}] [expr {$middle + $half}]

# place AHB-Lite pins on the north edge over the east strip, clock in the middle
set ahb [concat hresetn hsel [bus htrans 0 2] hwrite [bus hsize 0 3] [bus hburst 0 3] \
    [bus hprot 0 4] hready [bus haddr 0 16] [bus hwdata 0 32] hclk \
    [bus hrdata 0 32] hreadyout hresp]
set centre [expr {($east_strip_left + $core_right) / 2}]
set half [expr {$ahb_pin_pitch * ([llength $ahb] - 1) / 2}]
place_side $ahb north $north_pin_layers [expr {$centre - $half}] [expr {$centre + $half}]

# place TAP and scan controls at the south-east corner
set tap {scan_mode scan_en trst_n tdi tms tck tdo}
set tap_right [expr {$core_right - 2.0}]
set tap_left [expr {$tap_right - $tap_pin_pitch * ([llength $tap] - 1)}]
place_side $tap south $south_pin_layers $tap_left $tap_right

# Scan chain ports go in pairs along the free parts of the south edge, spread by length,
# so that each chain can start and end in its own region.
set segments [lreplace $south_free end end [list [lindex $south_free end 0] [expr {$tap_left - 2.0}]]]
set free 0.0
foreach segment $segments {
    set free [expr {$free + [lindex $segment 1] - [lindex $segment 0]}]
}
set chains 24
for {set chain 0} {$chain < $chains} {incr chain} {
    set along [expr {($chain + 0.5) * $free / $chains}]
    foreach segment $segments {
        lassign $segment left right
        if {$along <= $right - $left} break
        set along [expr {$along - ($right - $left)}]
    }
    set x [expr {$left + $along}]
    place_side [list "scan_in\[$chain\]" "scan_out\[$chain\]"] south $south_pin_layers \
        [expr {$x - 0.24}] [expr {$x + 0.24}]
}

# check every signal pin placed
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set bpins [$bterm getBPins]
    if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
        utl::error FLW 20 "pin [$bterm getName] has no place"
    }
}
