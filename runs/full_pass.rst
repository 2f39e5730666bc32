First full pass, revision A
===========================

Every level was taken from the RTL of commit 7a3f3b6 through the clock tree
and routing with the flow of commits dac7591 and 26808f6, in the build folder
of the development machine, with the partitions on 4 to 6 cores and the top
on 6. The machine also ran the flow of an earlier bank and its sign-off at the
same time, so the wall times below are long for their size.

Port strip
----------

The first global route of the strip failed::

    [ERROR GRT-0116] Global routing finished with congestion.
    M3   136183  126071  92.57%   0 / 19 / 8746
    M5    99753   88132  88.35%   0 / 22 / 11752
    Total                          7 / 47 / 20792

Only the vertical layers overflowed, while M2, M4 and M6 stayed between 17 and
64%. The strip is 11 um wide and 365 um tall, and the congested gcells lay
between 160 and 200 um of height. The return buses did not cross the strip
straight: ret_ld1_meta stood on the east edge at 139 to 208 um and
lsu_ld1_ret_meta on the west edge at 204 to 244 um, and the store's metadata
was 90 um apart in the same way. Giving the vertical layers more of their
tracks (flow/mdc_port/pre_grt.tcl: 5% on M3 and M5, 35% on M2) left 767
overflows. The floorplan now gives each lane one band of the height on both
edges, with the return pins (and the store's metadata) at the same heights on
both. Global routing then passed with no overflow (M3 70.9%, M5 54.8%). The
placed strip's worst setup slack went from -0.47 ps to -15.95 ps with the new
pins.

Partitions
----------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (slow / fast corner)
     - mdc_bank
     - mdc_port
   * - setup WNS after the tree and repair (ps)
     - -89.1 / +52.4
     - -51.2 / +102.1
   * - hold WNS after the tree and repair (ps)
     - +15.6 / +13.9
     - +35.6 / +14.8
   * - registers' mean clock arrival after the tree (ps, slow)
     - 333.5
     -
   * - hold buffers after the tree / at global route
     - 9,998 / 464
     -
   * - global route overflow
     - 0 (24.1% of tracks, M3 40.3%)
     - 0 (44.5% of tracks, M3 70.9%)
   * - setup / hold WNS at global route (ps)
     - -108.0 / -2.2 (fast)
     - -63.8 / +14.1 (fast)
   * - detailed route markers by iteration
     - 11,423, 1,621, 1,063, 3, then 2 to the 64th
     - 7,171, 1,878, 1,539, 76, 75, 8, 4, 3 (not finished)

The bank's routed database (6_final.odb, GDS 6_final.gds), with parasitics
extracted and read for each corner:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - slow
     - fast
   * - setup WNS / TNS (ps / ns)
     - -89.7 / -36.0
     - +43.1 / 0
   * - hold WNS / TNS (ps)
     - -9.8 / -9.8
     - -1.5 / -2.5
   * - registers' clock arrival, min / mean / max (ps)
     - 283.1 / 306.4 / 350.6
     - 166.3 / 181.3 / 203.8

The routed bank holds 40,884 cells without filler and taps (28,939 after
synthesis), at 57% utilization of its core with the SRAMs. The two markers
left are the M4 spacing of each tag SRAM's rd_out[0] to the data SRAM it abuts,
as in the earlier routing run (mdc_bank_route.rst)::

    Metal Spacing  inst:g_data\[1\].u_data_sram.u_macro net:g_tag\[0\].u_tag_sram.rdata\[0\]
                   bbox = (58.0900, 86.1600) - (58.1140, 86.2080) on Layer M4

The worst setup paths are the queue entries (-89.7 ps) and evict_data
(-89.4 ps against its 500 ps output budget), and the worst hold is a scan link
into the eviction buffer (-9.8 ps at the slow corner).

The make target that takes the bank to GDS checks the earlier stages again
before the last one. A flow script edited during the run (the floorplan hook,
restored to its committed text) made the final stage start again from the
floorplan. It was stopped before it replaced the placed or routed databases,
and the final stage was run alone from 5_route.odb
(``make -f mk/flow.mk resume-final-mdc_bank``).

The bank's worst setup after the tree runs from req_slot to a queue entry's
registers, which sit behind their clock gate and see the clock 76 ps before
the registers' mean::

    req_slot[3] (in)                                   1086.29
    place4693/Y (BUFx12f_ASAP7_75t_SL)                 1275.57   fanout 19
    u_queue.g_entry[4].contents[164]/D                 1330.85
    u_queue.g_entry[4].contents[164]/CLK               1290.54   slack -89.10

The queue's clock gates no longer miss: their enables come from registers
(design review R18). Almost every direct scan link from QN to SI needs a hold
buffer at the 15 ps margin, which the 9,998 hold buffers show.

Sign-off of the bank
--------------------

``signoff run signoff/mdc_bank.toml -j 8 --record --out build/signoff/mdc_bank``
ran on the routed bank in 26 minutes (its report.json stays under
build/signoff/mdc_bank, and the run wrote its figures to runs/signoff.csv).
The verdict is SIGNOFF FAIL, with 22 checks passed. lock, placement, grid,
size, structure, design, macros, crossings, equiv, parasitics, corners, bench,
lvs, rtl, coverage, power, ir, exceptions, constrained, sdc, drc and mutants
pass, and frozen, antenna, rebuilt, levels, goals, faults and record do not
apply to this run.
These failed::

    electrical  port_buffers: scan_in[2], scan_out[2], scan_out[3] meet logic with no buffer
    slack       setup/func/SS -0.0897 ns, 522 of 15030 endpoints (req_slot to the queue entries)
                output_setup/func/SS -0.0897 ns, 237 of 354 endpoints (evict_data)
                hold/func/SS -0.0133 ns, hold/func/FF -0.0036 ns (scan_in[2] to u_evict.data[502]/SI)
                setup/func/TT -0.00074 ns
    gatesim     0 of 24: mdc_axi_mgr.sv:553 assertion from seed2, seed3 and all-ones starts
    routing     rules/Metal_Spacing/M4: the two stacked-SRAM markers
    clocks      slew/func/TT 69.7 ps (at most 60) at u_evict.data[8]/CLK, 35 of 7,176 pins

The gate-level runs stop on the order-count assertion of the AXI4 manager in
the first cycles, from starting states in which the synchronized reset is
still high. The assertion is evaluated before the reset has acted, so the runs
say nothing yet about the netlist.

Top
---

The top was placed again with the port's aligned pins and ideal-clock views of
both partitions. Its worst setup slack at the slow corner went from -17.7 ps
to -229.6 ps, at the AR address register (axi_araddr[43], 68 failing
endpoints, -6.2 ns); the paths into the partitions are at -6.1 ps. This has
not been analyzed yet.


The top's tree takes the partitions' timing views from their databases after
the tree, and with them the clock tree path of each partition's clock pin
(about 250 to 280 ps). The tree builder then clocks the partitions' pins that
much ahead of the top's registers::

    corner    registers  min latency         mean  max latency
    slow           3173        530.8        645.3        764.1
    fast           3173        331.9        407.0        496.6

The top's own registers spread over 233 ps at the slow corner, and before
repair the worst setup was -644.5 ps (into the banks' ret_pop) and the worst
hold -137.6 ps (scan links between the AXI4 manager's fill registers). Hold
repair with no limit put over 19,000 buffers into the channels, and detailed
placement failed on 161 of them::

    [INFO DPL-0034] Detailed placement failed on the following 161 instances:
    [ERROR DPL-0036] Detailed placement failed.

Capped at 3% of the cells, 67 of 934 hold buffers still found no row. This pass
therefore repairs setup only at the top, and its hold misses stand in the
reports. After that repair the worst setup was -599.6 ps at the slow corner.

Global routing of the top did not converge. The congestion report after five
extra iterations listed 20,000 congested gcells (the report's limit) with an
overflow of 31,956, and 18,834 of those gcells had no capacity at all::

    violation type: Horizontal congestion
        comment: capacity:0 usage:1 overflow:1
        bbox = (57.5700, 126.5400) - (58.1400, 127.1100) on Layer -

Those gcells lie over the partitions. The partitions' abstracts are written with
write_abstract_lef -bloat_occupied_layers, so each one blocks M1 to M6 over its
whole area, from x = 0, where its pins stand on M4::

    LAYER M4 ;
     RECT  0 2.137 128.25 173.07 ;
    PIN req_valid[0] ... LAYER M4 ; RECT  0 58.704 0.084 58.728 ;

Every pin then lies inside its own block's obstruction, and over a partition
only M7, which runs vertically, is left to the top. The run was stopped after
nine extra iterations. The next run needs abstracts that leave the pins and the
unused tracks free (the partitions' real obstructions, or a blockage held back
from the pin edges), and then the channel count of the specification
(section Channel tracks) can be checked against the router.

Not run or not checked
----------------------

Revision B was not taken past placement in this pass. No scan chain was
shifted on a routed netlist.

Continuation
------------

The pass was carried on from the same RTL, with the assertions held off until
the synchronized reset has been low (commit 791dc0b), which the gate-level runs
needed.

* The bank's whole sign-off was run again on the same routed database (same
  command): SIGNOFF FAIL with 23 checks passed. gatesim now passes (24 of 24),
  and slack, clocks, electrical and routing fail with the figures above.
* The port strip was routed to GDS and signed off (runs/mdc_port_route.rst):
  SIGNOFF FAIL with 22 checks passed. The scan shift check traced and flushed its
  four chains of 616, 617, 617 and 617 flops on the routed netlist
  (``make -f mk/checks.mk scan-mdc_port``: SCAN PASS).
* The top was placed again, given its tree and globally routed
  (runs/mdc_top_route.rst).
