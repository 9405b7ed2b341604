# endpoints that no constraint reaches
read_constraints tests/cases/flow_sdc_clocks_only.sdc
check_constraints
