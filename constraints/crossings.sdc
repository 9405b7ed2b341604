# Crossings and asynchronous inputs of lsa in functional modes

# Instance path of the block's units: empty in lsa, and u_lsa. in lsa16, which holds the block
# as its one instance u_lsa.
if {![info exists lsa_hier]} {
    set lsa_hier ""
}

# clk, hclk and tck are asynchronous. Each crossing below lands on the first stage of a
# two-flop synchronizer or on a register that loads held data once that synchronizer has
# seen the request. Its delay is bounded to one clk period, the shortest period involved,
# and its hold check is dropped because the launching and capturing edges are unrelated.

# rst_n into the clk reset synchronizer
set_input_delay {*}$at_clk 0 [get_ports rst_n]
# rst_n is asynchronous and only bounded, so that every flop of the synchronizer sees the same release edge or the next.
set_max_delay -ignore_clock_latency 941 -from [get_ports rst_n] -to [get_cells ${lsa_hier}u_rst_sync.*]
# rst_n release has no hold relation to clk.
set_false_path -hold -from [get_ports rst_n] -to [get_cells ${lsa_hier}u_rst_sync.*]

# AHB request into clk, with the held address, data and direction
set ahb_to_clk [get_cells "${lsa_hier}u_regs.u_req_sync.* ${lsa_hier}u_regs.addr_q* ${lsa_hier}u_regs.wdata_q* ${lsa_hier}u_regs.write_q*"]
# The request crosses from hclk through a synchronizer, and the held fields are stable while it is high.
set_max_delay -ignore_clock_latency 941 -from [get_clocks hclk] -to $ahb_to_clk
# hclk and clk edges are unrelated, so the request and held fields have no hold check.
set_false_path -hold -from [get_clocks hclk] -to $ahb_to_clk

# handshake state and read data back into hclk
set clk_to_ahb [get_cells "${lsa_hier}u_ahb.u_state_sync.* ${lsa_hier}u_ahb.hrdata* ${lsa_hier}u_ahb.hresp*"]
# The Gray-coded state crosses through a synchronizer, and read data and error are stable once it shows ACK.
set_max_delay -ignore_clock_latency 941 -from [get_clocks clk] -to $clk_to_ahb
# clk and hclk edges are unrelated, so the state and read data have no hold check.
set_false_path -hold -from [get_clocks clk] -to $clk_to_ahb

# BIST start and stop toggles from the TAP into clk
set tap_to_clk [get_cells ${lsa_hier}u_mbist.u_toggle_sync.*]
# The toggles cross from tck through a synchronizer.
set_max_delay -ignore_clock_latency 941 -from [get_clocks tck] -to $tap_to_clk
# tck and clk edges are unrelated, so the toggles have no hold check.
set_false_path -hold -from [get_clocks tck] -to $tap_to_clk

# clk reset into the TAP's BIST request toggles, the only tck registers that it reaches
set clk_reset [get_cells ${lsa_hier}u_rst_sync.*]
# rst clears the toggles asynchronously, and its change reaches the BIST controller while that is in reset or
# clearing the memories, so only the delay is bounded. The toggles move on tck only at an Update-DR of MBIST_CTRL.
set_max_delay -ignore_clock_latency 941 -from $clk_reset -to [get_clocks tck]
# clk and tck edges are unrelated, so the clear has no removal check.
set_false_path -hold -from $clk_reset -to [get_clocks tck]

# trst_n into clk, where it stops a running BIST
set trst_to_clk [get_cells ${lsa_hier}u_mbist.u_trst_sync.*]
# trst_n enters the clk domain through a synchronizer, so only its delay is bounded. The bound
# adds one clk period to the 9 ns by which trst_n may follow tck outside the block.
set_max_delay -ignore_clock_latency [expr {9000 + 941}] -from [get_ports trst_n] -to $trst_to_clk
# trst_n is timed against tck, which has no hold relation to clk.
set_false_path -hold -from [get_ports trst_n] -to $trst_to_clk

# BIST status and fail bits into tck
set clk_to_tap [get_cells "${lsa_hier}u_tap.u_status_sync.* ${lsa_hier}u_tap.dr_shift_q*"]
# Busy, done and aborted cross through a synchronizer, and the fail bits are held stable once done is seen.
set_max_delay -ignore_clock_latency 941 -from [get_clocks clk] -to $clk_to_tap
# clk and tck edges are unrelated, so the status and fail bits have no hold check.
set_false_path -hold -from [get_clocks clk] -to $clk_to_tap

# scan chain clock changes, each through a lockup latch
# Every chain runs on clk and leaves it for hclk or tck, and comes back, only through a lockup
# latch. The scan flop checks SI against its clock even with scan_en held at 0, so in these
# modes the timer sees each step as a path between asynchronous clocks and times it against an
# arbitrary pair of edges. The step is bounded to one clk period, like the other crossings, and
# its hold check is dropped. The latches are picked by the clock that opens them, so each
# exception starts at the latch itself. The latch between the rising-edge TAP flops and tdo_q
# opens on tck, feeds a tck flop and is timed as usual.
if {[llength [get_cells -quiet scan_lockup_*]]} {
    set clk_lockups [all_registers -clock clk -level_sensitive -cells]
    set other_lockups [all_registers -clock {hclk tck} -level_sensitive -cells]

    # The step from clk into hclk or tck is bounded to one clk period.
    set_max_delay -ignore_clock_latency 941 -from $clk_lockups -to [get_clocks {hclk tck}]
    # clk and the other clocks have unrelated edges here, so the step has no hold check.
    set_false_path -hold -from $clk_lockups -to [get_clocks {hclk tck}]

    # The step back from hclk or tck into clk is bounded to one clk period as well.
    set_max_delay -ignore_clock_latency 941 -from $other_lockups -to [get_clocks clk]
    # Those edges are unrelated too, so the step back has no hold check.
    set_false_path -hold -from $other_lockups -to [get_clocks clk]
}
