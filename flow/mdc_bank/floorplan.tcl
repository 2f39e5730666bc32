source [file join [file dirname [file normalize [info script]]] .. common floorplan_util.tcl]
set_dont_use $::env(DONT_USE_CELLS)

# The core is fixed at 128.250 x 169.290 um (1.32 times as high as wide, like the top's bank slot),
# the size from which the top's outline was planned at the RTL freeze: the top's width follows the
# bank's height, and a core sized from the netlist at 52% grew from 173.06 to 174.96 um of die height
# between two passes with nearly the same netlist, which put revision A over its area goal. The
# utilization now follows the netlist and is reported, and the floorplan stops above 56%.
# the margins keep the north pins clear of the M5 straps (2.16 um is a whole number of rows and of M4
# tracks, so the srams' pins stay on track), while the west and east edges need only room for the pins.
set core_width 128.250
set core_height 169.290
set aspect [expr {$core_height / $core_width}]
set margin_x 0.54
set margin_y 2.16
set area [sized_area]
set taps [tap_area $core_width $core_height]
set utilization [expr {($area + $taps) / ($core_width * $core_height)}]
utl::info FLW 911 [format "bank core utilization %.1f%% (%.0f um2 of cells, srams and taps)" \
  [expr {100 * $utilization}] [expr {$area + $taps}]]
if { $utilization > 0.56 } {
  utl::error FLW 912 [format "bank core utilization %.1f%% is over 56%%" [expr {100 * $utilization}]]
}
make_core $core_width $core_height $margin_x $margin_y

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# srams by master, in instance name order (data sram 2w+j, tag sram w)
set data_srams {}
set tag_srams {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { lappend data_srams [$inst getName] }
    fakeram7_128x64 { lappend tag_srams [$inst getName] }
  }
}
set data_srams [lsort -dictionary $data_srams]
set tag_srams [lsort -dictionary $tag_srams]
if {[llength $data_srams] != 4 || [llength $tag_srams] != 2} {
  utl::error FLW 910 "expected 4 data and 2 tag srams, found [llength $data_srams] and [llength $tag_srams]"
}

# data srams stand in a row on the south edge, the last one flush with the east edge. Their pins
# are all on the west side, so each one faces a 10 um channel for its drivers, hold buffers and
# read registers, and the first one faces the logic along the west edge.
set sram_width 16.72
set sram_height 84.0
set channel 10.0
set index 0
foreach name $data_srams {
  set x [expr {$core_right - (4 - $index) * $sram_width - (3 - $index) * $channel}]
  place_macro -macro_name $name -location [list $x $core_bottom] -orientation R0
  incr index
}

# tag srams sit on top of the middle two data srams, in the same pin channels, so that the
# tag compare reaches the enables at the top of every data sram. They stand 2.16 um above them,
# because the tag sram's lowest pin (rd_out[0], 0.048 um above its edge) breaks M4 spacing to the
# data sram's obstruction when the two abut.
set stack_gap 2.16
set index 1
foreach name $tag_srams {
  set x [expr {$core_right - (4 - $index) * $sram_width - (3 - $index) * $channel}]
  place_macro -macro_name $name -location [list $x [expr {$core_bottom + $sram_height + $stack_gap}]] -orientation R0
  incr index
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Requests and returns on the west edge at its south end, returns lowest. The lower row is R0
# and the upper row MX, so these pins face the south channel's end in the lower row and the
# north channel's end in the upper row. An east bank's bus then runs along its own outer
# channel and never along the centre channel, where the AXI4 paths run to the north edge.
set die_height [expr {$core_top + $margin_y}]
set die_width [expr {$core_right + $margin_x}]
set returns [ports_in_order {ret_valid ret_lane ret_marked ret_marked_next* ret_busy_next* ret_repeat ret_pop ret_tag* ret_meta*}]
set requests [ports_in_order {req_credit req_valid* req_slot* req_ld0_* req_ld1_* req_st_line* req_st_entry* req_st_meta*}]
set pin_step 0.144
set split [expr {2 + $pin_step * [llength $returns]}]
spread_pins $returns west 2 $split
spread_pins $requests west $split [expr {$split + $pin_step * [llength $requests]}]

# misses, fills, evictions and write-backs on the north edge, which faces the middle channel
set control [ports_in_order {clk rst_sync_n scan_en scan_in* scan_out* clean_walk clean_idle clean_done}]
set axi [ports_in_order {miss_ready miss_valid miss_line* wb_done fill_valid fill_ready fill_data* evict_pop evict_push evict_valid evict_line* evict_data*}]
spread_pins $control north 2 8
spread_pins $axi north 10 [expr {$die_width - 2}]

check_pins_placed
