# Read-back of the netlist with supply pins

source flow/views_setup.tcl
set netlist $views/${design}_pg.v

# read the kit, the SRAMs and the netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_verilog $netlist
link_design $design
set block [ord::get_db_block]

# the block's own supply ports
foreach rail {VDD VSS} {
    if {[$block findBTerm $rail] eq "NULL"} {
        utl::error FLW 140 "$netlist has no port $rail"
    }
}

# Every supply pin of every cell must be on the rail of its type.
set rail_of {POWER VDD GROUND VSS}
set checked 0
set wrong {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} continue
        incr checked
        set net [$iterm getNet]
        set name [expr {$net eq "NULL" ? "nothing" : [$net getName]}]
        if {$name ne [dict get $rail_of $type]} {
            lappend wrong "[$inst getName]/[[$iterm getMTerm] getName] on $name"
        }
    }
}
utl::report "$netlist: [llength [$block getInsts]] cells, $checked supply pins"
if {!$checked} {
    utl::error FLW 141 "$netlist has no supply pin on any cell"
}
if {[llength $wrong]} {
    utl::error FLW 142 "[llength $wrong] supply pins off their rail: [lrange $wrong 0 4]"
}

# The netlist without supplies must hold the same cells. The database escapes the brackets in
# the names that the netlist writes plain.
set plain [open $views/$design.v]
set names {}
while {[gets $plain line] >= 0} {
    if {[regexp {^ (\S+) (\S+)\s+\(} $line -> master name]} {
        dict set names [string trimleft $name \\] $master
    }
}
close $plain
set missing {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $names $name] || [dict get $names $name] ne [[$inst getMaster] getName]} {
        lappend missing $name
    }
}
if {[dict size $names] != [llength [$block getInsts]] || [llength $missing]} {
    utl::error FLW 143 "$views/$design.v has [dict size $names] cells and $netlist [llength [$block getInsts]];\
        [llength $missing] differ: [lrange $missing 0 4]"
}
utl::report "every supply pin on VDD or VSS by its type, and the same [dict size $names] cells as $views/$design.v"
