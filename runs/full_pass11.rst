Eleventh pass: every level built again, the bank's wide nets split before routing, the port's setup margin, and the top's placement and global route settings
=========================================================================================================================================================

This pass started from an empty build folder, so every level was built again
from the committed files (68ad9fc and the changes below), with four threads for
the top and six for the partitions.

Port (flow variant base, scripts of f98aacb)
--------------------------------------------

Built again without a change, the port gave the tenth pass's p12 figures
exactly: setup -18.748 ps from req_grant[0] into u_ld0_queue.head_payload[0]
(19 of 5,192 endpoints, -193.3 ps in all), hold +2.679 ps at FF, 25 checks
passed, and the record failing on the eighth pass's figures. Sign-off's path
shows the cause::

     45   45.8702    0.0575    0.1335    1.1929 v place3375/Y (BUFx10_ASAP7_75t_SL)
      5   34.8363    0.1559    0.0806    1.0594 v _12615_/Y (AO21x2_ASAP7_75t_SL)
                    0.0255    0.0005    1.3009 ^ u_ld0_queue.head_payload[0]$_DFFE_PP_/CLK

The AO21x2 is the head register's enable (the grant, or an entry into an
empty queue). It drives 34.8 fF of routed load at 155.9 ps of slew, and the
BUFx10 behind it takes 133.5 ps for its 45 loads along the strip. The input
delay counts from the reference register u_st_queue.head_payload[76] at
338.8 ps, while the capturing register's clock arrives at 300.9 ps, so the
path also loses 37.9 ps to skew. The flow's placement estimate gave the same
path +23.9 ps against a reference of 332.0 ps.

A setup margin of 40 ps in place of 10 ps (flow variant p13, command line
only) was tried as the first repair. The repairs did not isolate the enable's
critical load at that margin either, and the routed strip got worse:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - sign-off, func
     - margin 10 ps (base)
     - margin 40 ps (p13)
   * - setup SS
     - -18.7 ps, 19 endpoints, -193.3 ps
     - -16.6 ps, 33 endpoints, -216.3 ps
   * - hold FF
     - +2.7 ps
     - +2.3 ps
   * - electrical
     - pass
     - fail, slew 356.8 ps at clone8463/A and place3375/A (5 pins)
   * - wire
     - 118,300 um
     - 118,990 um

p13 was not kept.

The second attempt went at the slew itself. The flow's constraints now limit
slew to 130 ps (constraints/mdc_port.flow.sdc; sign-off keeps the libraries'
320 ps), so that the repairs, at their 20% margin, split any net slower than
about 104 ps. At placement 81 buffers went into 51 nets (24 into 5 before),
and the grant's worst path no longer runs through the head enable. The
routed strip (flow variant p15) met setup but missed hold by 0.4 ps at FF,
between two return pending registers with no cell between them
(u_ld0_return.pending[2] QN to pending[3] D), which none of the ECO's hold
steps could mend. The ECO (flow/common/eco.tcl) now has one more step for such
a miss: the slower twin of the launching register's leaf clock buffer, kept
only if the worst hold improves and the worst setup does not get worse. It
swapped one leaf.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - sign-off, func
     - base (margin 10)
     - p15, before the new step
     - p15 with it (now base)
   * - setup SS
     - -18.7 ps
     - +2.2 ps
     - +3.1 ps
   * - hold FF
     - +2.7 ps
     - -0.4 ps (2 endpoints)
     - +0.2 ps
   * - electrical, drc, lvs, routing
     - pass
     - pass
     - pass
   * - wire
     - 118,300 um
     - 125,250 um
     - 125,250 um
   * - cell area
     - 2,450.9 um2
     - 2,510.4 um2
     - 2,510.4 um2

The ECO's own figures on the flow's extraction read the same as sign-off's:
hold at FF -0.4 ps after the capture leaf swaps, +0.2 ps after the launch leaf
swap, setup +2.2 ps.

With the pending row of the old miss taken out, the port was signed off from
the base variant (``signoff run signoff/mdc_port.toml --record``)::

    SIGNOFF PASS mdc_port: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Setup +3.1 ps (SS), hold +0.2 ps (FF), drc, lvs and routing pass, IR drop
0.43% (VDD) and 0.55% (VSS), 125,246 um of wire, 2,510.4 um2 of cells in a 3,625.8 um2 core, and the figures are in runs/signoff.csv.

Bank: wide nets split before routing
------------------------------------

The bank's slew item is a wide select net routed on M2 and M3 among the data
SRAMs' pins. The split that the tenth pass planned is now in the flow
(flow/common/split_fanout.tcl, sourced by flow/mdc_bank/post_cts.tcl): a
signal net with more loads than a threshold, each load with more than 100 ps
of setup on placement parasitics, has its loads cut along their longer spread
into groups of at most 34, each behind a new BUFx4f at its centre.

* In the routing stage's first hook the split stopped the repairs after global
  routing with EST-0104 ("inconsistent parasitics state"), so it was moved to
  the end of the tree's stage, which writes the database that global routing
  reads.
