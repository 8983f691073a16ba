# ftm_engine, functional mode (ps, fF)

# clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan stays off in this mode. The shift mode times the chains.
set_case_analysis 0 [get_ports scan_enable]
set_case_analysis 0 [get_ports scan_mode]

# drivers and loads
# The hand-off Liberty views are written without the driver, because
# write_timing_model would count its delay into every arc.
if {![info exists ::env(FTM_VIEWS)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

source /opt/signoff/sdc.tcl

# estimate stream
set outside [at_mean_arrival clk]
set est_inputs [get_ports {est_valid est_data[*] est_first est_last est_frame[*]}]
set_input_delay {*}$outside -max 400 $est_inputs
set_input_delay {*}$outside -min 0 $est_inputs
set_output_delay {*}$outside -max 400 [get_ports est_ready]
set_output_delay {*}$outside -min 0 [get_ports est_ready]

# timestamp stream
set ts_inputs [get_ports {ts_valid ts_data[*] ts_frame[*]}]
set_input_delay {*}$outside -max 500 $ts_inputs
set_input_delay {*}$outside -min 0 $ts_inputs
set_output_delay {*}$outside -max 550 [get_ports ts_ready]
set_output_delay {*}$outside -min 0 [get_ports ts_ready]

# result stream
set result_outputs [get_ports {result_valid result_data[*] result_last}]
set_input_delay {*}$outside -max 550 [get_ports result_ready]
set_input_delay {*}$outside -min 0 [get_ports result_ready]
set_output_delay {*}$outside -max 550 $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs

# Scan data ports carry nothing in this mode, but the last register of each chain still drives its
# scan_out. We give chains 0 to 6 the timestamp budget on clk, so those pins stay bounded and keep a hold check.
set_input_delay {*}$outside -max 500 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$outside -max 550 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

# register ring
set outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] ring_in_first ring_out_ready}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data[*] ring_out_first}]
set_input_delay {*}$outside -max 4500 $ring_inputs
set_input_delay {*}$outside -min 0 $ring_inputs
set_output_delay {*}$outside -max 4500 $ring_outputs
set_output_delay {*}$outside -min 0 $ring_outputs

# Chain 7 runs on ring_clk and gets the ring budget here.
set_input_delay {*}$outside -max 4500 [get_ports {scan_in[7]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$outside -max 4500 [get_ports {scan_out[7]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[7]}]

# crossings between clk and ring_clk
# Every crossing goes through a synchroniser or a payload held stable by a four-phase handshake,
# so only the delay matters. We bound it to one core period, measured without clock latency.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The two clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# asynchronous resets
# rst_n and ring_rst_n are asserted and released asynchronously and enter through reset
# synchronisers. We bound them like a crossing, to one core period, and drop their hold checks.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
