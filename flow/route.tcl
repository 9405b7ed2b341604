# Routing of lsa

source flow/setup.tcl
read_db $build/cts.odb
set ::clock_tree_built 1
source flow/scenes.tcl

# Signals stay on M2 to M7, so M8 and M9 carry the supply alone.
set_routing_layers -signal $signal_layers -clock $clock_layers

# route globally, which stops on overflow
global_route -verbose -congestion_report_file $build/route_congestion.rpt

# repair on global routes at both corners and in both modes
global_route -start_incremental
estimate_parasitics -global_routing

# Repair slew and load with the scan enable free, so that its buffer tree is repaired too.
# Scan capture leaves it free anyway.
set_mode $layout_mode
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose
global_route -end_incremental

# Fill the rows with decap and filler cells before detailed routing, since decap put in later can
# break spacing to the wires. Each threshold voltage has its own implant, so every flavour is offered.
set fill_cells {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^(DECAPx(10|6|4|2|1)|FILLER|FILLERxp5)_ASAP7_75t_} [$master getName]]} {
            lappend fill_cells [$master getName]
        }
    }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# route in detail
detailed_route -output_drc $build/route_drc.rpt -verbose 1

# Save before extraction, which drops the router's patches.
global_connect
check_supplies
write_stage route
write_verilog -remove_cells [concat $fill_cells TAPCELL_ASAP7_75t_R] $build/route.v

# extract, and report timing at both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route.spef
foreach scene {slow fast scan_slow scan_fast} {
    read_spef -corner $scene $build/route.spef
}
foreach scene {slow fast} {
    report_checks -path_delay max -scene $scene -group_path_count 50 -endpoint_path_count 1 \
        -sort_by_slack -fields {slew cap fanout} -digits 1 > $build/route_paths_$scene.rpt
    report_checks -path_delay min -scene $scene -group_path_count 50 -endpoint_path_count 1 \
        -sort_by_slack -digits 1 >> $build/route_paths_$scene.rpt
}
report_wns -digits 1 > $build/route_wns.rpt
report_tns -digits 1 >> $build/route_wns.rpt
report_worst_slack -max -digits 1 >> $build/route_wns.rpt
report_worst_slack -min -digits 1 >> $build/route_wns.rpt
report_design_area >> $build/route_wns.rpt
report_clock_skew > $build/route_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/route_limits.rpt
report_wire_length -summary > $build/route_wires.rpt
