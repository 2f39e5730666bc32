source /opt/signoff/sdc.tcl

# clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# function
# scan_en is low in function, so the scan multiplexers select D and the clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the sram views exist at the typical corner only, so their delays carry a 10% derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

set outside [at_mean_arrival clk]

# request crossbar, every input into the bank's input register
# valid and slot: port issue register and output 300, grant against the credits 200, wire to the bank 150
set_input_delay {*}$outside -max 650 [get_ports {req_valid* req_slot*}]
# request fields: port issue register and output 300, broadcast wire to the bank 350
set_input_delay {*}$outside -max 650 [get_ports {req_ld0_* req_ld1_* req_st_*}]
set_input_delay {*}$outside -min 0 [get_ports {req_valid* req_slot* req_ld0_* req_ld1_* req_st_*}]
# credit: wire to the crossbar 200, credit count setup 300
set_output_delay {*}$outside -max 500 [get_ports req_credit]
set_output_delay {*}$outside -min 0 [get_ports req_credit]

# return crossbar
# return data: crossbar mux 150, wire to the west strip 200, port return register input 300
set_output_delay {*}$outside -max 650 [get_ports {ret_valid ret_lane ret_marked ret_repeat ret_meta* ret_tag*}]
set_output_delay {*}$outside -min 0 [get_ports {ret_valid ret_lane ret_marked ret_repeat ret_meta* ret_tag*}]
# pop: crossbar pop register clock to output 100, wire back to the bank 260
set_input_delay {*}$outside -max 360 [get_ports ret_pop]
set_input_delay {*}$outside -min 0 [get_ports ret_pop]
# busy lanes: output of the bank's B2 register and output buffer 220, wire to the crossbar, union
# and wire back to every bank 500, busy register and the return selects' next choice 280
set_output_delay {*}$outside -max 780 [get_ports ret_marked_next*]
set_output_delay {*}$outside -min 0 [get_ports ret_marked_next*]
set_input_delay {*}$outside -max 720 [get_ports ret_busy_next*]
set_input_delay {*}$outside -min 0 [get_ports ret_busy_next*]

# axi manager in the middle channel, half a cycle each side
set_input_delay {*}$outside -max 500 [get_ports {miss_ready fill_valid fill_data* evict_pop wb_done}]
set_input_delay {*}$outside -min 0 [get_ports {miss_ready fill_valid fill_data* evict_pop wb_done}]
set_output_delay {*}$outside -max 500 [get_ports {miss_valid miss_line* fill_ready evict_push evict_valid evict_line* evict_data*}]
set_output_delay {*}$outside -min 0 [get_ports {miss_valid miss_line* fill_ready evict_push evict_valid evict_line* evict_data*}]

# clean command, registered on both sides, half a cycle each side
set_input_delay {*}$outside -max 500 [get_ports clean_walk]
set_input_delay {*}$outside -min 0 [get_ports clean_walk]
set_output_delay {*}$outside -max 500 [get_ports {clean_idle clean_done}]
set_output_delay {*}$outside -min 0 [get_ports {clean_idle clean_done}]

# reset and scan, registered in the top
set_input_delay {*}$outside -max 500 [get_ports {rst_sync_n scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_sync_n scan_en scan_in*}]
set_output_delay {*}$outside -max 500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
