# Picture of a placed layout

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_def $::env(LSA_DEF)

# draw cells and macros without wires
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    lappend options -display_option [list "Layers/$layer" false]
}
save_image -resolution 0.27 {*}$options \
    -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
    [file normalize $::env(LSA_IMAGE)]
