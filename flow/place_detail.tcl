# Repair and detailed placement of lsa

source flow/setup.tcl
read_db $build/stitch.odb
read_constraints $layout_sdc

set_routing_layers -signal $signal_layers -clock $clock_layers

# buffer long wires and fix slew, capacitance and fanout, the scan enable tree among them
estimate_parasitics -placement
repair_design

# legalize, then repair setup on ideal clocks
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose

# report timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 400 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $build/place_detail_paths.rpt
report_checks -path_delay max -group_path_count 5000 -format end > $build/place_detail_ends.rpt
report_wns -digits 1 > $build/place_detail_wns.rpt
report_tns -digits 1 >> $build/place_detail_wns.rpt
report_worst_slack -max -digits 1 >> $build/place_detail_wns.rpt
report_design_area >> $build/place_detail_wns.rpt
if {[info commands after_placement] ne ""} {
    after_placement place_detail
}

# Route once for congestion. The clock nets have no tree yet, so they are left out.
global_route -verbose -skip_large_fanout_nets 1000 -allow_congestion \
    -congestion_report_file $build/place_detail_congestion.rpt
write_stage place_detail
