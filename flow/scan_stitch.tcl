# Scan chain stitching of lsa

source flow/setup.tcl
read_db $build/place_global.odb
read_constraints $layout_sdc

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains 24

proc distance {x1 y1 x2 y2} {
    expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

proc centre {inst} {
    global dbu
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc port_centre {name} {
    global dbu
    set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# The clock port and active edge that reach a register, through buffers, inverters and clock gates.
proc clock_source {inst} {
    set edge [expr {[string match SDFL* [[$inst getMaster] getName]] ? "fall" : "rise"}]
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] $edge]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$cell findITerm CLK] getNet]
            continue
        }
        if {![regexp {^(BUF|INV|HB)} $master]} break
        if {[string match *INV* $master]} {
            set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
        }
        foreach iterm [$cell getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    utl::error FLW 50 "no clock port reaches [$inst getName]"
}

# Shorten a path of nodes by reversing stretches of it (2-opt within a window). The first and
# last nodes stay where they are.
proc shorten {path} {
    global node_x node_y window
    set xs [lmap node $path { set node_x($node) }]
    set ys [lmap node $path { set node_y($node) }]
    set count [llength $path]
    for {set pass 0} {$pass < 20} {incr pass} {
        set better 0
        for {set i 1} {$i < $count - 2} {incr i} {
            set ax [lindex $xs [expr {$i - 1}]]
            set ay [lindex $ys [expr {$i - 1}]]
            set bx [lindex $xs $i]
            set by [lindex $ys $i]
            set last [expr {min($i + $window, $count - 2)}]
            for {set j [expr {$i + 1}]} {$j <= $last} {incr j} {
                set cx [lindex $xs $j]
                set cy [lindex $ys $j]
                set dx [lindex $xs [expr {$j + 1}]]
                set dy [lindex $ys [expr {$j + 1}]]
                set gain [expr {abs($ax - $bx) + abs($ay - $by) + abs($cx - $dx) + abs($cy - $dy)
                    - abs($ax - $cx) - abs($ay - $cy) - abs($bx - $dx) - abs($by - $dy)}]
                if {$gain > 1e-6} {
                    set xs [lreplace $xs $i $j {*}[lreverse [lrange $xs $i $j]]]
                    set ys [lreplace $ys $i $j {*}[lreverse [lrange $ys $i $j]]]
                    set path [lreplace $path $i $j {*}[lreverse [lrange $path $i $j]]]
                    set bx $cx
                    set by $cy
                    set better 1
                }
            }
        }
        if {!$better} break
    }
    return $path
}

# Move runs of one to three nodes to where they lengthen the path least, within a window
# (or-opt). The first and last nodes stay where they are.
proc relocate {path} {
    global node_x node_y
    set window 30
    for {set pass 0} {$pass < 10} {incr pass} {
        set better 0
        foreach size {1 2 3} {
            for {set i 1} {$i + $size < [llength $path] - 1} {incr i} {
                set run [lrange $path $i [expr {$i + $size - 1}]]
                set head [lindex $run 0]
                set tail [lindex $run end]
                set before [lindex $path [expr {$i - 1}]]
                set after [lindex $path [expr {$i + $size}]]
                set saved [expr {abs($node_x($before) - $node_x($head)) + abs($node_y($before) - $node_y($head))
                    + abs($node_x($tail) - $node_x($after)) + abs($node_y($tail) - $node_y($after))
                    - abs($node_x($before) - $node_x($after)) - abs($node_y($before) - $node_y($after))}]
                if {$saved < 1e-6} continue
                set rest [lreplace $path $i [expr {$i + $size - 1}]]
                set best_cost [expr {$saved - 1e-6}]
                set best {}
                set last [expr {min($i + $window, [llength $rest] - 2)}]
                for {set j [expr {max(0, $i - $window)}]} {$j <= $last} {incr j} {
                    set a [lindex $rest $j]
                    set b [lindex $rest [expr {$j + 1}]]
                    set joined [expr {abs($node_x($a) - $node_x($b)) + abs($node_y($a) - $node_y($b))}]
                    set forward [expr {abs($node_x($a) - $node_x($head)) + abs($node_y($a) - $node_y($head))
                        + abs($node_x($tail) - $node_x($b)) + abs($node_y($tail) - $node_y($b)) - $joined}]
                    set backward [expr {abs($node_x($a) - $node_x($tail)) + abs($node_y($a) - $node_y($tail))
                        + abs($node_x($head) - $node_x($b)) + abs($node_y($head) - $node_y($b)) - $joined}]
                    if {$forward < $best_cost} {
                        set best_cost $forward
                        set best [list $j $run]
                    }
                    if {$backward < $best_cost} {
                        set best_cost $backward
                        set best [list $j [lreverse $run]]
                    }
                }
                if {[llength $best]} {
                    lassign $best j run
                    set path [linsert $rest [expr {$j + 1}] {*}$run]
                    set better 1
                }
            }
        }
        if {!$better} break
    }
    return $path
}

