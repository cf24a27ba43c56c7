create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# shift mode runs the chains with the reset synchronizers bypassed
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] scc_common.sdc]

# core ports, 40% of clk
set core_inputs [get_ports -filter "direction == input" {xbar_* bank_* axi_* fence_* scan_in[0:10] scan_en scan_mode}]
set core_outputs [get_ports -filter "direction == output" {xbar_* bank_* axi_* fence_* scan_out[0:10]}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# apb ports and chain 11, 40% of pclk
set apb_inputs [get_ports -filter "direction == input" {apb_* scan_in[11]}]
set apb_outputs [get_ports -filter "direction == output" {apb_* scan_out[11]}]
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# resets during shift
# Shift patterns hold rst_n, por_n and presetn inactive, because a reset edge in mid-shift
# would clear the power-on synchronizer and disturb the chains, so this mode holds them
# at 1 as it holds scan_en and scan_mode. Bounded like asynchronous inputs instead, to one
# core period as in function mode, por_n's paths to the handshake outputs were 3.4 ns
# short of the 4 ns that the outputs keep for the receiver in this mode (run route-48-g),
# and bounded to registers only, sign-off took por_n for a clocked input with hold cut.
set_input_delay {*}$core 0 [get_ports {rst_n por_n}]
set_input_delay {*}$apb 0 [get_ports presetn]
set_case_analysis 1 [get_ports {rst_n por_n presetn}]
