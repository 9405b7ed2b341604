# Port budgets of lsa in scan modes

# The tester drives and samples every port 2 ns from the clock that launches or captures it.
# All three clocks come from the tester clock here, so they are timed together.
source /opt/signoff/sdc.tcl

# clk ports, scan chains among them, since every chain starts and ends on a clk flop
set clk_inputs [get_ports {rx_* tx_* tbase_sync rst_n scan_in*}]
set clk_outputs [get_ports {res_* fail_flag* scan_out*}]
set at_clk [at_mean_arrival clk]
set_input_delay {*}$at_clk -max 2000 $clk_inputs
set_input_delay {*}$at_clk -min 0 $clk_inputs
set_output_delay {*}$at_clk -max 2000 $clk_outputs
set_output_delay {*}$at_clk -min 0 $clk_outputs

# The tester changes scan_en within its budget after a clk edge, ahead of the capture pulse and
# after it. Its buffer tree must settle within the cycle, at every scan enable and clock gate.
set_input_delay {*}$at_clk -max 2000 [get_ports scan_en]
set_input_delay {*}$at_clk -min 0 [get_ports scan_en]

# hclk ports
set ahb_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata*}]
set at_hclk [at_mean_arrival hclk]
set_input_delay {*}$at_hclk -max 2000 $ahb_inputs
set_input_delay {*}$at_hclk -min 0 $ahb_inputs
set_output_delay {*}$at_hclk -max 2000 $ahb_outputs
set_output_delay {*}$at_hclk -min 0 $ahb_outputs

# tck ports
set tap_inputs [get_ports {tms tdi trst_n}]
set at_tck [at_mean_arrival tck]
set_input_delay {*}$at_tck -max 2000 $tap_inputs
set_input_delay {*}$at_tck -min 0 $tap_inputs
set_output_delay {*}$at_tck -max 2000 [get_ports tdo]
set_output_delay {*}$at_tck -min 0 [get_ports tdo]
