# Clock trees of lsa

source flow/setup.tcl
read_db $build/place_detail.odb
source flow/scenes.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Mid-point of the early and late rising arrival at a pin, in one scene.
proc rise_arrival {pin scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 [get_pins $pin]}
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        utl::error FLW 50 "no rising clock arrival at $pin in scene $scene"
    }
    return [expr {($early + $late) / 2.0}]
}

# Cells from a pin back to the register behind it, through the buffers and inverters on the way.
proc driver_chain {iterm} {
    set chain {}
    set net [$iterm getNet]
    while {$net ne "NULL" && [llength $chain] < 16} {
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} break
        lappend chain $driver
        if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} break
        set net [[$driver findITerm A] getNet]
    }
    return $chain
}

# Registers that drive a macro's data and control inputs.
proc input_registers {macro} {
    set registers {}
    foreach iterm [$macro getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] ne "SIGNAL"} continue
        set last [lindex [driver_chain $iterm] end]
        if {$last ne "" && [regexp {^(SDF|DFF)} [[$last getMaster] getName]]} {
            dict set registers [$last getName] 1
        }
    }
    return [dict keys $registers]
}

# Output pins of the buffers of a tree, reached from its root net through buffers alone.
proc tree_taps {root} {
    set taps {}
    set nets [list $root]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            set output [$inst findITerm Y]
            lappend taps $output
            lappend nets [$output getNet]
        }
    }
    return $taps
}

# Buffer every port that switches, so that no port meets logic directly. Clock ports keep
# their single load, the root of their tree.
buffer_ports
detailed_placement

# Take the SRAM clock pins off clk, so that the tree balances only the registers.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
        [$inst findITerm clk] disconnect
    }
}
utl::report "SRAM clock pins taken off the tree: [llength $macros]"

# build the trees with M5 wire values
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
    -no_inverters -max_skew 25
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_cts -out_file $build/cts_tree.rpt

# Hang each SRAM clock pin on the register tree, so that it arrives the offset ahead of its wrapper
# registers at the fast corner. Two buffers make the branch: one beside the tap, so that the tap
# sees one input and the register tree keeps its balance, and one beside the pin, which drives the
# pin's 25 fF. The wire between them is estimated as a distributed line on M5. The taps lie some
# 20 ps apart in arrival, so the branch starts at a tap a little early and is padded with buffers.
# The clock pins sit at the outer ends of the macros and the early taps in the middle channel, so
# a branch can run 130 um. Repeaters split it into spans of at most 75 um, because a whole run
# left the slew at the pin-side buffer up to 112 ps at the slow corner, over the 75 ps clock limit.
set macro_offset 40.0
set offset_tolerance 8.0
set tap_reach 140.0
set macro_buffer BUFx6f_ASAP7_75t_L
set pad_buffer BUFx4_ASAP7_75t_L
set branch_delay 32.0
set repeater_delay 16.0
set branch_span 75.0
set wire_delay 1.7e-3
set taps [tree_taps [[$block findBTerm clk] getNet]]
set tap_arrival {}
foreach tap $taps {
    dict set tap_arrival $tap [rise_arrival [[$tap getInst] getName]/Y fast]
}

# Tap from which the branch reaches the pin nearest the target, early rather than late.
proc choose_tap {pin target} {
    global taps tap_arrival tap_reach branch_delay repeater_delay branch_span wire_delay dbu
    lassign [$pin getAvgXY] found pin_x pin_y
    set best ""
    set best_miss 1e9
    foreach tap $taps {
        lassign [[$tap getInst] getLocation] x y
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
        if {$distance > $tap_reach} continue
        set spans [expr {int(ceil($distance / $branch_span))}]
        set arrival [expr {[dict get $tap_arrival $tap] + $branch_delay + $repeater_delay * ($spans - 1)
            + $wire_delay * $distance * $distance / $spans}]
        set miss [expr {$arrival > $target ? 3 * ($arrival - $target) : $target - $arrival}]
        set miss [expr {$miss + 0.05 * $distance}]
        if {$miss < $best_miss} {
            set best $tap
            set best_miss $miss
        }
    }
    if {$best eq ""} {
        utl::error FLW 52 "no tap of the clk tree within $tap_reach um of [[$pin getInst] getName]"
    }
    return $best
}

# Mean rising arrival at the clock pins of a list of registers.
proc mean_arrival {registers scene} {
    set total 0.0
    foreach register $registers {
        set total [expr {$total + [rise_arrival $register/CLK $scene]}]
    }
    return [expr {$total / [llength $registers]}]
}

