# Memory BIST mode of lsa

# The BIST select is left free, so the switch from functional to BIST inputs is timed at full speed.
set lsa_mode mbist
source constraints/clocks.sdc

# Functional use holds the scan mode off.
set_case_analysis 0 [get_ports scan_mode]
# Functional use holds the shift enable off.
set_case_analysis 0 [get_ports scan_en]

source constraints/environment.sdc
source constraints/ports_functional.sdc
source constraints/crossings.sdc
