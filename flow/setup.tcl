# Libraries and constraints for every layout stage

# The design is lsa, or the derivative that LSA_DESIGN names, with its own settings.
set design_top lsa
if {[info exists ::env(LSA_DESIGN)]} {
    set design_top $::env(LSA_DESIGN)
}
source [expr {$design_top eq "lsa" ? "flow/config.tcl" : "flow/config_$design_top.tcl"}]
if {[info exists ::env(LSA_HOOKS)]} {
    source $::env(LSA_HOOKS)
}
set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(LSA_BUILD)
set_thread_count $::env(LSA_THREADS)

# read technology, cells and macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_64x256.lef

# read the slow corner, sequential library first for its units
set libdir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
    read_liberty $libdir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $libdir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
}
read_liberty $libdir/fakeram_256x128.lib
read_liberty $libdir/fakeram7_64x256.lib

# set wire parasitics, with values for M8 and M9, which the platform leaves out
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# bar cells that repair must not pick
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DHL*_ASAP7* DLL*_ASAP7* ICG*_ASAP7*}

# Read one mode's constraints and stop on any warning, so that a name which matches nothing fails the run.
proc read_constraints {sdc} {
    utl::teeStringBegin
    set failed [catch {read_sdc $sdc} message]
    set log [utl::teeStringEnd]
    if {$failed} {
        utl::error FLW 1 "constraints $sdc: $message"
    }
    if {[regexp -line {^.*(WARNING|Warning).*$} $log line]} {
        utl::error FLW 2 "constraints $sdc gave a warning: $line"
    }
}

# Save a stage as a database and as DEF, which other tools read.
proc write_stage {name} {
    global build
    write_db $build/$name.odb
    write_def $build/$name.def
}

# Stop at an endpoint that no constraint reaches.
proc check_constraints {} {
    global build
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops > $build/check_setup.rpt
    set fp [open $build/check_setup.rpt]
    set text [string trim [read $fp]]
    close $fp
    if {$text ne ""} {
        utl::error FLW 3 "check_setup found problems, see $build/check_setup.rpt:\n[string range $text 0 2000]"
    }
}

# Stop at a macro outside the core or on another macro.
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    foreach inst $macros {
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            utl::error FLW 12 "macro [$inst getName] lies outside the core"
        }
        foreach other $macros {
            if {$other eq $inst} continue
            set obox [$other getBBox]
            if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
                [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
                utl::error FLW 13 "macros [$inst getName] and [$other getName] overlap"
            }
        }
    }
}

# Stop at a supply pin that is on no net, or a supply net in pieces.
proc check_supplies {} {
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                utl::error FLW 30 "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
            }
        }
    }
    check_power_grid -net VDD -floorplanning
    check_power_grid -net VSS -floorplanning
}
