# Read-back of the netlist, parasitics and constraints at one corner

source flow/views_setup.tcl
set corner $::env(LSA_CORNER)
set name $::env(LSA_CHECK)

# read the kit and the netlist
read_cell_libraries $corner
read_sram_libraries
read_verilog $views/$design.v
link_design $design

# Read each mode's constraints. They must source nothing, and reading them must give no warning,
# such as for a name that matches nothing.
foreach mode $modes {
    set path $views/${design}_$mode.sdc
    set file [open $path]
    set text [read $file]
    close $file
    if {[regexp -line {^\s*source\s.*$} $text line]} {
        utl::error FLW 61 "$path sources another file: $line"
    }
    utl::teeStringBegin
    set failed [catch {read_sdc -mode $mode $path} message]
    set log [utl::teeStringEnd]
    if {$failed} {
        utl::error FLW 62 "constraints $path: $message"
    }
    if {[regexp -line {^.*(WARNING|Warning).*$} $log line]} {
        utl::error FLW 63 "constraints $path gave a warning: $line"
    }
}

# one scene for each mode, with the parasitics of the corner
set libraries [lmap library [get_libs *] {get_name $library}]
foreach mode $modes {
    define_scene $mode -mode $mode -liberty $libraries
}
read_spef $views/${design}_$corner.spef

# Every driver with a load must have parasitics. Drivers of unloaded nets, such as the spare carry
# outputs of adders, have no wire to extract.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unloaded 0
set missing {}
foreach line [split $text \n] {
    if {![regexp {^\s*(\S+/\S+)\s*$} $line -> pin_name]} continue
    set net [get_nets -quiet -of_objects [get_pins $pin_name]]
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
        [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $loads]} {
        lappend missing $pin_name
    } else {
        incr unloaded
    }
}
if {![regexp {Found (\d+) unannotated drivers} $text -> count] ||
    ![regexp {Found (\d+) partially unannotated drivers} $text -> partly]} {
    utl::error FLW 64 "no counts in the parasitic annotation report:\n$text"
}
utl::report "corner $corner: $count drivers without parasitics, $unloaded of them without a load,\
    $partly with parasitics in part"
if {[llength $missing] || $partly} {
    utl::error FLW 65 "[llength $missing] loaded drivers have no parasitics, such as [lrange $missing 0 4],\
        and $partly have them in part"
}

# write the worst slack of every mode
set report [open $build/$name.rpt w]
puts $report "# Worst slack read back from the views at corner $corner, in ps"
puts $report [format "%-14s %-8s %-6s %-12s %10s" mode corner check group slack]
foreach mode $modes {
    write_slack_rows $report $mode $mode $corner
}
close $report
utl::report "wrote $build/$name.rpt"

source flow/check_views_model_paths.tcl

# Boundary slack of each mode, and the same budgets against the clock ports for the models in
# a small top. There an input's budget starts from the arrival of its reference register at this
# corner, and an output's budget ends there, so the arrival is added to an input delay and taken
# from an output delay. Each takes the arrival that the flat timing takes: the late one for an
# input's maximum and an output's minimum, the early one otherwise. Uncertainty, loads and
# drivers are those of the mode. The models hold the derates in their input checks, but not in
# their clock-to-output arcs, so the top derates cell delays alone, as the mode does, and never
# the checks.
set boundary [open $build/${name}_boundary.rpt w]
puts $boundary "# Boundary slack of the netlist at corner $corner without clock reconvergence credit, in ps"
puts $boundary [format "%-14s %-8s %-6s %-12s %10s" mode corner check group slack]
set credited [open $build/${name}_boundary_credit.rpt w]
puts $credited "# Boundary slack of the netlist at corner $corner with clock reconvergence credit, in ps"
puts $credited [format "%-14s %-8s %-6s %-12s %10s" mode corner check group slack]
foreach mode $modes {
    set_mode $mode
    set budgets [read_budgets $views/${design}_$mode.sdc]
    set inputs {}
    set outputs {}
    set arrivals {}
    set delays {}
    foreach budget $budgets {
        lassign $budget direction port side clock reference delay
        if {$port ni {rst_n trst_n}} {
            lappend [expr {$direction eq "input" ? "inputs" : "outputs"}] $port
        }
        if {![dict exists $arrivals $reference]} {
            dict set arrivals $reference [clock_arrival $mode $clock $reference]
        }
        lassign [dict get $arrivals $reference] early late
        foreach limit [expr {$side eq "both" ? {max min} : $side}] {
            set reference_late [expr {($direction eq "input") == ($limit eq "max")}]
            set arrival [expr {$reference_late ? $late : $early}]
            set shifted [expr {$direction eq "input" ? $delay + $arrival : $delay - $arrival}]
            lappend delays [format "set_%s_delay %.4f -clock \[get_clocks {%s}\] -%s -add_delay \[get_ports {%s}\]" \
                $direction $shifted $clock $limit $port]
        }
    }
    set top [open $build/${name}_top_$mode.sdc w]
    puts $top "# Port budgets of $design in mode $mode at corner $corner against the clock ports"
    set file [open $views/${design}_$mode.sdc]
    while {[gets $file line] >= 0} {
        if {[regexp {^(create_clock|set_propagated_clock|set_clock_uncertainty|set_load|set_driving_cell) } $line]} {
            puts $top $line
        } elseif {[regexp {^set_timing_derate (-early|-late) ([0-9.]+)$} $line -> side factor]} {
            puts $top "set_timing_derate -cell_delay $side $factor"
        }
    }
    close $file
    puts $top [join $delays \n]
    close $top
    dict for {reference times} $arrivals {
        utl::report "$mode: reference $reference at [lindex $times 0] to [lindex $times 1] ps"
    }

    # Write the worst slack of each boundary group with and without reconvergence credit. The
    # reference registers share clock buffers with the port registers, so flat timing credits the
    # derate of that common tree to the budget paths. A top can't give that credit to a path that
    # ends or starts outside the block, and a model can't hold it, so the models are compared with
    # the slack without it.
    write_boundary_rows $credited $mode $mode $corner $inputs $outputs
    set ::sta_crpr_enabled 0
    write_boundary_rows $boundary $mode $mode $corner $inputs $outputs
    set ::sta_crpr_enabled 1
}
close $boundary
close $credited
utl::report "wrote $build/${name}_boundary.rpt, $build/${name}_boundary_credit.rpt and the budgets of the top"
