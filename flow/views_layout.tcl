# Abstract, supply netlist and parasitics of the block

source flow/setup.tcl
source flow/views_setup.tcl
set layout $::env(LSA_LAYOUT)
read_def $layout/final.def

# Write the abstract with every layer in use blocked over the die. scripts/views_lef.py then
# gives the supply pins their bump sites and checks the result.
write_abstract_lef -bloat_occupied_layers $build/${design}_abstract.lef

# write the netlist with supply pins, leaving out fill and taps as the final netlist does
set physical_cells {TAPCELL_ASAP7_75t_R}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^(DECAPx(10|6|4|2|1)|FILLER|FILLERxp5)_ASAP7_75t_} [$master getName]]} {
            lappend physical_cells [$master getName]
        }
    }
}
write_verilog -include_pwr_gnd -remove_cells $physical_cells $views/${design}_pg.v

# The kit has one RC model, so the routed wires are extracted once. The file is linked under each
# corner's name, as integration reads one file a corner.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/${design}_slow.spef
foreach corner {typical fast} {
    file delete $views/${design}_$corner.spef
    file link -hard $views/${design}_$corner.spef $views/${design}_slow.spef
}
