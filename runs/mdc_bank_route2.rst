mdc_bank second routed run
==========================

The bank's netlist of the first full pass (1_synth.odb and 1_2_yosys.v of
commit 7a3f3b6, copied from build/flow) was taken again from the floorplan to
GDS in build/flow_bank2 with the flow changes below, on 4 threads of a machine
that other jobs kept at a load of 11 to 15. The first routed run
(runs/full_pass.rst, with its sign-off in build/signoff/mdc_bank) is the
reference for every figure. The outline, the pins and their layers are those of
the first run::

    make -f mk/flow.mk resume-floorplan-mdc_bank UNTIL=floorplan FLOW_WORK=/work/main/build/flow_bank2 FLOW_CORES=4
    make -f mk/flow.mk resume-place-mdc_bank UNTIL=place FLOW_WORK=... FLOW_CORES=4
    make -f mk/flow.mk resume-cts-mdc_bank UNTIL=cts FLOW_WORK=... FLOW_CORES=4
    make -f mk/flow.mk resume-grt-mdc_bank UNTIL=grt FLOW_WORK=... FLOW_CORES=4
    make -f mk/flow.mk resume-route-mdc_bank UNTIL=final FLOW_WORK=... FLOW_CORES=4

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - stage
     - wall time
   * - placement (global 4 min 38 s, detailed with setup repair 6 min 36 s)
     - 15 min
   * - clock tree, skew and repair
     - 23 min
   * - global route with repair
     - 25 min
   * - detailed route, 5 iterations
     - 2 h 48 min
   * - filler, final report, GDS
     - 5 min

Stacked SRAMs
-------------

Each tag SRAM now stands 2.16 um above the data SRAM below it
(flow/mdc_bank/floorplan.tcl), a whole number of rows and of M4 tracks, so
that the wire on its lowest pin (rd_out[0], 0.048 um above its edge) keeps its
spacing to the data SRAM's M4 obstruction::

    g_tag[0].u_tag_sram.u_macro placed. Bounding box (58.090um, 88.320um), (74.810um, 109.920um)

Detailed routing went from 11,491 markers to 1,651, 1,020, 58 and 0 in its
fifth iteration.

Request queue and eviction output
---------------------------------

After placement, with ideal clocks, the worst paths ran from req_slot and
req_valid into the queue's head copy (shadow_line, -35.9 ps) and entries
(-31.7 ps), as in the first run, whose worst placed path went to evict_data
(-32.4 ps). The
valid and slot pins stand at 58 to 62 um on the west edge, while the placer
puts the queue between 99 and 156 um, beside the store fields (up to 171 um),
which have 200 ps more to spare. From req_slot to a shadow register the path
takes seven gates of decode, three buffers of a 40-register fanout and the
register's input gate, 266 ps from the pin at global route.

The tree then cost the queue more. The builder clocks the entries' gates
early to balance the gated branches, and in the first run the entries' registers
sat 8 to 19 ps ahead of the registers' mean once routed. The eviction head and
pop count registers, which select evict_data through the 1,024-bit
multiplexer, sat 6 ps after it. Without skew, the return FIFOs' gate enables,
which take ret_pop 600 ps into the cycle against a gate setup time of 69 ps
at the slow corner, were the worst endpoints before repair (-184 ps).

flow/common/post_cts.tcl now skews the tree before repair:

* each gate of the queue entries and of the return FIFOs gets BUFx4 delay
  buffers ahead of its clock pin, and each leaf of the other queue registers
  (tail, count, shadow, head_mark) one between its net and its registers, for
  as long as the latest register of the group stays within 42 ps of the mean;
* a leaf whose registers all run more than 30 ps ahead of the mean gets a
  delay buffer too, so that the mean's shift does not push the earliest port
  registers out of the 50 ps window that sign-off allows around the mean;
* the eviction head and pop count move to the tree net closest to 25 ps ahead
  of the mean, and no more than 40 ps ahead of it::

    [INFO FLW-0962] 72 clock delay buffers, 35 of them on early leaves, latest queue or FIFO register at 390.3 ps, registers' mean 355.0 ps

