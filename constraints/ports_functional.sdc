# Port budgets of lsa in functional modes

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl

# lane markers from the PCS at the west edge
set lane_inputs [get_ports {rx_* tx_*}]
set at_clk [at_mean_arrival clk]
set_input_delay {*}$at_clk -max 380 $lane_inputs
set_input_delay {*}$at_clk -min 0 $lane_inputs

# time base sync
set_input_delay {*}$at_clk -max 470 [get_ports tbase_sync]
set_input_delay {*}$at_clk -min 0 [get_ports tbase_sync]

# result stream and fail flags to the capture engine across the die
set results [get_ports {res_* fail_flag*}]
set_output_delay {*}$at_clk -max 510 $results
set_output_delay {*}$at_clk -min 0 $results

# AHB-Lite slave, with hresetn as a synchronous reset of the hclk flops
set ahb_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata*}]
set at_hclk [at_mean_arrival hclk]
set_input_delay {*}$at_hclk -max 1250 $ahb_inputs
set_input_delay {*}$at_hclk -min 0 $ahb_inputs
set_output_delay {*}$at_hclk -max 1250 $ahb_outputs
set_output_delay {*}$at_hclk -min 0 $ahb_outputs

# TAP, with trst_n release timed against tck
set tap_inputs [get_ports {tms tdi trst_n}]
set at_tck [at_mean_arrival tck]
set_input_delay {*}$at_tck -max 9000 $tap_inputs
set_input_delay {*}$at_tck -min 0 $tap_inputs
set_output_delay {*}$at_tck -max 9000 [get_ports tdo]
set_output_delay {*}$at_tck -min 0 [get_ports tdo]

# scan chain ports, which start and end every chain on a clk flop
# Functional use neither drives scan_in nor reads scan_out. Each gets half the clk period outside,
# which keeps its path to the chain short.
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$at_clk -max 470 $scan_inputs
set_input_delay {*}$at_clk -min 0 $scan_inputs
set_output_delay {*}$at_clk -max 470 $scan_outputs
set_output_delay {*}$at_clk -min 0 $scan_outputs