* At 64 loads it split 24 nets with 63 buffers (net5646, the 102-load net,
  into three groups), and kept two nets whole whose loads had 10.2 and 63.9 ps.
  The bank routed with 0 markers (detailed route 47 minutes), and setup read
  -2.5 ps at global route after the repairs.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - bank sign-off
     - p10 (eighth pass)
     - split at 64 loads (base)
   * - slew, FF
     - 381.8 ps at 64 pins
     - 327.8 ps at 10 pins (net5087, 62 loads)
   * - setup SS
     - +2.4 ps
     - output setup -6.4 ps at evict_data[37] (1 of 357)
   * - hold FF
     - +2.0 ps
     - +2.1 ps
   * - checks passed
     - 26
     - 25 (failed: slack, record; open: electrical)

The remaining slew is at the loads of net5087, 62 loads, below the threshold.
Its BUFx10 stands at (53.2, 78.0) um while its loads lie at y 33.2 to 58.9 um,
and its 87.8 um of route run 60.5 um on M3 and 16.5 um on M2. The threshold
was lowered to 48 loads (flow variant p14), which split 96 nets with 207
buffers, net5087 into two groups, and kept whole the nets whose loads had less
than 100 ps (net5499, 50 loads at 87.8 ps, among them). Global route read
-3.8 ps after its repairs, detailed routing ended with 0 markers, and the ECO,
now with the launch leaf step, took setup from -4.7 to +5.5 ps and hold at FF
from -4.3 to +1.3 ps on the flow's extraction.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - bank sign-off
     - split at 64 loads
     - split at 48 loads (p14, now base)
   * - slew, FF
     - 327.8 ps at 10 pins
     - pass
   * - setup SS
     - -6.4 ps (output evict_data[37])
     - +6.2 ps
   * - hold FF
     - +2.1 ps
     - +1.3 ps
   * - wire
     - 316,240 um
     - 317,090 um
   * - cell area
     - 5,721.9 um2
     - 5,738.2 um2

With the pending row of the slew taken out, the bank was signed off from the
base variant with --record (below).

Top placement
-------------

With the current partitions' views, the top's global placement diverged in A
at an overflow near 0.2 (GPL-0305, invalid step length), and B's ended at an
overflow of 0.73 after 5,000 iterations. Scratch runs of A's placement from
its pin placement, three threads each:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - setting
     - result
   * - platform step coefficient 1.05, timing-driven (committed)
     - GPL-0305 after divergence at overflow 0.21
   * - resizer changes never kept (-keep_resize_below_overflow 0)
     - diverged, overflow 0.82 at iteration 2,030, stopped
   * - no timing-driven placement
     - diverged at overflow 0.22, stopped
   * - timing-driven net weight at most 1.3
     - diverged at overflow 0.25, stopped
   * - step coefficient 1.03
     - diverged, reverted to its best snapshot (iteration 533, overflow 0.234)

So the divergence is not the timing-driven weights. MAX_PLACE_STEP_COEF = 1.03
is now set for the top, and the placer's snapshot is legalized by detailed
placement. A placed at -36.4 ps (TNS -69.2 ps) on estimates, within the
-50 ps placement target; B reverted at iteration 538 (overflow 0.235).

Top global route
----------------

The tenth pass's A route read -2,418.0 ps at u_bank3/req_valid[0] before its
repairs, about 2 ns worse than a route of no congestion iterations on B's
tree. FastRoute assigns layers without regard to timing, and prefers the lower
layers, whose resistance in ASAP7 (M2 46 ohm/um, M3 36 ohm/um) is 1.8 to 3.9
times that of M4 to M7. The top's route now keeps the worst 10% of nets by
slack as critical through its congestion iterations
(-critical_nets_percentage 10) and assigns them by resistance
(ENABLE_RESISTANCE_AWARE = 1). post_grt.tcl reports, before any repair, the
three worst paths with each net's length per layer, so that the cause of a
long path reads in the log.

Top on the signed-off partitions (probe)
----------------------------------------

A was also built in a scratch work folder from synthesis through its tree on
the signed-off bank and port, with their placed views for placement. The
placer diverged at the same point and reverted to iteration 532 (overflow
0.234), so the divergence does not come from the partitions' last changes.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - A, slow corner, estimates
     - partitions before their fixes
     - signed-off partitions
   * - placed
     - -36.4 ps, TNS -69.2 ps
     - -21.6 ps, TNS -50.7 ps
   * - after the tree and its repair
     - -136.1 ps, TNS -22.8 ns
     - -137.9 ps, TNS -40.2 ns
   * - hold after the tree (SS)
     - -34.4 ps
     - -43.0 ps
   * - register latency min / mean / max
     - 614.1 / 634.7 / 655.9 ps
     - 605.3 / 618.1 / 654.1 ps

Global route of B
-----------------

B's route (50 iterations, with the critical nets and resistance-aware
assignment) ended with 7 overflows (1 horizontal, 1 vertical at the worst
gcell). Before any repair it read -871.5 ps to u_port/ret_ld0_meta[120]:

    [INFO GRT-0237] Net net16423 global route wire length: 1050.51um

That return-crossbar net runs 888.6 um on M7 and 161.9 um on M6 on a die
304 um wide, so the resistance-aware assignment kept it on the upper layers,
and the loss is a detour of about 3.5 times its span, not the layer. The next
worst, axi_arid[0] (-492.5 ps), runs on M2 to M5. The stage then stopped in
the diagnostic report itself (STA-2204 at a path point with no pin), which is
now guarded; its global route is kept as 5_1_grt-global.odb in the build
folder. A's route had run its 50 iterations and not ended at landing, and was
stopped.