An earlier version that lagged each group by its mean arrival put the latest
registers 50 ps after the mean at global route, and the earliest 47 ps ahead
of it. Once routed, the entries are clocked 8 to 26 ps after the mean,
the return FIFOs 26 ps after it and the eviction head and pop count 16 ps
ahead of it. The other queue registers stay 9 ps after the mean (13 ps in
the first run), because their leaves were already late enough to use up the
window.

flow/common/post_grt.tcl repairs setup on global-route parasitics ahead of
hold, because the hold buffers after the tree loaded the return FIFOs' head
paths into ret_meta (-14 ps). That repair took the worst slack at global route
from -56.7 to -51.1 ps and the total from -17.0 to -15.9 ns, in about 8
minutes.

A placement region that held the queue's registers and their drivers beside
the valid and slot pins (22 x 51 um from 56.7 um up) was tried and dropped: the
placed wire length grew by 18% (277,194 against 234,738 um), and before repair
the worst slack went from -142.6 to -166.5 ps and TNS from -49.0 to -82.3 ns,
because the store fields then crossed the bank to reach the queue. Detailed
placement also left 91 of the queue's registers outside the region
(DPL-0033).

The worst path at sign-off is still the head copy, whose registers gained
nothing from the skew::

    req_slot[4] (in)                                   1.0676
    u_queue.shadow_line[23]$_DFFE_PP_/D                1.3214
    u_queue.shadow_line[23]$_DFFE_PP_/CLK              1.3068   slack -0.0675

Hold and port buffers
---------------------

The flow buffers the ports in the stock global placement step, while scan_in
is still open and scan_out still tied low. The stitching after global
placement (flow/scan/stitch.tcl) then joined scan_in[2] straight to
u_evict.data[502]/SI, and scan_out[2] and [3] straight to the last flops of
their chains, which also drive logic. scan_in[0], [1] and [3] had a buffer
only because hold repair had put one there. scan_in[2] had none, and missed
hold at sign-off by 13.3 ps at SS, with 20 fF and 88 ps of slew on its wire. stitch.tcl now gives
each scan port a BUFx2 at its pin once the chains are stitched::

    [INFO FLW-0932] 8 scan ports buffered

The same link stays the worst hold path (5.0 ps at SS). The hold buffers grew
from 10,462 to 12,377 (11,780 after the tree, 597 at global route), with the
queue and the return FIFOs clocked later than before. Which endpoints took the
extra buffers was not analysed.

Clock slew
----------

The 35 pins over 60 ps at the typical corner were registers of the eviction
buffer's gated trees, on leaves of 10 to 15 registers whose buffers the
legalizer had put in the channel on the other side of a data SRAM (a leaf
buffer at x = 76.95 um for registers at 50 to 55 um). The slew was 70 ps at
every corner, so it came from the wire and not from the driver. post_cts.tcl
moves each leaf buffer that stands more than 5 um outside its registers' box
back to their middle, with the builder's dummy loads, and cuts each leaf that
spreads over more than 20 um at the widest gap between its registers, with a
twin of its buffer for the far part::

    [INFO FLW-0964] 56 leaf clock nets split, 81 leaf buffers moved to their registers

Results
-------

The flow's own figures, slow corner (fast corner for hold after routing), from
reports/.../3_place_timing.rpt, 4_cts_timing.rpt, 5_1_grt_timing.rpt and
6_final_timing.rpt:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - stage, setup WNS (ps) / TNS (ns)
     - first run
     - this run
   * - placed, ideal clocks
     - -32.4 / -9.9
     - -35.9 / -7.5
   * - after the tree and repair
     - -89.1 / -40.3
     - -45.4 / -12.5
   * - global route
     - -108.0 / -47.4
     - -51.7 / -16.3
   * - routed, extracted
     - -89.7 / -36.0
     - -59.8 / -15.5
   * - routed hold WNS, slow / fast
     - -9.8 / -1.5
     - -2.1 / 0.2

