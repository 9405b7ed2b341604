# Timing model of the block in one mode at one corner

source flow/views_setup.tcl
set mode $::env(LSA_MODE)
set corner $::env(LSA_CORNER)

# Read one corner alone. With several in one session, the model of the fast corner takes the
# slow corner's clock-to-output.
read_cell_libraries $corner
read_sram_libraries
read_verilog $views/$design.v
link_design $design
read_sdc $build/${design}_model_$mode.sdc
read_spef $views/${design}_$corner.spef

# write the block as one cell, with its port checks and arcs
set model $build/${design}_${mode}_${corner}_written.lib
write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design $model
utl::report "wrote $model"
