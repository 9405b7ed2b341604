# Read-back of one timing model in a small top, against the flat timing of the netlist

source flow/views_setup.tcl
source flow/check_views_model_paths.tcl
set mode $::env(LSA_MODE)
set corner $::env(LSA_CORNER)
set top $::env(LSA_TOP)

# read the cells of the corner, for the port drivers, and the block's model
read_cell_libraries $corner
read_liberty $views/${design}_${mode}_$corner.lib
read_verilog $top
link_design ${design}_top

# Read the budgets that the flat timing wrote against the clock ports. Reading them must give no
# warning, such as for a port that the top lacks.
set path $build/check_${corner}_top_$mode.sdc
utl::teeStringBegin
set failed [catch {read_sdc $path} message]
set log [utl::teeStringEnd]
if {$failed} {
    utl::error FLW 80 "constraints $path: $message"
}
if {[regexp -line {^.*(WARNING|Warning).*$} $log line]} {
    utl::error FLW 81 "constraints $path gave a warning: $line"
}

# write the worst slack of each boundary group
set inputs {}
set outputs {}
foreach budget [read_budgets $views/${design}_$mode.sdc] {
    lassign $budget direction port
    if {$port ni {rst_n trst_n}} {
        lappend [expr {$direction eq "input" ? "inputs" : "outputs"}] $port
    }
}
set scene [lindex [lmap scene [sta::scenes] {$scene name}] 0]
set report [open $build/model_${mode}_$corner.rpt w]
puts $report "# Boundary slack through the model of mode $mode at corner $corner, in ps"
puts $report [format "%-14s %-8s %-6s %-12s %10s" mode corner check group slack]
write_boundary_rows $report $scene $mode $corner $inputs $outputs
close $report
utl::report "wrote $build/model_${mode}_$corner.rpt"
