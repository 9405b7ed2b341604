# Port budgets and boundary paths of the block, for the read-back of the timing models

# Early and late arrival of the rising clock edge at a register's clock pin, in ps. Stop if the
# report does not give them.
proc clock_arrival {scene clock pin} {
    with_output_to_variable text {report_arrival -scene $scene -digits 6 $pin}
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
        utl::error FLW 66 "no $clock arrival at $pin in scene $scene:\n$text"
    }
    return [list $early $late]
}

# Worst setup or hold slack of the paths from the ports or clocks in from to those in to, split
# by whether they start and end at a budgeted port: {inputs to registers, registers to outputs,
# inputs to outputs}. A split without a path is empty.
proc boundary_slack {scene from to side inputs outputs} {
    set found [list {} {} {}]
    set paths [find_timing_paths -from $from -to $to -path_delay $side -scenes $scene \
        -group_path_count 200 -endpoint_path_count 1 -sort_by_slack]
    foreach path $paths {
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        set index [expr {($start in $inputs) + 2 * ($end in $outputs) - 1}]
        if {$index < 0} continue
        set slack [get_property $path slack]
        set worst [lindex $found $index]
        if {$worst eq "" || $slack < $worst} {
            lset found $index $slack
        }
    }
    return $found
}

# Read the port budgets of a mode's constraints as {port side clock reference delay}, where side
# is max, min or both. Any other form of the commands stops the run.
proc read_budgets {path} {
    set file [open $path]
    set budgets {}
    set number 0
    while {[gets $file line] >= 0} {
        incr number
        if {![regexp {^set_(input|output)_delay } $line]} continue
        if {![regexp {^set_(input|output)_delay (-?[0-9.]+) -clock \[get_clocks \{(\w+)\}\]( -max| -min)? -add_delay -reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]$} \
                $line -> direction delay clock side reference port]} {
            utl::error FLW 67 "$path:$number: unread port delay: $line"
        }
        set side [expr {$side eq "" ? "both" : [string trim $side " -"]}]
        lappend budgets [list $direction $port $side $clock $reference $delay]
    }
    close $file
    return $budgets
}

# Write the worst setup and hold slack of each boundary group of a scene as rows of mode, corner,
# check, group and slack in ps: inputs to registers and registers to outputs by clock, inputs to
# outputs, and the release of trst_n at the TAP.
proc write_boundary_rows {channel scene mode corner inputs outputs} {
    set inputs [lsort -unique $inputs]
    set outputs [lsort -unique $outputs]
    foreach {check side} {setup max hold min} {
        foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
            lassign [boundary_slack $scene [get_ports $inputs] [get_clocks $clock] $side $inputs $outputs] in_reg
            lassign [boundary_slack $scene [get_clocks $clock] [get_ports $outputs] $side $inputs $outputs] - reg_out
            foreach group [list in_reg_$clock reg_out_$clock] slack [list $in_reg $reg_out] {
                if {$slack ne ""} {
                    puts $channel [format "%-14s %-8s %-6s %-12s %10.3f" $mode $corner $check $group $slack]
                }
            }
        }
        lassign [boundary_slack $scene [get_ports $inputs] [get_ports $outputs] $side $inputs $outputs] - - in_out
        if {$in_out ne ""} {
            puts $channel [format "%-14s %-8s %-6s %-12s %10.3f" $mode $corner $check in_out $in_out]
        }
        set release [find_timing_paths -from [get_ports trst_n] -to [get_clocks tck] -path_delay $side -scenes $scene]
        if {[llength $release]} {
            puts $channel [format "%-14s %-8s %-6s %-12s %10.3f" $mode $corner $check trst_n_tck \
                [get_property [lindex $release 0] slack]]
        }
    }
}
