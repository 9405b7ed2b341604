# Slack of the final layout by mode and corner, and the constraints of each mode

source flow/setup.tcl
source flow/views_setup.tcl
set layout $::env(LSA_LAYOUT)
read_def $layout/final.def
set ::clock_tree_built 1

# Read the typical and fast twins of the slow cell libraries. The fast RVT library splits the
# A to Y arcs of XOR2 and XNOR2 into other groups than the slow one, which is read first, and the
# timer warns of it at the first link. As in the flow's scenes, those arcs then read faster at
# the fast corner. A session of the fast corner alone times them in full.
suppress_message STA 1122
read_cell_libraries typical
read_cell_libraries fast

# sort the libraries by corner
set libraries {}
foreach library [get_libs *] {
    set name [get_name $library]
    set found 0
    foreach {corner tag} {slow _SS_ typical _TT_ fast _FF_} {
        if {[string match *${tag}* $name]} {
            dict lappend libraries $corner $name
            set found 1
        }
    }
    if {!$found} {
        foreach corner $corners {
            dict lappend libraries $corner $name
        }
    }
}

# Read every mode before the scenes, as the flow's final stage reads its two, so that the port
# budgets take the same reference registers. The timer warns of each mode without a scene while
# the next is read, and the scenes follow at once.
suppress_message STA 3373
foreach mode $modes {
    set_mode $mode
    read_constraints constraints/${design}_$mode.sdc
}

# one scene for each mode and corner, each with the extracted wires
foreach mode $modes {
    foreach corner $corners {
        define_scene ${mode}_$corner -mode $mode -liberty [dict get $libraries $corner]
        read_spef -corner ${mode}_$corner $views/${design}_$corner.spef
    }
}

# write the worst slack of every scene
set report [open $build/${design}_slack.rpt w]
puts $report "# Worst slack of $layout/final.def by mode and corner, in ps"
puts $report [format "%-14s %-8s %-6s %-12s %10s" mode corner check group slack]
foreach mode $modes {
    foreach corner $corners {
        write_slack_rows $report ${mode}_$corner $mode $corner
    }
}
close $report

# Write each mode's constraints with every number resolved. Each driving cell loses its library,
# which is the slow one, so that it takes the cell of whichever corner a session reads.
foreach mode $modes {
    write_sdc -mode $mode -digits 4 $build/${design}_${mode}_written.sdc
    set written [open $build/${design}_${mode}_written.sdc]
    set sdc [open $views/${design}_$mode.sdc w]
    puts $sdc "# Constraints of $design in mode $mode"
    puts $sdc "# Written by flow/views_timing.tcl from constraints/${design}_$mode.sdc on $layout/final.def; do not edit."
    while {[gets $written line] >= 0} {
        if {[regexp {^# (generated-by|libraries):} $line]} continue
        regsub {^(set_driving_cell) -library \S+} $line {\1} line
        puts $sdc $line
    }
    close $written
    close $sdc
}

# The timing models take each mode's constraints without the driving cells, which would
# count the clock port's driver into every arc.
foreach mode $modes {
    set sdc [open $views/${design}_$mode.sdc]
    set model [open $build/${design}_model_$mode.sdc w]
    while {[gets $sdc line] >= 0} {
        if {![string match {set_driving_cell *} $line]} {
            puts $model $line
        }
    }
    close $sdc
    close $model
}
