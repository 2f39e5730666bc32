Third pass of the top, and an ECO of the partitions
===================================================

The partitions of the second full pass (runs/full_pass2.rst) stand as routed.
This pass changes the top's RTL at the AXI4 read address, places the top again,
builds its clock tree from an own trunk, and repairs hold at the top. The
partitions get a threshold-voltage ECO on their routed databases.

AR address register
-------------------

In the second pass the top's placement missed by 124.2 ps at the slow corner,
at 25 AR address registers: synthesis had folded ar_move (arready, or no valid
address) into every bit's load multiplexer, and the placer put those gates
between the banks' miss lines in the middle channel and the registers in the
north band. The AR address and ID registers now load through mdc_clock_gate,
enabled by ar_move, as the W beat register already did with wready, so arready
reaches one clock gate. The function is unchanged: the bench passes all 16 runs
with 2.435 accesses a cycle, and the top's mutant run catches 29 of 30 and 16
of 20, as before (``signoff run signoff/mdc_top.toml --only
lock,design,bench,mutants,coverage``).

The top was synthesized again and placed with the ideal-clock views of the
placed partitions (``make -f mk/top.mk place-mdc_top``)::

    worst slack max -30.00
    tns max -121.87
    scan_out[21] (output)                 470.00  500.00  -30.00 (VIOLATED)
    u_bank3/ret_pop (mdc_bank)            665.81  684.02  -18.22 (VIOLATED)

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - top A, placed, slow corner
     - second pass
     - this pass
   * - WNS (ps)
     - -124.2
     - -30.0
   * - TNS (ns)
     - -4.21
     - -0.12
   * - failing endpoints
     - 25 (AR address)
     - 10 (scan_out[21] and scan_out[3], bank 3's ret_pop, req_valid of banks 1
       and 3, five fill data registers)

The AR path no longer appears among the failing endpoints, and the placed slack
is within the 5% bar (-50 ps).

Clock trunk of the top
----------------------

With the stock tree builder on this placement (one H-tree for the six macro
sinks, one for 3,159 register sinks), the top's registers were clocked from
560.2 to 846.2 ps at the slow corner and the partitions' clock pins from 276
to 383 ps. The H-tree's branch points fell on the banks, where no buffer may
stand, and the legalizer moved them up to 62.5 um into the channels. Balancing
each partition's pin to the top's mean with delay buffers alone (15 buffers)
left that spread.

