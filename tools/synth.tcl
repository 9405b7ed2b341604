# Synthesis of lsa

set platform $::env(FLOW_HOME)/platforms/asap7
set libdir $platform/lib/NLDM
set build $::env(LSA_BUILD)
set_thread_count $::env(LSA_THREADS)

# read the slow corner, three threshold flavours
# The sequential library goes first because it sets the time unit (ps).
foreach vt {RVT LVT SLVT} {
    read_liberty $libdir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $libdir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
}

# read the macros last
read_liberty $libdir/fakeram_256x128.lib
read_liberty $libdir/fakeram7_64x256.lib

# read the technology for wire estimates
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef

# bar cells that block the scan swap or crowd the pins
# DFFHQx4 and DFFLQx4 have no scan twin, and the scan flops themselves come in after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF*_ASAP7* DHL*_ASAP7* DLL*_ASAP7*}

# Keep every register of the text, under the names that the RTL reader of the sign-off
# comparison gives them. The list holds those names, so that array rows are neither joined nor
# added where that reader keeps them apart, and every register pairs with the RTL by name.
set_design_rules -same_polarity
set_register_policy -like $::env(LSA_REGISTERS) keep
set_keep_registers

# read the RTL, with array bits named as slang names them, and the functional constraints,
# which source the port-budget helper
read_rtl -top $::env(LSA_DESIGN) -arrays bits {*}$::env(LSA_FILES)
read_sdc -read_dir /opt/signoff $::env(LSA_SDC)

# build and report
synthesize -effort high -stages $build/stages
report_results > $build/synth_results.rpt
report_cell_usage > $build/synth_cells.rpt
report_checks -path_count 20 > $build/synth_paths.rpt
write_netlist -flat -paths $build/synth.v.new
