# Scan flop swap of lsa

source flow/setup.tcl
read_db $build/floorplan.odb
read_constraints $layout_sdc

set db [ord::get_db]
set block [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
    set scan_en [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_en
}

# Swap every flop for its scan twin. Until the chains are stitched, each scan input
# reads the flop's own output, which keeps the function while scan_en is low.
set swapped 0
set exempt {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $name -> edge drive vt]} {
        if {[regexp {^DFF} $name]} {
            lappend exempt $inst
        }
        continue
    }
    set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
        utl::error FLW 40 "no scan twin for [$inst getName] ($name)"
    }
    # The twin has more pins, so the flop is made anew under the same name.
    set flop [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $flop]
    if {[dict get $nets QN] eq "NULL"} {
        dict set nets QN [odb::dbNet_create $block "${flop}_qn"]
    }
    dict for {pin net} $nets {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SI] connect [dict get $nets QN]
    [$inst findITerm SE] connect $scan_en
    incr swapped
}

# Flops without a twin must be ones that the chains leave out on purpose.
foreach inst $exempt {
    set name [$inst getName]
    set allowed 0
    foreach pattern $scan_exempt {
        if {[string match $pattern $name]} {
            set allowed 1
        }
    }
    if {!$allowed} {
        utl::error FLW 41 "flop $name ([[$inst getMaster] getName]) has no scan twin and is not exempt"
    }
}
utl::report "scan flops: $swapped, left out: [llength $exempt]"

write_stage scan
