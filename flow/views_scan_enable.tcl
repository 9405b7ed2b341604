# Delay of the scan enable tree at one corner

source flow/views_setup.tcl
set corner $::env(LSA_CORNER)

# read one corner, the netlist, its parasitics and the scan capture constraints
read_cell_libraries $corner
read_sram_libraries
read_verilog $views/$design.v
link_design $design
read_sdc $views/${design}_scan_capture.sdc
read_spef $views/${design}_$corner.spef

# every scan enable and clock gate test enable that scan_en reaches
set scan_flops {}
set clock_gates {}
foreach pin [get_pins -hierarchical */SE] {
    set cell [get_property [get_property $pin instance] ref_name]
    if {[string match ICG* $cell]} {
        lappend clock_gates $pin
    } else {
        lappend scan_flops $pin
    }
}
if {![llength $scan_flops] || ![llength $clock_gates]} {
    utl::error FLW 90 "found [llength $scan_flops] scan enables and [llength $clock_gates] clock gate test enables"
}

# worst slack of the change of scan_en, as the constraints time it
proc worst_paths {delay count} {
    find_timing_paths -from [get_ports scan_en] -path_delay $delay -group_path_count $count
}
set setup [worst_paths max 1]
set hold [worst_paths min 1]
if {![llength $setup] || ![llength $hold]} {
    utl::error FLW 91 "scan_en has no timed setup or hold path at corner $corner"
}
set setup_slack [get_property [lindex $setup 0] slack]
set hold_slack [get_property [lindex $hold 0] slack]

# Time the tree alone, from an edge at the pin with no outside delay.
set_input_delay 0 -clock clk [get_ports scan_en]

# earliest and latest arrival by kind of pin
set report [open $build/scan_enable_$corner.rpt w]
puts $report "# scan_en tree at the $corner corner, from scan_capture constraints on the hand-off views, in ps"
puts $report [format "%-22s %6s %9s %9s %9s" pins count earliest latest spread]
foreach {kind pins} [list "scan enables" $scan_flops "clock gate test enables" $clock_gates] {
    set early {}
    set late {}
    foreach pin $pins {
        set early_arrival [get_property $pin arrival_min]
        set late_arrival [get_property $pin arrival_max]
        if {![string is double -strict $early_arrival] || ![string is double -strict $late_arrival]} {
            utl::error FLW 92 "no timed path from scan_en to [get_full_name $pin] at corner $corner"
        }
        lappend early $early_arrival
        lappend late $late_arrival
    }
    set earliest [tcl::mathfunc::min {*}$early]
    set latest [tcl::mathfunc::max {*}$late]
    puts $report [format "%-22s %6d %9.1f %9.1f %9.1f" $kind [llength $pins] $earliest $latest \
        [expr {$latest - $earliest}]]
}
puts $report [format "worst setup slack %.1f ps, worst hold slack %.1f ps" $setup_slack $hold_slack]
close $report
utl::report "wrote $build/scan_enable_$corner.rpt"
