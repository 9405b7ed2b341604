# Read-back of the abstract and timing models as a macro in a small top

source flow/views_setup.tcl
set top $::env(LSA_TOP)

# read the kit and the block's abstract
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $views/$design.lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    utl::error FLW 70 "$views/$design.lef has no macro $design"
}

# read the kit and the block's functional model at every corner
define_corners {*}$corners
foreach corner $corners {
    read_cell_libraries $corner -corner $corner
    read_liberty -corner $corner $views/${design}_func_$corner.lib
}

# sort the abstract's pins into signals and supplies
set lef_pins {}
set supplies {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supplies [$mterm getName]
    } else {
        lappend lef_pins [$mterm getName]
    }
}
set lef_pins [lsort $lef_pins]
utl::report "abstract: [llength $lef_pins] signal pins, supplies [lsort $supplies]"
if {[lsort $supplies] ne {VDD VSS}} {
    utl::error FLW 71 "the abstract's supply pins are [lsort $supplies], not VDD and VSS"
}

# Stop at a pin that the abstract and a model do not share. The timer only warns of one, so
# the top would be timed without it.
proc compare_pins {what names} {
    global lef_pins
    set only_lef {}
    foreach name $lef_pins {
        if {$name ni $names} {
            lappend only_lef $name
        }
    }
    set only_other {}
    foreach name $names {
        if {$name ni $lef_pins} {
            lappend only_other $name
        }
    }
    if {[llength $only_lef] || [llength $only_other]} {
        utl::error FLW 72 "the abstract and $what differ. Missing from the abstract: [llength $only_other]\
            [lrange $only_other 0 4]. Missing from $what: [llength $only_lef] [lrange $only_lef 0 4]."
    }
    utl::report "$what: the same [llength $names] signal pins as the abstract"
}

foreach corner $corners {
    set pins [lmap pin [get_lib_pins ${design}_func_$corner/$design/*] {get_name $pin}]
    compare_pins "the $corner model" [lsort -unique $pins]
}

# link the top, whose ports are the block netlist's ports
read_verilog $top
link_design ${design}_top
compare_pins "the netlist" [lsort [lmap port [get_ports *] {get_name $port}]]

# place the block with eight rows of core around it
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set margin 2.16
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$width + 4 * $margin}] [expr {$height + 4 * $margin}]] \
    -core_area [list $margin $margin [expr {$width + 3 * $margin}] [expr {$height + 3 * $margin}]]
source $platform/openRoad/make_tracks.tcl
set instance u_$design
place_macro -macro_name $instance -location [list [expr {2 * $margin}] [expr {2 * $margin}]]
set inst [[ord::get_db_block] findInst $instance]
set box [$inst getBBox]
utl::report "$instance [$inst getPlacementStatus] at ([expr {[$box xMin] / double($dbu)}], [expr {[$box yMin] / double($dbu)}])\
    [expr {[$box getDX] / double($dbu)}] x [expr {[$box getDY] / double($dbu)}] um"
if {![$inst isPlaced] || [$box getDX] != [$master getWidth] || [$box getDY] != [$master getHeight]} {
    utl::error FLW 73 "$instance is not placed with the abstract's outline"
}

# Every signal pin must lie on the placed block's edge, and the supplies on M9 inside it.
set off_edge {}
set off_grid {}
foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    set pin_box [$iterm getBBox]
    if {$name in $supplies} {
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[[$shape getTechLayer] getName] ne "M9"} {
                    lappend off_grid "$name on [[$shape getTechLayer] getName]"
                }
            }
        }
        continue
    }
    if {[$pin_box xMin] != [$box xMin] && [$pin_box xMax] != [$box xMax] &&
        [$pin_box yMin] != [$box yMin] && [$pin_box yMax] != [$box yMax]} {
        lappend off_edge $name
    }
}
if {[llength $off_edge] || [llength $off_grid]} {
    utl::error FLW 74 "pins off the block's edge: [lrange $off_edge 0 4]; supply shapes off M9: [lrange $off_grid 0 4]"
}
check_placement -verbose

# Time the block's ports from the top, each group on its own clock with no outside delay.
create_clock -name clk -period 941 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
create_clock -name tck -period 20000 [get_ports tck]
set_propagated_clock [all_clocks]
set_input_delay 0 -clock clk [get_ports {rx_* tx_* tbase_sync}]
set_output_delay 0 -clock clk [get_ports {res_* fail_flag*}]
set_input_delay 0 -clock hclk [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready hresetn}]
set_output_delay 0 -clock hclk [get_ports {hrdata* hreadyout hresp}]
set_input_delay 0 -clock tck [get_ports {tms tdi}]
set_output_delay 0 -clock tck [get_ports tdo]

# Each group must have checks and arcs at every corner, and the clock-to-output of the result
# stream must grow from the fast corner to the slow one.
set samples {{rx_valid[0]} input {haddr[0]} input tdi input {res_valid} output {hrdata[0]} output tdo output}
set report [open $build/check_macro.rpt w]
puts $report "# Ports of $instance timed from the top through the block's models, in ps"
puts $report [format "%-12s %-8s %10s %10s %10s" port corner arrival setup hold]
set result_arrival {}
foreach corner $corners {
    foreach {port direction} $samples {
        set target [expr {$direction eq "input" ? [get_pins $instance/$port] : [get_ports $port]}]
        set late [find_timing_paths -to $target -path_delay max -scenes $corner]
        set early [find_timing_paths -to $target -path_delay min -scenes $corner]
        if {![llength $late] || ![llength $early]} {
            utl::error FLW 75 "no setup or hold check at $port at corner $corner"
        }
        set arrival [get_property [lindex $late 0] arrival]
        puts $report [format "%-12s %-8s %10.2f %10.2f %10.2f" $port $corner $arrival \
            [get_property [lindex $late 0] slack] [get_property [lindex $early 0] slack]]
        if {$port eq "res_valid"} {
            lappend result_arrival $arrival
        }
    }
}
close $report
lassign $result_arrival slow typical fast
if {!($fast < $typical && $typical < $slow)} {
    utl::error FLW 76 "clock-to-output of res_valid does not grow from fast to slow: $result_arrival ps"
}
utl::report "res_valid clock-to-output: slow $slow, typical $typical, fast $fast ps"
utl::report "wrote $build/check_macro.rpt"
