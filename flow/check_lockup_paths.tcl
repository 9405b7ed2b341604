# Paths of the lockup latch exceptions in one functional mode

source flow/setup.tcl
read_db $build/final.odb
set mode $::env(LSA_MODE)

# cut every lockup latch output for the bad case
if {[info exists ::env(LSA_CUT_LOCKUPS)]} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match scan_lockup_* [$inst getName]]} {
            [$inst findITerm Q] disconnect
        }
    }
}

read_constraints constraints/${design_top}_$mode.sdc

# The crossing constraints except each chain step that leaves a lockup latch for a flop of another
# clock. Each direction must hold such a step, and every excepted path must start at a lockup latch
# and end on a scan input, or the exceptions reach more than the chain steps.
set latches [get_cells -quiet scan_lockup_*]
if {![llength $latches]} {
    utl::error FLW 20 "no lockup latches in the final layout"
}
set clk_lockups [all_registers -clock clk -level_sensitive -cells]
set other_lockups [all_registers -clock {hclk tck} -level_sensitive -cells]
utl::report "mode $mode: [llength $latches] lockup latches, [llength $clk_lockups] open on clk, [llength $other_lockups] on hclk or tck"

set empty 0
set stray 0
set starts {}
foreach {from_name from to} [list clk $clk_lockups {hclk tck} "hclk or tck" $other_lockups clk] {
    set paths [find_timing_paths -path_delay max -from $from -to [get_clocks $to] \
        -group_path_count 1000 -endpoint_path_count 1]
    utl::report "mode $mode, lockup step from $from_name to $to: [llength $paths] paths"
    foreach path $paths {
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        utl::report "  $start to $end"
        if {![string match scan_lockup_*/* $start] || ![string match */SI $end]} {
            incr stray
        }
        lappend starts [lindex [split $start /] 0]
    }
    if {![llength $paths]} {
        incr empty
    }
}
utl::report "mode $mode: [llength [lsort -unique $starts]] lockup latches start an excepted step"
if {$empty} {
    utl::error FLW 21 "mode $mode: $empty lockup latch steps reach no flop"
}
if {$stray} {
    utl::error FLW 22 "mode $mode: $stray excepted paths are not chain steps from a lockup latch"
}
utl::report "pass: every lockup latch step of mode $mode reaches a flop, and only chain steps are excepted"
