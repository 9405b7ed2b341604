# Paths through the scan lockup latches in one functional mode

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

read_constraints constraints/lsa_$mode.sdc

# The crossing constraints bound each chain step through a lockup latch from clk into hclk or
# tck, and back. Each step must reach at least one flop, or its exceptions would match nothing.
set outputs [get_pins -quiet scan_lockup_*/Q]
if {![llength $outputs]} {
    utl::error FLW 20 "no lockup latch outputs in the final layout"
}
set empty 0
foreach {from to} {clk {hclk tck} {hclk tck} clk} {
    set paths [find_timing_paths -path_delay max -from [get_clocks $from] -through $outputs \
        -to [get_clocks $to] -group_path_count 1000 -endpoint_path_count 1]
    utl::report "mode $mode, lockup step from $from to $to: [llength $paths] paths"
    foreach path $paths {
        utl::report "  [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
    }
    if {![llength $paths]} {
        incr empty
    }
}
if {$empty} {
    utl::error FLW 21 "mode $mode: $empty lockup latch steps reach no flop"
}
utl::report "pass: every lockup latch step of mode $mode reaches a flop"
