# pme_lane, functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# Clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have only a typical view, so they carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64 */fakeregfile_128x64}]

# Drivers and loads
set data_inputs [delete_from_list [all_inputs] [get_ports clk]]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
set_load 4 [all_outputs]

# The clock driver is left out when the timing views are written, because
# write_timing_model would count it into every arc.
if {![info exists ::env(LANE_TIMING_VIEW)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
}

# Port budgets: the top registers both ends of every lane port
set outside [at_mean_arrival clk]

# Broadcast bus, control and lane index (north)
set bus_inputs [get_ports {rst_n enable lane_id[*] bus_*}]
set_input_delay {*}$outside -max 500 $bus_inputs
set_input_delay {*}$outside -min 0 $bus_inputs

# Credit and status (north)
set status_outputs [get_ports {credit ready idle}]
set_output_delay {*}$outside -max 500 $status_outputs
set_output_delay {*}$outside -min 0 $status_outputs

# Events (south)
set_input_delay {*}$outside -max 500 [get_ports evt_ready]
set_input_delay {*}$outside -min 0 [get_ports evt_ready]
set event_outputs [get_ports {evt_valid evt_slot[*] evt_offset[*] evt_node[*]}]
set_output_delay {*}$outside -max 500 $event_outputs
set_output_delay {*}$outside -min 0 $event_outputs

# Counter read-back (south)
set readback_outputs [get_ports {rd_valid rd_data[*]}]
set_output_delay {*}$outside -max 500 $readback_outputs
set_output_delay {*}$outside -min 0 $readback_outputs

# Scan (south)
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 500 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