# Order nodes between two end nodes: serpentine lanes of about lane_width, north on even lanes
# and south on odd ones, then shortened and runs moved.
proc order_nodes {nodes from to} {
    global node_x node_y lane_width
    if {![llength $nodes]} {
        return [list $from $to]
    }
    set xs [lmap node $nodes { set node_x($node) }]
    set left [tcl::mathfunc::min {*}$xs]
    set width [expr {max([tcl::mathfunc::max {*}$xs] - $left, 1e-3)}]
    set lanes [expr {2 * max(1, round($width / (2 * $lane_width)))}]
    set keyed {}
    foreach node $nodes {
        set lane [expr {min($lanes - 1, int(($node_x($node) - $left) / $width * $lanes))}]
        set key [expr {$lane % 2 ? -$node_y($node) : $node_y($node)}]
        lappend keyed [list $lane $key $node]
    }
    set ordered [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $item 2 }]
    relocate [shorten [concat $from $ordered $to]]
}

# Order nodes greedily from the node nearest a point, for the small clock groups.
proc nearest_first {nodes x y} {
    global node_x node_y
    set result {}
    while {[llength $nodes]} {
        set best 0
        set best_distance inf
        set index 0
        foreach node $nodes {
            set d [distance $x $y $node_x($node) $node_y($node)]
            if {$d < $best_distance} {
                set best $index
                set best_distance $d
            }
            incr index
        }
        set node [lindex $nodes $best]
        lappend result $node
        set nodes [lreplace $nodes $best $best]
        set x $node_x($node)
        set y $node_y($node)
    }
    return $result
}

# collect scan flops by clock and edge
set flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^SDF[HL]} $master]} {
        lappend flops $inst
        set domain($inst) [clock_source $inst]
    } elseif {[regexp {^DFF} $master]} {
        utl::report "left out of the chains: [$inst getName] ($master)"
    }
}

# Take a synchronizer's first stage together with its own second stage, so that the first
# stage only ever feeds the next flop and no chain ends on it.
foreach inst $flops {
    set by_name([$inst getName]) $inst
}
set nodes {}
foreach inst $flops {
    set name [$inst getName]
    if {[string match *sync_q* $name] && [info exists by_name([string map {sync_q sync_meta} $name])]} continue
    if {[string match *sync_meta* $name]} {
        set second [string map {sync_meta sync_q} $name]
        if {![info exists by_name($second)] || $domain($by_name($second)) ne $domain($inst)} {
            utl::error FLW 51 "synchronizer stage $name has no second stage on its clock"
        }
        set members [list $inst $by_name($second)]
    } else {
        set members [list $inst]
    }
    set node [llength $nodes]
    lappend nodes $node
    set node_members($node) $members
    set node_domain($node) $domain($inst)
    lassign [centre [lindex $members end]] node_x($node) node_y($node)
}

# The largest clock on its rising edge runs the chains. Every other clock forms one group,
# rising edge first, that joins the chain passing over it.
set sizes {}
foreach node $nodes {
    dict incr sizes $node_domain($node) [llength $node_members($node)]
}
set main [lindex [lsort -stride 2 -index 1 -integer -decreasing $sizes] 0]
if {[lindex $main 1] ne "rise"} {
    utl::error FLW 52 "the largest clock domain $main is not rising-edge"
}
set main_nodes {}
set groups {}
foreach node $nodes {
    lassign $node_domain($node) clock edge
    if {$node_domain($node) eq $main} {
        lappend main_nodes $node
    } else {
        dict lappend groups $clock $node
    }
}
set total [llength $flops]
utl::report "scan flops: $total, [llength $main_nodes] nodes on $main, other clocks: [dict keys $groups]"