flow/mdc_top/clock_trunk.tcl (PRE_CTS_TCL) now builds a trunk of BUFx12f
buffers, one at least every 50 um, from the clk pin up the crossbar channel to
a west hub, along the middle channel to a centre hub, and up the middle channel
to the north band. Each channel's registers hang on a tap at their centroid,
which the tree builder expands (``-clk_nets`` with the taps, the two clock
gates' nets and hclk), each clock gate on the net that feeds its tap, each bank
on its nearest hub and the port strip on the clk net. flow/mdc_top/
balance_clock.tcl then adds BUFx4 delay buffers ahead of every group (tap,
gate, partition) whose mean register arrival is more than 12 ps earlier than
the latest group's at the first round; a partition's registers are taken at
its pin's arrival plus the midpoint of its view's clock tree paths::

    [INFO FLW-0150] clock tap west at (16.6, 236.2) um: 102 sinks
    [INFO FLW-0150] clock tap middle_h at (152.3, 191.1) um: 731 sinks
    [INFO FLW-0150] clock tap middle_v at (157.4, 229.9) um: 1294 sinks
    [INFO FLW-0150] clock tap north at (119.8, 376.9) um: 749 sinks
    [INFO FLW-0142] round 14, register mean arrival (ps), target 668.8: clock_tap_west 678.2,
      clock_tap_middle_h 680.6, clock_tap_middle_v 668.0, clock_tap_north 681.1,
      u_axi_mgr.u_w_clock_gate.u_icg 661.1, u_axi_mgr.u_ar_clock_gate.u_icg 666.8,
      u_bank0 661.9, u_bank1 668.3, u_bank2 661.9, u_bank3 668.3, u_port 675.8
    [INFO FLW-0143] clock balance buffers: 84

A first version that chased each round's latest group, with a tolerance (15 ps)
below the buffer's delay (about 25 ps), raised every group round after round; the
target is now fixed at the first round's latest mean. A second version left the
clock gates on their taps, which put the W and AR registers 96 and 54 ps after
the target; the gates now hang on the feed nets.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - after the tree, before repair, estimated parasitics
     - stock tree
     - own trunk
   * - top registers' clock arrival, min / mean / max, slow (ps)
     - 560.2 / 673.1 / 846.2
     - 607.0 / 632.4 / 705.6
   * - top registers' clock arrival, min / mean / max, fast (ps)
     - 350.8 / 430.7 / 579.0
     - 370.1 / 388.4 / 445.0
   * - hold WNS / TNS, slow
     - -268.9 ps / -75.9 ns
     - -178.5 ps / -10.7 ns
   * - hold WNS / TNS, fast
     - -235.6 ps / -84.4 ns
     - -119.1 ps / -13.0 ns
   * - setup WNS, slow (ps)
     - -532.6
     - -533.4

Setup is unchanged: its worst paths run from one bank's return head through the
return crossbar into another bank's ret_pop (below).

Hold repair at the top
----------------------

With the stock tree, hold repair wanted over 19,000 buffers in the second pass
and was left out. With the trunk, ``repair_timing -hold -hold_margin 5
-max_buffer_percent 8`` repaired all 1,704 endpoints with 2,179 buffers, but
77 of them found no row within the legalizer's default reach (DPL-0036, about
27 um). With a reach of 3,000 sites and 600 rows they were placed, and the
global router's overflow rose to 64,189 (M6 25,006, M4 22,465): about half of
the buffers sat on the lsu nets, whose pins on the die's west edge face the
port strip's pins with no row between them, and were legalized far away. Those
2,308 nets (the ports' nets and the input buffers' nets) are now dont_touch
during hold repair.

That run then left -43 ps at the strip's lsu inputs. Reading the constraints
again after the balance (the reference register of at_mean_arrival had been
picked before it) did not change it (-46.4 ps). The strip landed 7 ps after the
balance target, against the 6 ps lead that balance_clock.tcl asked for, and the
on-chip variation over about 670 ps of clock latency, of which the top's
reference register and the strip share only the trunk's first buffers, comes on
top of that, against the strip's own hold margin of 6.6 ps at these inputs. In
B (below), where the strip landed 11 ps ahead of the target, the same repair
left -6.3 ps, so a finer delay step for the strip would mend most of it.

.. code-block:: text

   [INFO RSZ-0046] Found 1831 endpoints with hold violations.
       final |       0 |    1230 |            0 |    +0.1% | -46.445 | -8511.599 | u_port/lsu_ld1_paddr[16]

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - slow / fast
     - after the tree, before repair
     - after repair, estimated
     - global route, after repair
   * - setup WNS (ps)
     - -506.6 / -57.8
     - -380.2 / -27.1
     - -492.2 / -175.4
   * - setup TNS (ns)
     - -85.4 / -0.07
     - -37.7 / -0.03
     - -114.0 / -0.71
   * - hold WNS (ps)
     - -181.9 / -122.4
     - -50.6 / -27.4
     - -46.7 / -72.3
   * - hold TNS (ns)
     - -12.5 / -15.4
     - -11.4 / -7.1
     - -2.7 / -23.6
   * - top registers' clock arrival, min / mean / max, slow (ps)
     - 607.0 / 632.4 / 705.6
     - 539.5 / 592.6 / 687.2
     - 661.0 / 705.4 / 775.5

Global routing kept an overflow of 35,329 after ten extra iterations (M6
22,634, M7 3,896, M3 3,644), against 30,242 in the second pass. The clock's
routed wires put about 110 ps on every register's arrival against the
placement estimate, and hold moved with them: the worst misses at global route
are the fill beat registers (-46.7 ps, slow) and the W beat registers' scan
inputs (-72.3 ps, fast), both in the north band; the strip's lsu inputs, which
the hold repair left alone, are no longer the worst.

Threshold-voltage ECO of the partitions
---------------------------------------

