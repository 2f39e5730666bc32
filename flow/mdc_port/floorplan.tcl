source [file join [file dirname [file normalize [info script]]] .. common floorplan_util.tcl]
set_dont_use $::env(DONT_USE_CELLS)

# a strip along the top's west edge at 57% with its taps, as high as from the south channel to the
# north edge of revision B
set utilization 0.57
set core_height 360.99
# the margins keep the south pins clear of the M5 straps, while the west and east edges need only room for the pins
set margin_x 0.54
set margin_y 2.16
set area [sized_area]
set core_width [expr {$area / $utilization / $core_height}]
for {set step 0} {$step < 4} {incr step} {
  set core_width [expr {($area + [tap_area $core_width $core_height]) / $utilization / $core_height}]
}
make_core $core_width $core_height $margin_x $margin_y

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# Configuration, violation and clean pins at the south end of the east edge, nearest the top's
# register block at the west end of the south channel. cfg_offset goes from there to a copy in
# each lane, from register to register.
set first 2.0
set last [expr {$die_height - 2}]
set control [ports_in_order {cfg_* viol_* clean_*}]
set control_end [expr {$first + 0.144 * [llength $control]}]
spread_pins $control east $first $control_end

# Lanes from the south (ld0, ld1, st), each in the same band on the west edge (load-store unit)
# and the east edge (crossbars). Each lane's return pins, and the store's metadata, stand at the
# same heights on both edges, so that those 128-bit buses cross the strip straight. Bands spread
# at their lanes' pin counts left the return buses 40 to 70 um apart, and 767 vertical overflows
# stayed at global routing. The bands follow the lanes' registers instead: the store lane holds
# 1,090 of the strip's 2,467 flops, and in equal thirds it spread over the load lane 1 band.
set bands [dict create ld0 0.28 ld1 0.28 st 0.44]
set low $control_end
set index 0
foreach lane {ld0 ld1} {
  set high [expr {$low + ($last - $control_end) * [dict get $bands $lane]}]
  set west_request [ports_in_order [list lsu_${lane}_valid lsu_${lane}_ready lsu_${lane}_size* lsu_${lane}_tag* \
    lsu_${lane}_vaddr* lsu_${lane}_paddr* lsu_${lane}_base* lsu_${lane}_bound* lsu_${lane}_chk_valid lsu_${lane}_chk_fail]]
  set west_return [ports_in_order [list lsu_${lane}_ret_valid lsu_${lane}_ret_tag* lsu_${lane}_ret_meta*]]
  set east_request [ports_in_order [list req_${lane}_valid req_${lane}_fresh req_${lane}_block req_${lane}_tag* \
    req_${lane}_entry* req_${lane}_line* "req_grant\\\[$index\\\]" "ret_hold\\\[$index\\\]" \
    "ret_hold_next\\\[$index\\\]"]]
  set east_return [ports_in_order [list ret_${lane}_valid ret_${lane}_tag* ret_${lane}_meta*]]
  set split [expr {$low + ($high - $low) * [llength $west_request] / ([llength $west_request] + [llength $west_return])}]
  spread_pins $west_request west $low $split
  spread_pins $west_return west $split $high
  spread_pins $east_request east $low $split
  spread_pins $east_return east $split $high
  set low $high
  incr index
}

set west_request [ports_in_order {lsu_st_valid lsu_st_ready lsu_st_size* lsu_st_tag* lsu_st_vaddr* lsu_st_paddr* \
  lsu_st_base* lsu_st_bound* lsu_st_chk_valid lsu_st_chk_fail}]
set west_meta [ports_in_order {lsu_st_meta*}]
set east_request [ports_in_order {req_st_valid req_st_block req_st_entry* req_st_line* {req_grant\[2\]} req_older*}]
set east_meta [ports_in_order {req_st_meta*}]
set split [expr {$low + ($last - $low) * [llength $west_request] / ([llength $west_request] + [llength $west_meta])}]
spread_pins $west_request west $low $split
spread_pins $west_meta west $split $last
spread_pins $east_request east $low $split
spread_pins $east_meta east $split $last

# clock, resets and scan on the south edge, below which the top brings in clk and rst_n
set south [ports_in_order {scan_in* scan_en rst_sync_n clk rst_n test_mode scan_out*}]
spread_pins $south south 1 [expr {$die_width - 1}]

check_pins_placed
