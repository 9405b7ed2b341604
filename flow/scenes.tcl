# Modes and corners of the layout repairs

# The fast RVT library splits the A to Y arcs of XOR2 and XNOR2 into other groups than the slow one,
# and the timer passes those by with a warning at the first link. Keep that warning from stopping
# the constraint reading, which fails on any warning. Those arcs then read faster at the fast corner,
# which is the safe side for hold.
suppress_message STA 1122

# A database saved with its scenes reads its modes back without them until define_scene below runs
# again, and the timer warns of that while the next mode is read. The scenes follow at once.
suppress_message STA 3373

# read the fast twin of every slow cell library
foreach vt {RVT LVT SLVT} {
    read_liberty $libdir/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
    foreach group {INVBUF SIMPLE AO OA} {
        set slow_file [glob $libdir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
        read_liberty [string map {_SS_ _FF_} $slow_file]
    }
}

# The SRAMs have one typical view, which both corners share under the SDC's 10% derate.
set slow_libraries {}
set fast_libraries {}
foreach library [get_libs *] {
    set name [get_name $library]
    if {[string match *_SS_* $name]} {
        lappend slow_libraries $name
    } elseif {[string match *_FF_* $name]} {
        lappend fast_libraries $name
    } else {
        lappend slow_libraries $name
        lappend fast_libraries $name
    }
}

# The layout mode times every functional path. Scan capture times clk, hclk and tck together,
# as the tester clocks them, so the paths between them need hold repair there too.
set layout_mode [string map [list ${design_top}_ {}] [file rootname [file tail $layout_sdc]]]
set scan_sdc constraints/${design_top}_scan_capture.sdc

# Read the constraints of both modes, again once the tree exists.
proc read_modes {} {
    global layout_mode layout_sdc scan_sdc
    set_mode $layout_mode
    read_constraints $layout_sdc
    set_mode scan_capture
    read_constraints $scan_sdc
    set_mode $layout_mode
}

read_modes
define_scene slow -mode $layout_mode -liberty $slow_libraries
define_scene fast -mode $layout_mode -liberty $fast_libraries
define_scene scan_slow -mode scan_capture -liberty $slow_libraries
define_scene scan_fast -mode scan_capture -liberty $fast_libraries