``make -f mk/flow.mk eco-NAME`` runs flow/common/eco_extract.tcl and
flow/common/eco.tcl on the routed database (5_route.odb), writes the result as
6_1_fill.odb, and makes the final report and the GDS again from it. Every
change swaps a cell for its twin of another threshold voltage, which has the
same footprint and pins, and the script stops if any instance moved or changed
its footprint. The port budgets are read again with the extracted parasitics,
so the script's figures start where sign-off's do (bank -69.9 ps against
sign-off's -69.6 ps, port -104.2 ps against -104.2 ps). In order:

* setup: the SLVT twin of every LVT or RVT cell on a path that fails at the
  slow corner (the resizer's own threshold-voltage move found nothing on the
  bank's worst path, which is all SLVT already, and ran for over half an hour);
* slew: a faster twin for the driver of a register clock pin over 65 ps at the
  slow corner (sign-off's limit is 60 ps at the typical corner) or of a pin over
  305 ps;
* hold: a slower twin for a data cell of each path within 2 ps of a hold miss
  at the fast or typical corner, kept only while setup through it stays met;
  then the SLVT twin of the leaf clock buffer, or of one of the two above it,
  of a register still within the margin, kept only if the worst hold improves
  and the worst setup does not get worse.

.. code-block:: text

   mdc_bank  routed: setup slow -69.9 ps, hold fast -5.7 ps, hold typical -1.7 ps
             setup swaps to SLVT on 591 failing paths: 772
             slew swaps to faster drivers: 2
             hold swaps to slower twins: 7
             leaf clock buffers swapped for hold: 2
             after the leaf clock swaps: setup slow -69.9 ps, hold fast 2.0 ps, hold typical 6.3 ps
   mdc_port  routed: setup slow -104.2 ps, hold fast 5.4 ps, hold typical 16.3 ps
             setup swaps to SLVT on 938 failing paths: 1387
             after the setup swaps: setup slow -86.0 ps, hold fast 4.4 ps, hold typical 14.5 ps

The first version extracted the parasitics in the same session that wrote the
database. The extraction re-encodes the wires (write_def then gave 203,156
lines of nets for the bank, against 829,342 as routed), KLayout joined short
segments of the new encoding (warnings in 6_1_merge.log), and sign-off's lvs
failed::

    FAIL  lvs  fail gds/wires: 10 wires, vias or pins of the database are missing from the GDS:
               on M2 at 80.934 9.297 um, on M2 at 9.114 54.963 um, ...

The extraction now runs in a session of its own (eco_extract.tcl), and the
written database keeps the routed encoding (829,342 lines).

The port's one slew pin (place4593/A, 335.8 ps at SS) is driven by a
BUFx12f_ASAP7_75t_SL already, so no swap can mend it; it needs a buffer and
new wires, which this ECO does not make.

Revision B, placed
------------------

Revision B was synthesized from A's netlist and placed again (``make -f
mk/top.mk place-mdc_top REVISION=B``)::

    worst slack max -25.84
    tns max -54.36
    scan_out[3] (output)                  470.00  495.84  -25.84 (VIOLATED)
    scan_out[21] (output)                 470.00  494.40  -24.40 (VIOLATED)
    scan_out[2] (output)                  470.00  474.12   -4.12 (VIOLATED)

``make -f mk/top.mk check-mdc_top`` passed on both placed revisions (1,288 west
and south pins identical, 690 AXI4 pins in A, channels at most 11.994 um).

B then took the same clock trunk, balance and hold repair, and global routing
(``do-cts do-5_1_grt``, REVISION=B). The strip landed at 650.4 ps against a
target of 661.6 ps. Hold repair found 1,333 endpoints and left -6.3 ps at the
strip's lsu inputs with 1,468 buffers. Global routing kept an
overflow of 28,576 (M6 19,942). B was not taken to detailed routing, so that the
cores served A's routing and sign-off.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - B, slow / fast
     - after the tree and repair, estimated
     - global route, after repair
   * - setup WNS (ps)
     - -363.5 / -27.0
     - -561.0 / -385.1
   * - setup TNS (ns)
     - -46.4 / -0.03
     - -138.5 / -9.06
   * - hold WNS (ps)
     - -0.1 / -8.9
     - -96.5 / -105.3
   * - hold TNS (ns)
     - -0.0001 / -0.05
     - -3.2 / -22.8

Return crossbar
---------------

The worst setup path of the top, at every stage of this pass, runs from one
bank's return head through the return crossbar into another bank's ret_pop
(-380.2 ps after repair at the tree, -492.2 ps at global route). Each bank's
return pins sit at its west corner (south-west in the lower row, north-west in
the mirrored upper row), and the crossbar stands beside the port strip, so an
east bank's return valid crosses the middle channel and runs along a horizontal
channel to the crossbar channel, and its pop comes back the same way, in one
cycle. The budgets give the bank 350 ps to its return valid and want ret_pop
600 ps into the cycle, which leaves 250 ps for the top, against about 650 um of
wire for the east banks. In the second pass's sign-off the top's part of the
path was 785 ps. Neither the clock trunk nor the repairs can close it: the
crossbar's choice must move towards the banks' corners, or the pop must become
a registered signal, which changes the return pipeline and its seven-cycle hit
latency. Nothing was changed here.

Routed top, revision A
----------------------

Detailed routing (four iterations on eight threads, 2 h 27 min) left 1,072
markers (79,887, 7,207, 5,943, 1,072), against 1,016 in the second pass,
mostly on M3 and M2::

    [INFO DRT-0199]   Number of violations = 1072.
    Viol/Layer          M2     V2     M3     V3     M4     V4     M5     M6     V6     M7     M8
    CutSpcTbl            0      0      0     49      0     31      0      0      1      0      0
    EOL                 17      0     41      0     12      0     12      1      0      1      0
    Metal Spacing       22      0    137      0     23      0     11      2      0      1      3
    Min Step             0      0      0      0      0      0      0      0      0      0     45
    Recheck              9      0      3      0      0      0      0      0      0      0      0
    Short               56     10    125      2     33      2     30      5      1      2     14
    eolKeepOut          87      0    129      0     86      0     63      3      0      3      0

The router put some wires on M8, which the global router had been given with no
capacity so that M7 over the partitions counts; 62 of the markers are on M8.

The flow's final report, with extracted parasitics:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - routed, extracted, slow / fast
     - second pass
     - third pass
   * - setup WNS (ps)
     - -554.8 / -136.5
     - -579.9 / -110.9
   * - setup TNS (ns)
     - -153.5 / -0.5
     - -153.7 / -0.76
   * - hold WNS (ps)
     - -124.0 / -112.9
     - -41.1 / -40.9
   * - hold TNS (ns)
     - not recorded
     - -0.61 / -11.5
   * - top registers' clock arrival, min / mean / max, slow (ps)
     - 611.2 / 660.5 / 849.4
     - 646.2 / 694.1 / 773.4

Sign-off of the routed top
--------------------------

The partitions' views and GDS were those after their ECO.
``signoff run signoff/mdc_top.toml -j 11 --record --out build/signoff/mdc_top``::

    PASS  lock placement size design structure grid crossings equiv parasitics corners bench
          macros coverage gatesim power rtl exceptions constrained sdc ir mutants
    FAIL  electrical  slew over 320 ps at 241 pins at SS (place13702/A 1.105 ns)
                      port_buffers: 1154 ports meet logic with no buffer or pad between: lsu_ld0_base[0], ...
    FAIL  slack       setup/func/SS -579.95 ps, u_bank3/ret_lane to u_bank2/ret_pop, 1,209 of 9,526 endpoints, 147.2 ns
                      hold/func/SS -48.5 ps, axi_rdata[161] to the fill beat registers, 163 endpoints, 1.3 ns
                      hold/func/FF -47.2 ps, the same path, 1,041 endpoints, 15.6 ns
                      output_hold/func/FF -17.3 ps, u_port/lsu_ld1_ret_meta[98] to the port, 84 of 684 endpoints
                      output_setup/func/SS -136.9 ps, u_core_reset.u_sync.q to axi_bready, 5 endpoints
    FAIL  clocks      port_skew/func/SS 52.3 ps (at most 50), u_core_reset.u_sync.q, 1 of 1,761 port registers
                      slew/TT 205.4 ps (at most 60) at u_core_reset.u_sync.stage1's clock pin, 99 of 3,344 pins
    FAIL  routing     3 of 39 rule items pass; cut shorts on V2 to V4 where the crossbar channel meets the
                      middle channel (16 to 24 um, 176 to 197 um)
    FAIL  lvs         69 shorts (VDD to channel_net_413 to net15756, VSS to fill_data[83] to miss_line[99],
                      the west tap's clock nets to clk, ...), 64 in the second pass
    FAIL  drc         331 markers in 18 rules that stock blocks do not break (284 in the second pass), among
                      them M4 bends and spacing at (18.5, 185.2), (143.6, 187.7) and (139.5, 191.7) um
    FAIL  levels      build/signoff/mdc_bank/report.json and mdc_port/report.json say FAIL
    SIGNOFF FAIL mdc_top (not signed off): 22 passed; failed: routing, drc, lvs, slack, clocks, electrical, levels

The run took 86 minutes at -j 11, drc 5,179 s of it.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - top A sign-off
     - second pass
     - third pass
   * - setup SS (ps), endpoints
     - -531.8, 1,280
     - -580.0, 1,209
   * - hold SS / FF (ps)
     - -144.9 / -128.7
     - -48.5 / -47.2
   * - hold endpoints SS / FF
     - 946 / 1,997
     - 163 / 1,041
   * - port_skew, port registers over 50 ps
     - 138.5 ps, 275
     - 52.3 ps, 1
   * - clock slew at TT, pins over 60 ps
     - 132.5 ps, 64
     - 205.4 ps, 99
   * - slew pins over 320 ps at SS
     - 379
     - 241

The port_buffers item is new against the second pass's sign-off, which read the
same unbuffered lsu ports: the port strip stands against the die's west edge,
and each lsu port meets the strip's pin directly, while the strip buffers each
of these signals at its own edge. The clock trunk mended the port skew and most
of the hold, and its west tap's leaves, which span the 250 um crossbar channel,
broke the clock slew limit; the partitions' own hook splits such leaves, the
top's does not yet.

The flat timing check (``make -f mk/checks.mk flat-timing``) gave FLAT FAIL:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - mode, corner
     - setup (ps)
     - hold (ps)
     - second pass (setup / hold)
   * - func, slow
     - -646.4
     - -72.1
     - -568.0 / -216.5
   * - func, fast
     - -155.7
     - -82.9
     - -104.9 / -167.7
   * - shift, slow
     - -41.4
     - -73.5
     - -180.9 / -189.1
   * - shift, fast
     - +137.1
     - -80.9
     - +10.5 / -144.0

The worst setup paths across a boundary still run from bank 3's return FIFO
through the return crossbar into bank 2, and the worst hold paths across a
boundary at the fast corner from bank 2's eviction line into the AXI4
manager's address registers (-21.7 ps).

The scan shift check of the routed top (``make -f mk/checks.mk scan-mdc_top``)
traced 34,515 sequential cells with none outside a chain and flushed all 23
chains (SCAN PASS).

Targets that sign-off does not measure
--------------------------------------

``make -f mk/checks.mk targets`` gave TARGETS FAIL (19 of 45 lines failed or
missing, 27 in the second pass). Changed since the second pass::

    slvt share mdc_bank              5.9%     25%    pass (4.1% before the ECO)
    slvt share mdc_port              13.4%    25%    pass (6.8% before the ECO)
    slvt share all levels A          6.3%     25%    pass
    cells mdc_top_A                  25,357 (2.31 x)   22,000   fail (1,230 hold and 84 clock balance buffers)
    ir drop VDD mdc_top_A            3.82%    1.5%   fail (4.33% in the second pass)
    ir drop VSS mdc_top_A            2.69%    1.5%   fail (3.04%)
    port register clock clk A slow   206.0 ps from the mean 711.7 ps (2897 registers at 505.8 to 792.2 ps)   50 ps   fail
    port register clock clk A fast   86.6 ps from the mean 446.1 ps   50 ps   fail

The own port-register check judges 2,897 registers and finds them 206.0 ps
from their mean, while sign-off's port_skew judges 1,761 and finds one over its
limit; which registers each one counts was not compared. B's lines come from its global-route database, and its clock lines
are missing, since B has no routed database.
