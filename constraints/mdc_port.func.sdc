source /opt/signoff/sdc.tcl

# clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# function
# test_mode only bypasses the ready reset gates in test and is low in function
set_case_analysis 0 [get_ports test_mode]
# scan_en is low in function, so the scan multiplexers select D and the clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

set outside [at_mean_arrival clk]

# load-store unit
# the specification's 650 plus 20 for the wire from the top's west pins to the strip
set lsu_budget 670
set lsu_inputs [get_ports lsu_* -filter "direction == input"]
set lsu_outputs [get_ports lsu_* -filter "direction == output"]
set_input_delay {*}$outside -max $lsu_budget $lsu_inputs
set_input_delay {*}$outside -min 0 $lsu_inputs
set_output_delay {*}$outside -max $lsu_budget $lsu_outputs
set_output_delay {*}$outside -min 0 $lsu_outputs

# request crossbar
# requests: wire to the crossbar 150, grant against the credits 200, wire to the bank 200, bank queue setup 150
set_output_delay {*}$outside -max 700 [get_ports {req_ld0_* req_ld1_* req_st_* req_older*}]
set_output_delay {*}$outside -min 0 [get_ports {req_ld0_* req_ld1_* req_st_* req_older*}]
# grant: issue register and output 300, wire to the crossbar 150, grant 135. At 650 the port's
# store grant into the head payload missed by 29.9 ps at sign-off, while the top's clock tree
# left +69.6 ps at this pin. At 610 the load grant into the queue head missed by 18.4 ps in the
# eighth pass, with +37.0 ps at this pin in top A after its tree (seventh-pass tree).
set_input_delay {*}$outside -max 585 [get_ports req_grant*]
set_input_delay {*}$outside -min 0 [get_ports req_grant*]

# return crossbar
# returns: bank return register and output 350, crossbar mux 150, wire to the strip 200
set_input_delay {*}$outside -max 700 [get_ports {ret_ld0_* ret_ld1_*}]
set_input_delay {*}$outside -min 0 [get_ports {ret_ld0_* ret_ld1_*}]
# hold: crossbar lane select 200, wire to the banks' ret_pop 200, bank pop setup 200
# ret_hold_next, registered on both sides, fits the same budget: wire to the crossbar's union and on to
# every bank's busy register
set_output_delay {*}$outside -max 600 [get_ports ret_hold*]
set_output_delay {*}$outside -min 0 [get_ports ret_hold*]

# configuration: the top's configuration registers sit beside the strip, register 100 and wire 200.
# the enable gates the check and the record, so half a cycle is too late.
set_input_delay {*}$outside -max 300 [get_ports cfg_enable]
set_input_delay {*}$outside -min 0 [get_ports cfg_enable]
# offset: register 100, wire to the strip 200, spare 150 for the top. Each request lane registers it, so the
# port keeps the wire up the strip to the farthest lane's copy (the store lane's, up to 300 um north of
# the pins) and its setup. At 650 ps the sixth pass missed by 34.2 ps into the store lane's copy.
set_input_delay {*}$outside -max 450 [get_ports cfg_offset*]
set_input_delay {*}$outside -min 0 [get_ports cfg_offset*]
# violation record and its clear and arm handshake with the top, half a cycle each side
set_input_delay {*}$outside -max 500 [get_ports viol_* -filter "direction == input"]
set_input_delay {*}$outside -min 0 [get_ports viol_* -filter "direction == input"]
set_output_delay {*}$outside -max 500 [get_ports viol_* -filter "direction == output"]
set_output_delay {*}$outside -min 0 [get_ports viol_* -filter "direction == output"]

# clean command, registered on both sides, half a cycle each side
set_input_delay {*}$outside -max 500 [get_ports clean_stall]
set_input_delay {*}$outside -min 0 [get_ports clean_stall]
set_output_delay {*}$outside -max 500 [get_ports {clean_idle}]
set_output_delay {*}$outside -min 0 [get_ports {clean_idle}]

# reset and scan, registered in the top
set_input_delay {*}$outside -max 500 [get_ports {rst_sync_n scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_sync_n scan_en scan_in*}]
set_output_delay {*}$outside -max 500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# raw reset
# rst_n forces the three ready outputs low in the cycle it is asserted. It is asynchronous, so the gate and the wire
# up the strip (300 um to the store lane) get a bound of 350 ps pin to pin. OpenSTA charges the ports' output delay
# against a maximum delay, so that is added.
set_max_delay [expr {350 + $lsu_budget}] -ignore_clock_latency -from [get_ports rst_n] -to [get_ports lsu_*_ready]
# no hold check on the asynchronous reset
set_false_path -hold -from [get_ports rst_n]
