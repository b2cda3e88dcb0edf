# pme_top ECO revision, functional mode (ps, fF)

set clk_period 1000
set pclk_period 10000

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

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

# clk: segment ingress, north centre
set segment_inputs [get_ports {seg_valid seg_data[*] seg_flow[*] seg_offset[*] seg_last seg_eof seg_bytes[*]}]
set_input_delay {*}$core_side -max 500 $segment_inputs
set_input_delay {*}$core_side -min 0 $segment_inputs
set_output_delay {*}$core_side -max 450 [get_ports seg_ready]
set_output_delay {*}$core_side -min 0 [get_ports seg_ready]

# clk: match events, south centre
set event_outputs [get_ports {evt_valid evt_flow[*] evt_offset[*] evt_node[*]}]
set_output_delay {*}$core_side -max 500 $event_outputs
set_output_delay {*}$core_side -min 0 $event_outputs
set_input_delay {*}$core_side -max 450 [get_ports evt_ready]
set_input_delay {*}$core_side -min 0 [get_ports evt_ready]

# clk: scan outputs of the lanes' chains and of the top's core chain
set scan_chains [llength [get_ports scan_out*]]
set core_scan_outputs [get_ports -filter "name != scan_out\[[expr {$scan_chains - 1}]\]" scan_out*]
set_output_delay {*}$core_side -max [expr {0.45 * $clk_period}] $core_scan_outputs
set_output_delay {*}$core_side -min 0 $core_scan_outputs

# pclk: APB, 45% of its period each way
set apb_budget [expr {0.45 * $pclk_period}]
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_side -max $apb_budget $apb_inputs
set_input_delay {*}$apb_side -min 0 $apb_inputs
set_output_delay {*}$apb_side -max $apb_budget $apb_outputs
set_output_delay {*}$apb_side -min 0 $apb_outputs

# pclk: scan output of the top's APB chain
set apb_scan_output [get_ports "scan_out\[[expr {$scan_chains - 1}]\]"]
set_output_delay {*}$apb_side -max $apb_budget $apb_scan_output
set_output_delay {*}$apb_side -min 0 $apb_scan_output

# Asynchronous inputs
set async_inputs [get_ports {rst_n presetn scan_en scan_mode scan_in[*]}]
# The resets are asserted asynchronously and released through synchronisers, and the scan
# controls are static in this mode, so none has a clocked budget. Their wires are still
# held to one core period so that the release reaches every synchroniser in time.
set_max_delay $clk_period -ignore_clock_latency -from $async_inputs
# The same inputs have no hold relation to either clock.
set_false_path -hold -from $async_inputs

# Crossings between clk and pclk
# The clocks are asynchronous: the four-phase request and acknowledge pass through
# synchronisers and the held data is stable when sampled, so each crossing wire is only
# bounded to one core period.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The synchronisers and the held data make hold across the crossing meaningless.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
