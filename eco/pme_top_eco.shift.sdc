# pme_top ECO revision, scan shift mode (ps, fF)

set shift_period 10000

# Clocks
create_clock -name clk -period $shift_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name pclk -period $shift_period [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Shift: every scan flop takes its scan input and the clock gates are forced open
set_case_analysis 1 [get_ports scan_en]
# Test mode holds both internal resets inactive for the whole shift
set_case_analysis 1 [get_ports scan_mode]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 2.0 [all_outputs]

source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival clk]
set apb_side [at_mean_arrival pclk]
set scan_budget [expr {0.45 * $shift_period}]

# clk: scan chains of the lanes and of the top's core logic
set scan_chains [llength [get_ports scan_in*]]
set apb_chain [expr {$scan_chains - 1}]
set core_scan_inputs [get_ports -filter "name != scan_in\[$apb_chain\]" scan_in*]
set core_scan_outputs [get_ports -filter "name != scan_out\[$apb_chain\]" scan_out*]
set_input_delay {*}$core_side -max $scan_budget $core_scan_inputs
set_input_delay {*}$core_side -min 0 $core_scan_inputs
set_output_delay {*}$core_side -max $scan_budget $core_scan_outputs
set_output_delay {*}$core_side -min 0 $core_scan_outputs

# clk: segment ingress and match events, at their functional budgets
set core_inputs [get_ports {seg_valid seg_data[*] seg_flow[*] seg_offset[*] seg_last seg_eof seg_bytes[*]}]
set_input_delay {*}$core_side -max 500 $core_inputs
set_input_delay {*}$core_side -min 0 $core_inputs
set_input_delay {*}$core_side -max 450 [get_ports evt_ready]
set_input_delay {*}$core_side -min 0 [get_ports evt_ready]
set_output_delay {*}$core_side -max 450 [get_ports seg_ready]
set_output_delay {*}$core_side -min 0 [get_ports seg_ready]
set event_outputs [get_ports {evt_valid evt_flow[*] evt_offset[*] evt_node[*]}]
set_output_delay {*}$core_side -max 500 $event_outputs
set_output_delay {*}$core_side -min 0 $event_outputs

# pclk: the top's APB chain
set_input_delay {*}$apb_side -max $scan_budget [get_ports "scan_in\[$apb_chain\]"]
set_input_delay {*}$apb_side -min 0 [get_ports "scan_in\[$apb_chain\]"]
set_output_delay {*}$apb_side -max $scan_budget [get_ports "scan_out\[$apb_chain\]"]
set_output_delay {*}$apb_side -min 0 [get_ports "scan_out\[$apb_chain\]"]

# pclk: APB
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_side -max $scan_budget $apb_inputs
set_input_delay {*}$apb_side -min 0 $apb_inputs
set_output_delay {*}$apb_side -max $scan_budget $apb_outputs
set_output_delay {*}$apb_side -min 0 $apb_outputs

# Asynchronous inputs
set async_inputs [get_ports {rst_n presetn}]
# The resets are asserted asynchronously and released through synchronisers, so they have
# no clocked budget; their wires are held to one core period of the functional mode.
set_max_delay 1000 -ignore_clock_latency -from $async_inputs
# The resets have no hold relation to either clock.
set_false_path -hold -from $async_inputs

# Crossings between clk and pclk
# Chains stay within one domain, and the functional crossings keep the bound of the
# functional mode: the request and acknowledge pass through synchronisers and the held
# data is stable when sampled.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The synchronisers and the held data make hold across the crossing meaningless.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