# cut stripes of equal flop count, west to east
set all_x [lsort -real [lmap inst $flops { lindex [centre $inst] 0 }]]
set bounds {}
for {set chain 1} {$chain < $chains} {incr chain} {
    lappend bounds [lindex $all_x [expr {$chain * $total / $chains}]]
}
proc stripe_of {x} {
    global bounds
    set chain 0
    foreach bound $bounds {
        if {$x < $bound} break
        incr chain
    }
    return $chain
}

# give each other clock to the stripe over its centre
for {set chain 0} {$chain < $chains} {incr chain} {
    set chain_groups($chain) {}
    set chain_size($chain) 0
}
dict for {clock members} $groups {
    set x 0.0
    set count 0
    foreach node $members {
        set x [expr {$x + $node_x($node)}]
        incr count [llength $node_members($node)]
    }
    set chain [stripe_of [expr {$x / [llength $members]}]]
    lappend chain_groups($chain) $clock
    incr chain_size($chain) $count
    utl::report "clock $clock: $count flops join chain $chain"
}

# fill the stripes with the main clock's flops up to an equal length
set sorted [lsort -real -index 1 [lmap node $main_nodes { list $node $node_x($node) }]]
set taken 0
set index 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set target [expr {($chain + 1) * $total / $chains}]
    set chain_main($chain) {}
    set wanted [expr {$target - $taken}]
    set count $chain_size($chain)
    while {$count < $wanted && $index < [llength $sorted]} {
        set node [lindex $sorted $index 0]
        lappend chain_main($chain) $node
        incr count [llength $node_members($node)]
        incr index
    }
    set chain_size($chain) $count
    incr taken $count
}
if {$index != [llength $sorted]} {
    utl::error FLW 53 "[expr {[llength $sorted] - $index}] flops were left over"
}

# scan ports as chain ends
for {set chain 0} {$chain < $chains} {incr chain} {
    foreach kind {in out} {
        set node "scan_$kind\[$chain\]"
        lassign [port_centre $node] node_x($node) node_y($node)
    }
}

# Order each chain from its scan input to its scan output, then put each other clock's group
# where it lengthens the chain least. A group goes between two flops of the main clock, so
# that every chain starts and ends on the main clock. Lanes of 8 um and a window of 100 gave
# the least wire of the widths tried (2 to 20 um).
set lane_width 8.0
set window 100
for {set chain 0} {$chain < $chains} {incr chain} {
    set path [order_nodes $chain_main($chain) "scan_in\[$chain\]" "scan_out\[$chain\]"]
    foreach clock $chain_groups($chain) {
        set rising {}
        set falling {}
        foreach node [dict get $groups $clock] {
            if {[lindex $node_domain($node) 1] eq "rise"} {
                lappend rising $node
            } else {
                lappend falling $node
            }
        }
        if {[llength $falling] && [llength $rising]} {
            set anchor [lindex $falling 0]
            set rising [lreverse [nearest_first $rising $node_x($anchor) $node_y($anchor)]]
            set last [lindex $rising end]
            set falling [nearest_first $falling $node_x($last) $node_y($last)]
            set choices [list [concat $rising $falling]]
        } elseif {[llength $falling]} {
            set choices [list $falling]
        } else {
            set corners [lmap node $rising { list $node [expr {$node_x($node) + $node_y($node)}] }]
            set first [lindex [lsort -real -index 1 $corners] 0 0]
            set run [nearest_first $rising $node_x($first) $node_y($first)]
            if {[llength $run] > 3} {
                set run [shorten $run]
            }
            set choices [list $run [lreverse $run]]
        }
        set best_cost inf
        for {set t 1} {$t < [llength $path] - 2} {incr t} {
            set a [lindex $path $t]
            set b [lindex $path [expr {$t + 1}]]
            foreach run $choices {
                set head [lindex $run 0]
                set tail [lindex $run end]
                set cost [expr {[distance $node_x($a) $node_y($a) $node_x($head) $node_y($head)]
                    + [distance $node_x($tail) $node_y($tail) $node_x($b) $node_y($b)]
                    - [distance $node_x($a) $node_y($a) $node_x($b) $node_y($b)]}]
                if {$cost < $best_cost} {
                    set best_cost $cost
                    set best [list $t $run]
                }
            }
        }
        lassign $best t run
        set path [linsert $path [expr {$t + 1}] {*}$run]
    }
    set chain_path($chain) $path
}

