# Scan shift mode of lsa

set lsa_mode scan_shift
source constraints/clocks.sdc

# The tester holds the scan mode on.
set_case_analysis 1 [get_ports scan_mode]
# The tester holds the shift enable on while the chains shift.
set_case_analysis 1 [get_ports scan_en]

source constraints/environment.sdc
source constraints/ports_scan.sdc