# build the branches
set branches {}
set index 0
foreach inst $macros {
    set name [$inst getName]
    set registers [input_registers $inst]
    if {![llength $registers]} {
        utl::error FLW 51 "no input registers found for $name"
    }
    set target [expr {[mean_arrival $registers fast] - $macro_offset}]
    set pin [$inst findITerm clk]
    set tap [choose_tap $pin $target]
    $pin connect [$tap getNet]
    lassign [$pin getAvgXY] found pin_x pin_y
    set pin_place [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]]
    set near [get_full_name [insert_buffer -buffer_cell $macro_buffer -load_pins [get_pins $name/clk] \
        -location $pin_place -buffer_name sram_clock_${index}_ -net_name sram_clock_${index}_]]
    lassign [[$tap getInst] getLocation] tap_x tap_y
    set tap_x [expr {$tap_x / double($dbu)}]
    set tap_y [expr {$tap_y / double($dbu)}]

    # split a long branch with repeaters, placed evenly from the pin back to the tap
    lassign $pin_place pin_x pin_y
    set distance [expr {abs($pin_x - $tap_x) + abs($pin_y - $tap_y)}]
    set spans [expr {int(ceil($distance / $branch_span))}]
    set driven $near
    for {set step [expr {$spans - 1}]} {$step >= 1} {incr step -1} {
        set fraction [expr {double($step) / $spans}]
        set place [list [expr {$tap_x + ($pin_x - $tap_x) * $fraction}] [expr {$tap_y + ($pin_y - $tap_y) * $fraction}]]
        set driven [get_full_name [insert_buffer -buffer_cell $macro_buffer -load_pins [get_pins $driven/A] \
            -location $place -buffer_name sram_clock_repeater_${index}_${step}_ \
            -net_name sram_clock_repeater_${index}_${step}_]]
    }
    insert_buffer -buffer_cell $macro_buffer -load_pins [get_pins $driven/A] -location [list $tap_x $tap_y] \
        -buffer_name sram_clock_tap_${index}_ -net_name sram_clock_tap_${index}_
    dict set branches $name [list $registers $target $near $pin_place $index]
    incr index
}
detailed_placement
estimate_parasitics -placement

# pad each branch that is early by more than the tolerance
foreach round {1 2 3 4} {
    set padded 0
    dict for {name branch} $branches {
        lassign $branch registers target near pin_place index
        set early [expr {$target - [rise_arrival $name/clk fast]}]
        if {$early <= $offset_tolerance} continue
        insert_buffer -buffer_cell $pad_buffer -load_pins [get_pins $near/A] -location $pin_place \
            -buffer_name sram_clock_pad_${index}_ -net_name sram_clock_pad_${index}_
        incr padded
    }
    if {!$padded} break
    detailed_placement
    estimate_parasitics -placement
}

# The layout mode holds scan_en at a constant, so design repair would leave its buffer tree as it
# stands. Free it there for that repair alone. The constraints are read again below.
set_mode $layout_mode
unset_case_analysis [get_ports scan_en]
repair_design

# Port budgets count from the mean arrival, which exists only now.
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement

# repair setup, then hold, at both corners
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# record the SRAM clock offsets and the hold cells at SRAM inputs
set report [open $build/cts_macros.rpt w]
set inputs_report [open $build/cts_macro_inputs.rpt w]
puts $report [format "%-48s %10s %10s %8s %8s" SRAM "offset_ff" "offset_ss" "inputs" "max_hold"]
set cells_by_count {}
dict for {name branch} $branches {
    set registers [lindex $branch 0]
    set inst [$block findInst $name]
    foreach scene {fast slow} {
        set offset($scene) [expr {[mean_arrival $registers $scene] - [rise_arrival $name/clk $scene]}]
    }
    set inputs 0
    set most 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] ne "SIGNAL"} continue
        set count 0
        foreach cell [driver_chain $iterm] {
            if {[string match hold* [$cell getName]]} {
                incr count
            }
        }
        puts $inputs_report "$name/[[$iterm getMTerm] getName] $count"
        incr inputs
        set most [expr {max($most, $count)}]
        dict incr cells_by_count $count
    }
    puts $report [format "%-48s %10.1f %10.1f %8d %8d" $name $offset(fast) $offset(slow) $inputs $most]
}
puts $report "\nhold cells on an SRAM input: number of inputs"
foreach count [lsort -integer [dict keys $cells_by_count]] {
    puts $report "  $count: [dict get $cells_by_count $count]"
}
close $report
close $inputs_report

# report timing and the trees at both corners
report_clock_skew > $build/cts_skew.rpt
report_clock_latency >> $build/cts_skew.rpt
foreach scene {slow fast} {
    report_checks -path_delay max -scene $scene -group_path_count 50 -endpoint_path_count 1 \
        -sort_by_slack -fields {slew cap fanout} -digits 1 > $build/cts_paths_$scene.rpt
    report_checks -path_delay min -scene $scene -group_path_count 50 -endpoint_path_count 1 \
        -sort_by_slack -digits 1 >> $build/cts_paths_$scene.rpt
}
report_wns -digits 1 > $build/cts_wns.rpt
report_tns -digits 1 >> $build/cts_wns.rpt
report_worst_slack -max -digits 1 >> $build/cts_wns.rpt
report_worst_slack -min -digits 1 >> $build/cts_wns.rpt
report_design_area >> $build/cts_wns.rpt

# report the buffer tree of the scan enable
set nets [list [[$block findBTerm scan_en] getNet]]
set levels 0
set buffers 0
set pins 0
set widest 0
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        set fanout 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr fanout
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                incr buffers
                lappend next [[$inst findITerm Y] getNet]
            } else {
                incr pins
            }
        }
        set widest [expr {max($widest, $fanout)}]
    }
    incr levels
    set nets $next
}
set report [open $build/cts_wns.rpt a]
puts $report "scan_en tree: $levels levels, $buffers buffers, $pins pins, largest fanout $widest"
close $report

write_stage cts