The flow's routed report times the inputs from the register that was nearest
the mean when the constraints were read after the tree (u_evict.data[477]),
not from the routed mean, so its hold at scan_in[2] (-2.1 ps) is 7 ps worse
than sign-off's at SS.

Sign-off (``signoff run build/flow_bank2/mdc_bank.toml -j 4 --out
build/signoff_bank2``, 31 minutes), from a copy of signoff/mdc_bank.toml whose
[files] name this build folder:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15 15 15

   * - figure
     - first run SS
     - this run SS
     - first run TT
     - this run TT
     - first run FF
     - this run FF
   * - setup WNS (ps)
     - -89.7
     - -67.5
     - -0.7
     - 15.7
     - 43.9
     - 55.2
   * - setup TNS (ns), failing endpoints
     - -30.41, 522
     - -18.86, 516
     - -0.001, 2
     - 0
     - 0
     - 0
   * - output setup WNS (ps), failing outputs
     - -89.7, 237
     - -19.1, 14
     - 12.0
     - 71.6
     - 68.4
     - 105.7
   * - hold WNS (ps)
     - -13.3
     - 5.0
     - -6.5
     - 6.8
     - -3.6
     - 5.5
   * - registers' mean clock arrival (ps)
     - 306.4
     - 322.2
     - 226.4
     - 238.1
     - 181.3
     - 190.3
   * - port registers' worst distance from the mean (ps)
     - 44.2
     - 35.0
     - 30.2
     - 28.9
     - 22.4
     - 25.6
   * - clock pin slew, worst (ps)
     -
     -
     - 69.7 (35 pins over)
     - 37.7 (none over)
     -
     -

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - routed bank
     - first run
     - this run
   * - detailed route markers
     - 2 (M4 spacing)
     - 0
   * - global route overflow
     - 0 (24.1% of the tracks)
     - 0 (24.0% of the tracks)
   * - placed cells without filler and taps (sign-off)
     - 40,878
     - 42,968
   * - hold buffers, after the tree / at global route
     - 9,998 / 464
     - 11,780 / 597
   * - cell area (um2)
     - 5,786.6
     - 5,957.4
   * - utilization with SRAMs and taps
     - 56.9%
     - 57.6%
   * - wire length (um)
     - 300,016
     - 299,490
   * - power (mW, typical)
     - 47.75
     - 48.27

The verdict is SIGNOFF FAIL, with 26 checks passed. The routing, clocks and
electrical checks now pass, and so do hold at every corner, drc, lvs, equiv,
rtl, gatesim, bench, power, ir and the rest. These failed::

    slack   setup/func/SS -0.0675 ns, 516 of 15030 endpoints, 18.86 ns in all (req_slot to u_queue.shadow_line)
            output_setup/func/SS -0.0191 ns, 14 of 354 endpoints (u_evict.pops[3] to evict_data[78])
    record  cell_area_um2 5957.4 and setup_slack_ns -0.0675 differ from runs/signoff.csv
            (5786.6 and -0.0897) by more than its tolerance; the run was made without --record

Not run or not checked
----------------------

Setup at the slow corner is not closed. The head copy and the entries take
req_valid and req_slot through their decode in the cycle they arrive, 700 ps
after the mean, and the 50 ps window around the mean leaves the skew too
little room. Detailed routing was started from -51.7 ps at global route,
short of the 30 ps aimed for.

The abstract was written by running the command of the abstract-mdc_bank
target directly, because that target depends on place-mdc_bank, and the RTL
sources are newer than the copied synthesis results, so make would have
synthesized the bank again. The timing views came from
``make -f mk/top.mk liberty-mdc_bank``. Neither was read by the top.

The port partition uses the same common files and was not run with them: its
scan ports now get buffers, its leaf clock nets are moved, split and delayed
by the same rules, and its global route repairs setup before hold. No scan
chain was shifted in simulation. The sign-off read the RTL of the working tree,
which holds assertion changes that are not part of this run's netlist.