# Stitch each chain. A DLLx1 latch, open while the launching clock is low, stands wherever the
# clock or its edge changes, so that launched data moves on only half a cycle later.
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set core [$block getCoreArea]
set stitch_wire 0.0
set lockups 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set flops_in_chain 0
    set chain_lockups 0

    # buffer the scan input at its pin
    lassign [port_centre "scan_in\[$chain\]"] x y
    set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
    $buffer setLocation [expr {round($x * $dbu)}] [$core yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $port_net
    set net [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$buffer findITerm Y] connect $net
    set last_domain $main
    set last_x $x
    set last_y $y

    foreach node [lrange $chain_path($chain) 1 end-1] {
        foreach inst $node_members($node) {
            lassign [centre $inst] x y

            # lockup latch on a change of clock or edge
            if {$domain($inst) ne $last_domain} {
                set clock_net [[$block findBTerm [lindex $last_domain 0]] getNet]
                set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$chain_lockups"]
                $latch setLocation [expr {round($last_x * $dbu)}] [expr {round($last_y * $dbu)}]
                $latch setPlacementStatus PLACED
                [$latch findITerm D] connect $net
                [$latch findITerm CLK] connect $clock_net
                set net [odb::dbNet_create $block "scan_lockup_${chain}_${chain_lockups}_q"]
                [$latch findITerm Q] connect $net
                incr chain_lockups
            }

            set scan_input [$inst findITerm SI]
            $scan_input disconnect
            $scan_input connect $net
            set stitch_wire [expr {$stitch_wire + [distance $last_x $last_y $x $y]}]
            set net [[$inst findITerm QN] getNet]
            set last_domain $domain($inst)
            set last_x $x
            set last_y $y
            incr flops_in_chain
        }
    }

    # Drive the scan output from the last flop. The RTL ties it low through a port buffer,
    # whose input is moved to the chain.
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver NULL
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        utl::error FLW 54 "scan_out\[$chain\] has no port buffer"
    }
    set buffer_input [[$driver getInst] findITerm A]
    $buffer_input disconnect
    $buffer_input connect $net
    lassign [port_centre "scan_out\[$chain\]"] x y
    set stitch_wire [expr {$stitch_wire + [distance $last_x $last_y $x $y]}]

    utl::report [format "chain %2d: %d flops, %d lockup latches" $chain $flops_in_chain $chain_lockups]
    incr lockups $chain_lockups
}

# Remove the tie cells that held the scan outputs low, and the buffers and inverters that fed
# only a scan input before stitching.
set removed 0
set again 1
while {$again} {
    set again 0
    foreach inst [$block getInsts] {
        if {![regexp {^(TIE|BUF|INV|HB)} [[$inst getMaster] getName]]} continue
        set output NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set output [$iterm getNet]
            }
        }
        if {$output ne "NULL" && [llength [$output getITerms]] + [llength [$output getBTerms]] > 1} continue
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} {
            odb::dbNet_destroy $output
        }
        incr removed
        set again 1
    }
}
utl::report "removed $removed cells that drive nothing"

# stitching wire against the placed wire
set placed_wire 0.0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [centre [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
    }
    foreach bterm [$net getBTerms] {
        lassign [port_centre [$bterm getName]] x y
        lappend xs $x
        lappend ys $y
    }
    if {[llength $xs] > 1} {
        set placed_wire [expr {$placed_wire + [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    }
}
utl::report [format "stitching wire %.0f um, %.2f %% of the placed half-perimeter wire (%.0f um); lockup latches %d" \
    $stitch_wire [expr {100.0 * $stitch_wire / $placed_wire}] $placed_wire $lockups]

check_constraints
write_stage stitch
write_verilog $build/stitch.v
