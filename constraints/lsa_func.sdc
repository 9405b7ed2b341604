# Functional mode of lsa

set lsa_mode func
source constraints/clocks.sdc

# Functional use holds the scan mode off.
set_case_analysis 0 [get_ports scan_mode]
# Functional use holds the shift enable off.
set_case_analysis 0 [get_ports scan_en]

# Hold every copy of the BIST select register at 0 (its QN output at 1), so that the BIST
# inputs of the SRAM wrappers are not timed here. The mbist mode times them at full speed.
set_case_analysis 1 [get_pins -of_objects [get_cells *bist_sel_q*] -filter "lib_pin_name == QN"]

source constraints/environment.sdc
source constraints/ports_functional.sdc
source constraints/crossings.sdc
