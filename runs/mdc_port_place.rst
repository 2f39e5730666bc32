mdc_port placement
==================

The port partition was taken through synthesis, the scan swap, the floorplan and
placement with timing-driven global placement and a setup repair after detailed
placement (flow/common/post_place.tcl). Timing is at the slow corner with ideal
clocks, OCV derates and the setup uncertainty.

Reset bound
-----------

The first run had the raw rst_n to lsu ready bound written as
``set_max_delay 300``. OpenSTA subtracts the output delay of the endpoint port
from a maximum delay, so the bound left -370 ps for the reset gate, and the
repair spent its passes on that path::

       Iter   | ... |    WNS   |   StTNS    |   EnTNS    |  Viol  |  Worst
          0*  | ... | -648.643 |   -18046.8 |  -213646.8 |   1228 | lsu_st_ready

The bound is now written as the pin-to-pin time plus the lsu output delay. The
pin-to-pin time was raised from 300 to 350 ps in the third run, because the
store lane's ready pin is about 300 um above the rst_n pin, and the second run
left only 19 ps on that path.

Configuration budget
--------------------

With the configuration inputs at 500 ps, the shadow address adder missed by up
to 213 ps before repair (cfg_offset to the lane queues' slot_line), and
cfg_enable to the violation record by 162 ps. The configuration registers are
in the core domain beside the strip, so cfg_* now arrive at 300 ps (register
100, wire 200). This differs from the partition budget table of the
specification (Floorplan, Timing budgets), which still gives 500 ps.

Core size
---------

The second run sized the core from the cells and scan flip-flops alone and
placed at 65.1%, because the place stage adds a buffer at each of the 1,833
ports and the 1,222 rows get a tap at each end. The floorplan now counts a
BUFx2 for each port and the taps of the rows, and lands at 58.1%. The fourth run
narrowed the west and east margins from 2.16 to 0.54 um, since only the north
and south pins need to stay clear of the M5 straps.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - run
     - core (um)
     - utilization
     - WNS (ps)
     - TNS (ns)
   * - 1, first bound, cfg at 500
     - 9.23 x 330.21
     - not reached
     - -648.6 (before repair)
     - -18.0 (before repair)
   * - 2, reset bound, cfg at 300
     - 9.23 x 330.21
     - 65.1%
     - -143.9
     - -104.4
   * - 3, ports and taps in the sizing
     - 10.37 x 330.21
     - 58.1%
     - -171.0
     - -108.2
   * - 4, narrow side margins
     - 10.37 x 330.21 (die 11.448 x 334.53)
     - 58.1%
     - -151.2
     - -108.3
   * - 4 with the stock adder map and ABC
     - 10.37 x 330.21
     - 58.1%
     - -177.6
     - -101.1

Utilization counts cells, taps and macros over the core. The fourth run has
13,603 cells (2,455 scan flip-flops, 4.4% SLVT) and 2,446 taps. The stock adder
map made the shadow address adder the worst path (-177.6 ps from cfg_offset),
so the flow keeps ADDER_MAP_FILE empty and SYNTH_ARGS = -noabc.

The four scan chains hold 613, 614, 614 and 614 flip-flops, all on clk. Every
SDFH stage inverts through QN, so chain 0 (odd length) delivers scan_in
inverted at scan_out and the other three upright.

Open
----

The placed slack misses the -50 ps goal. Every path below -60 ps starts at
req_grant and ends in a lane queue (rtl/mdc_port_lane_queue.sv)::

      -151.2   512  req_grant[*] -> u_st_queue.slot_payload[*][*]
      -149.4     1  req_grant[*] -> u_ld0_queue.head_block
      -141.2   160  req_grant[*] -> u_st_queue.slot_line[*][*]
      -123.7    12  req_grant[*] -> u_ld0_queue.slot_age[*][*]
      -117.6    58  cfg_offset[*] -> u_ld0_queue.slot_line[*][*]

The grant arrives at 650 ps and first passes through count - grant, the
write_new decode and the shift select of every slot (about 530 loads in the
store lane), and for head_block through age_next and line_next of all three
lanes, 14 gate levels in all. Placement and repair cannot close this. The queue
needs the grant as a late select: compute the next slot contents, ages and
block bit for each value of the own and the other lanes' grants from registers,
and let req_grant pick among them at the last gate. The shadow address adder
path was at -21.9 ps in the second run and at -117.6 ps in the fourth, depending
on how far repair got past the grant paths, and needs another look once those
are fixed.

Not run here: clock tree, hold repair, routing and the abstract's timing views.
The figures rest on typical-only SRAM views where SRAMs are involved (none in
this partition) and on placement parasitics, and are estimates.
