# an SDC name that matches nothing
read_constraints tests/cases/flow_sdc_unmatched.sdc
