# Clocks of lsa

# The flow sets clock_tree_built once the tree exists. Before that, and in a plain session, clocks stay ideal.
if {![info exists clock_tree_built]} {
    set clock_tree_built 0
}

# periods by mode
if {$lsa_mode in {scan_shift scan_capture}} {
    set clk_period 10000
    set hclk_period 10000
    set tck_period 10000
} else {
    set clk_period 941
    set hclk_period 2500
    set tck_period 20000
}

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
create_clock -name tck -period $tck_period [get_ports tck]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {$clock_tree_built} {
    set_propagated_clock [all_clocks]
}
