# Global placement of lsa

source flow/setup.tcl
read_db $build/scan.odb
read_constraints $layout_sdc
check_constraints

set_routing_layers -signal $signal_layers -clock $clock_layers

# spread the cells, timing-driven
global_placement -timing_driven -routability_driven -density $place_density

# report timing at the slow corner before repair
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 400 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $build/place_global_paths.rpt
report_checks -path_delay max -group_path_count 5000 -format end > $build/place_global_ends.rpt
report_wns -digits 1 > $build/place_global_wns.rpt
report_tns -digits 1 >> $build/place_global_wns.rpt
report_worst_slack -max -digits 1 >> $build/place_global_wns.rpt
if {[info commands after_placement] ne ""} {
    after_placement place_global
}

# check supplies and macros
global_connect
check_supplies
check_macros

write_stage place_global
write_verilog $build/place_global.v
