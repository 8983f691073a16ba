# ftm_engine, the flow's constraints: the functional mode with scan left free (ps, fF)

source $::env(FTM_ROOT)/constraints/func.sdc

# scan controls
# The flow leaves scan_enable and scan_mode free, so that repair sees the shift paths and fixes
# their hold. Sign-off holds them by case analysis in each mode. They change only between tests,
# so their buffer trees get the whole core period.
unset_case_analysis [get_ports {scan_enable scan_mode}]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 0 [get_ports {scan_enable scan_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_enable scan_mode}]
