# Read-back of the netlist, parasitics and constraints of lsa at one corner

source flow/views_setup.tcl
set corner $::env(LSA_CORNER)
set name $::env(LSA_CHECK)

# read the kit and the netlist
read_cell_libraries $corner
read_sram_libraries
read_verilog $views/lsa.v
link_design lsa

# Read each mode's constraints. They must source nothing, and reading them must give no warning,
# such as for a name that matches nothing.
foreach mode $modes {
    set path $views/lsa_$mode.sdc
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
read_spef $views/lsa_$corner.spef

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
