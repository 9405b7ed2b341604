# Timing and limit repair of lsa on the routed layout

source flow/setup.tcl
read_db $build/route.odb
set ::clock_tree_built 1
source flow/scenes.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Extract the routed wires and annotate every scene with them. A scene that is left out is
# timed without wires, which showed 34 ps of false hold misses at the SRAMs in scan capture.
proc annotate {name} {
    global build platform
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/$name.spef
    foreach scene {slow fast scan_slow scan_fast} {
        read_spef -corner $scene $build/$name.spef
    }
}

# Write the worst slack of every scene and the limit violators, and return the counts of
# setup misses, hold misses and limit violations.
proc report_misses {name} {
    global build layout_mode
    set misses {-max_delay 0 -min_delay 0}
    set report [open $build/${name}_wns.rpt w]
    puts $report [format "%-10s %10s %10s" scene "setup_ps" "hold_ps"]
    foreach scene {slow fast scan_slow scan_fast} {
        set worst {}
        foreach check {-max_delay -min_delay} {
            with_output_to_variable text {report_check_types -scenes $scene $check -format slack_only -digits 1}
            set slack 1e9
            foreach line [split $text \n] {
                if {[regexp {^\S.*\s(-?[0-9]+\.[0-9]+)\s*$} $line -> value]} {
                    set slack [expr {min($slack, $value)}]
                }
            }
            lappend worst $slack
            if {$slack < 0} {
                dict incr misses $check
            }
        }
        puts $report [format "%-10s %10.1f %10.1f" $scene {*}$worst]
    }

    # Check the limits with scan_en and scan_mode free. Both are constant in every mode, so the
    # timer gives their nets no slew, but sign-off checks them.
    set_mode $layout_mode
    unset_case_analysis [get_ports {scan_en scan_mode}]
    with_output_to_variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
    set violators [regexp -all {VIOLATED} $limits]
    puts $report "limit violations: $violators"
    puts $report [string trim $limits]
    close $report
    return [list [dict get $misses -max_delay] [dict get $misses -min_delay] $violators]
}

# Cells of one buffer family from small to large, for upsizing along it.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# Upsize the driver of every clock pin whose slew breaks a limit, by one size. Design repair
# leaves clock nets alone, and a tree net that feeds the SRAM branches can end just over 75 ps.
proc upsize_clock_drivers {} {
    global block clock_buffers
    with_output_to_variable text {report_check_types -max_slew -violators}
    set upsized {}
    foreach line [split $text \n] {
        if {![regexp {^(\S+)/(\S+)\s.*VIOLATED} $line -> inst_name pin_name]} continue
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} continue
        set net [[$inst findITerm $pin_name] getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            set master [[$driver getMaster] getName]
            set size [lsearch $clock_buffers $master]
            if {$size < 0 || $size == [llength $clock_buffers] - 1 || [dict exists $upsized [$driver getName]]} continue
            set larger [lindex $clock_buffers [expr {$size + 1}]]
            replace_cell [$driver getName] $larger
            dict set upsized [$driver getName] $larger
            utl::report "clock driver [$driver getName]: $master to $larger, for $inst_name/$pin_name"
        }
    }
    return [dict size $upsized]
}

# decap and filler cells of every threshold voltage, as routing placed them
set fill_cells {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^(DECAPx(10|6|4|2|1)|FILLER|FILLERxp5)_ASAP7_75t_} [$master getName]]} {
            lappend fill_cells [$master getName]
        }
    }
}

# time the routed layout
annotate eco_before
lassign [report_misses eco_before] setup_misses hold_misses limit_misses
utl::report "misses on the routed layout: setup $setup_misses, hold $hold_misses, limits $limit_misses"

# Repair only the kinds that miss, then route the changes. Hold repair pads endpoints that
# already meet hold, so it runs only when a scene misses hold.
if {$setup_misses + $hold_misses + $limit_misses} {
    remove_fillers
    global_route -start_incremental

    # Repair slew and load with scan_en and scan_mode free, so that their nets are repaired too.
    if {$limit_misses} {
        upsize_clock_drivers
        set_mode $layout_mode
        unset_case_analysis [get_ports {scan_en scan_mode}]
        repair_design
        set_case_analysis 0 [get_ports {scan_en scan_mode}]
    }
    if {$setup_misses} {
        repair_timing -setup
    }
    if {$hold_misses} {
        repair_timing -hold -hold_margin 2
    }
    detailed_placement
    check_placement -verbose
    global_route -end_incremental

    # fill again before the wires, as in routing
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
    detailed_route -output_drc $build/eco_drc.rpt -verbose 1
    global_connect
    annotate eco_after
    lassign [report_misses eco_after] setup_misses hold_misses limit_misses
    utl::report "misses after the repair: setup $setup_misses, hold $hold_misses, limits $limit_misses"
}

# save the final layout and its netlist
check_supplies
write_stage final
write_verilog -remove_cells [concat $fill_cells TAPCELL_ASAP7_75t_R] $build/final.v
