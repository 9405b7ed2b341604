# Timing model of lsa at one corner

source flow/views_setup.tcl
set corner $::env(LSA_CORNER)

# Read one corner alone. With several in one session, the model of the fast corner takes the
# slow corner's clock-to-output.
read_cell_libraries $corner
read_sram_libraries
read_verilog $views/lsa.v
link_design lsa
read_sdc $build/lsa_model.sdc
read_spef $views/lsa_$corner.spef

# write the block as one cell, with its port checks and arcs
write_timing_model -library_name lsa_$corner -cell_name lsa $views/lsa_$corner.lib
