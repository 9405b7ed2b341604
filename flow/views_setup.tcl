# Folders, libraries and slack rows of the hand-off views

set platform $::env(FLOW_HOME)/platforms/asap7
set libdir $platform/lib/NLDM
set design $::env(LSA_DESIGN)
set views $::env(LSA_VIEWS)
set build $::env(LSA_BUILD)
set_thread_count $::env(LSA_THREADS)

set corners {slow typical fast}
set modes {func mbist scan_shift scan_capture}

# Read the cell libraries of one corner, sequential library first for its units. The options
# go to every read_liberty, such as -corner in a session of named corners.
proc read_cell_libraries {corner args} {
    global libdir
    set tag [dict get {slow SS typical TT fast FF} $corner]
    foreach vt {RVT LVT SLVT} {
        read_liberty {*}$args $libdir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
        foreach group {INVBUF SIMPLE AO OA} {
            set slow_file [glob $libdir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
            read_liberty {*}$args [string map [list _SS_ _${tag}_] $slow_file]
        }
    }
}

# The SRAMs have one typical view, which every corner shares under the SDC's 10% derate.
proc read_sram_libraries {args} {
    global libdir
    read_liberty {*}$args $libdir/fakeram_256x128.lib
    read_liberty {*}$args $libdir/fakeram7_64x256.lib
}

# Write the worst setup and hold slack of one scene, by path group and overall, as rows of
# mode, corner, check, group and slack in ps. A scene without a setup or a hold path stops the run.
proc write_slack_rows {channel scene mode corner} {
    foreach {check option} {setup -max_delay hold -min_delay} {
        with_output_to_variable text {report_check_types -scenes $scene $option -format slack_only -digits 3}
        set worst {}
        foreach line [split $text \n] {
            if {![regexp {^(\S.*\S)\s+(-?[0-9]+\.[0-9]+)\s*$} $line -> group slack]} continue
            set group [string map {" " _} $group]
            puts $channel [format "%-14s %-8s %-6s %-12s %10.3f" $mode $corner $check $group $slack]
            set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
        }
        if {$worst eq ""} {
            utl::error FLW 60 "scene $scene has no $check path:\n$text"
        }
        puts $channel [format "%-14s %-8s %-6s %-12s %10.3f" $mode $corner $check worst $worst]
    }
}
