# Functional constraints with an exception on a unit that does not exist
source constraints/lsa_func.sdc

# The skew unit has no such register, so this exception matches nothing.
set_false_path -to [get_cells u_skew.no_such_register*]
