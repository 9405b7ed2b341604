# Clocks without port budgets or exceptions
set lsa_mode func
source constraints/clocks.sdc
