create_clock -name clk -period 1111 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# functional mode keeps scan shift and the reset bypass off
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] scc_common.sdc]

# crossbar
set_input_delay {*}$core -max 500 [get_ports -filter "direction == input" xbar_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" xbar_*]
set_output_delay {*}$core -max 500 [get_ports -filter "direction == output" xbar_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" xbar_*]

# data banks
set_input_delay {*}$core -max 390 [get_ports -filter "direction == input" bank_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" bank_*]
set_output_delay {*}$core -max 390 [get_ports -filter "direction == output" bank_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" bank_*]

# fabric
set_input_delay {*}$core -max 610 [get_ports -filter "direction == input" axi_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" axi_*]
set_output_delay {*}$core -max 610 [get_ports -filter "direction == output" axi_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" axi_*]

# fence
set_input_delay {*}$core -max 550 [get_ports -filter "direction == input" fence_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" fence_*]
set_output_delay {*}$core -max 550 [get_ports -filter "direction == output" fence_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" fence_*]

# apb, 40% of pclk
set_input_delay {*}$apb -max 4000 [get_ports -filter "direction == input" apb_*]
set_input_delay {*}$apb -min 0 [get_ports -filter "direction == input" apb_*]
set_output_delay {*}$apb -max 4000 [get_ports -filter "direction == output" apb_*]
set_output_delay {*}$apb -min 0 [get_ports -filter "direction == output" apb_*]

# scan, 40% of the chain's clock
set_input_delay {*}$core -max 444 [get_ports {scan_in[0:10] scan_en scan_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[0:10] scan_en scan_mode}]
set_output_delay {*}$core -max 444 [get_ports {scan_out[0:10]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0:10]}]
set_input_delay {*}$apb -max 4000 [get_ports {scan_in[11]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[11]}]
set_output_delay {*}$apb -max 4000 [get_ports {scan_out[11]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[11]}]

# resets
# rst_n and presetn are asynchronous and only enter the first stage of their own
# scc_sync here. por_n clears its two synchronizer flops and, through the clear, holds
# the five handshake outputs low at once. All three get a bound of one core period and
# no hold or removal check. The zero input delays only give those paths a start.
set_input_delay {*}$core 0 [get_ports {rst_n por_n}]
set_input_delay {*}$apb 0 [get_ports presetn]
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_n por_n presetn}]
set_false_path -hold -from [get_ports {rst_n por_n presetn}]
