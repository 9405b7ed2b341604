# Constraints of one mode on the placed layout

source flow/setup.tcl
set stage [expr {[info exists ::env(LSA_STAGE)] ? $::env(LSA_STAGE) : "place_global"}]
read_db $build/$stage.odb
set mode $::env(LSA_MODE)
read_constraints constraints/${design_top}_$mode.sdc
check_constraints

estimate_parasitics -placement
report_wns -digits 1 > $build/${stage}_$mode.rpt
report_tns -digits 1 >> $build/${stage}_$mode.rpt
report_worst_slack -max -digits 1 >> $build/${stage}_$mode.rpt
report_worst_slack -min -digits 1 >> $build/${stage}_$mode.rpt
