source $::env(MDC_CONSTRAINTS)/mdc_port.func.sdc

# scan enable in the flow
# The flow leaves scan_en free, so that the shift paths get their hold repair with the
# functional clocks. It changes only at the tester's pace, so its setup is not chased at speed.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -max 0 [get_ports scan_en]

# slew in the flow
# The load grant's head enable (an AO21x2) left the flow's repairs at 120 ps of slew at the slow
# corner, and its BUFx10 of 45 loads then took 133 ps where 60 ps would do, so the grant input
# missed setup at sign-off. The flow repairs slew to this limit, under the libraries' 320 ps.
set_max_transition 130 [current_design]
