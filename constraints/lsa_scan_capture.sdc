# Scan capture mode of lsa

set lsa_mode scan_capture
source constraints/clocks.sdc

# The tester holds the scan mode on.
set_case_analysis 1 [get_ports scan_mode]
# The shift enable is left free, so that its change between the shift pulses and the capture
# pulse is timed. Each scan flop then has both its inputs timed, at the tester's cycle.

source constraints/environment.sdc
source constraints/ports_scan.sdc
