# Timing model of lsa in one mode at one corner

source flow/views_setup.tcl
set mode $::env(LSA_MODE)
set corner $::env(LSA_CORNER)

# Read one corner alone. With several in one session, the model of the fast corner takes the
# slow corner's clock-to-output.
read_cell_libraries $corner
read_sram_libraries
read_verilog $views/lsa.v
link_design lsa
read_sdc $build/lsa_model_$mode.sdc
read_spef $views/lsa_$corner.spef

# write the block as one cell, with its port checks and arcs
write_timing_model -library_name lsa_${mode}_$corner -cell_name lsa $build/lsa_${mode}_${corner}_written.lib
utl::report "wrote $build/lsa_${mode}_${corner}_written.lib"
