# ftm_engine, scan shift mode (ps, fF)

# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Shift holds scan_enable and scan_mode high. Capture is checked at speed in the functional mode.
set_case_analysis 1 [get_ports scan_enable]
set_case_analysis 1 [get_ports scan_mode]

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

# core ports and chains 0 to 6
set outside [at_mean_arrival clk]
set core_inputs [get_ports {est_valid est_data[*] est_first est_last est_frame[*] ts_valid ts_data[*] ts_frame[*] result_ready
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {est_ready ts_ready result_valid result_data[*] result_last
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$outside -max 4500 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 4500 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# ring ports and chain 7
set outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] ring_in_first ring_out_ready scan_in[7]}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data[*] ring_out_first scan_out[7]}]
set_input_delay {*}$outside -max 4500 $ring_inputs
set_input_delay {*}$outside -min 0 $ring_inputs
set_output_delay {*}$outside -max 4500 $ring_outputs
set_output_delay {*}$outside -min 0 $ring_outputs

# crossings between clk and ring_clk
# Chains never mix the two clocks, and the functional crossings go through synchronisers or
# handshake payloads. We keep the functional mode's bound of 1000 ps without clock latency.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The two clocks stay asynchronous in shift, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# asynchronous resets
# The resets stay asynchronous in shift, wherever scan_mode routes them. We bound them as in the
# functional mode, to 1000 ps without clock latency, and drop their hold checks.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
