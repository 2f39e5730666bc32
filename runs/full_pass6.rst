Sixth pass: partitions on M2 to M6, first sign-off of the new bank and port
===========================================================================

The build folder started empty again. This pass gave the partitions M6 back
for their own wiring with part of its tracks withheld, wrote their abstracts
with M6 obstructed only at their own M6 shapes, fixed the bank's worst path in
the RTL, and routed and signed off the bank and the port on the current RTL.
The top was placed on the new RTL and given its clock tree and a global route
on the routed partitions' views; it was not detail-routed. Flows ran with 4
to 6 threads. No level was signed off.

Partitions on M2 to M6
----------------------

Both partitions now route signals on M2 to M6. The bank withholds 30% of M6 at
global routing and the port 60% (flow/common/pre_grt.tcl,
flow/mdc_port/pre_grt.tcl), and the bank keeps 85% of M3 and M5 instead of the
platform's 75% (flow/mdc_bank/pre_grt.tcl). The hold margin of both is 6 ps
instead of 15.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - bank global route (same tree)
     - overflow
     - wire
   * - M2 to M5 (fifth pass)
     - 24,377
     - not reached
   * - M6 with 60% withheld, M3 and M5 at 0.15
     - 66 (M5 45, M3 17, M4 1, M6 3)
     - 476,345 um
   * - M6 with 30% withheld, M3 and M5 at 0.15 (FLOW_VARIANT m6c)
     - 0, after 3 extra iterations
     - 388,077 um

With 60% of M6 withheld the bank's global route kept its overflow after 30
extra iterations and three rounds of dropping clock non-default rules, all at
the north mouths of the 10 um channels between the data SRAMs, below the tag
SRAMs, where each channel carries an SRAM's 390 pin nets north on M3 and M5.
The hold margin of 6 ps gave 5,764 hold buffers after the tree (4,095
endpoints) instead of 10,241.

The port needs no M6 at global routing (no demand on the layer) and keeps 60%
of it withheld. A rerun of its global route with 30% withheld ended with
congestion in the incremental route after the setup repair (GRT-0116), where
the same run with 60% had passed.

The abstracts now obstruct M6 only at the partition's own M6 wires and via
pads, grown by the layer's spacing (flow/common/abstract.tcl):

.. code-block:: text

   [INFO FLW-0950] wrote mdc_bank.lef from 6_final.odb: M6 obstructed at 4681 shapes of 1186 signal nets, open elsewhere but for the supply pins
   [INFO FLW-0950] wrote mdc_port.lef from 6_final.odb: M6 obstructed at 582 shapes of 173 signal nets, open elsewhere but for the supply pins

Bank
----

After the tree the bank first missed setup by 77.5 ps, and by 89.7 ps after
the repair at global route, from ret_pop (input, 400 ps budget) through the
return-slot compare and the B0 decisions (fill_go, request_go, queue_issue)
into the request queue's head copy, 13 cells after the input buffer. The RTL
now makes every B0 decision for both values of ret_pop and selects with it
at the end (862ad3a, RTL freeze list in doc/spec.rst). On Yosys's generic
cells the deepest path from ret_pop to a register fell from 35 to 14 cells.
A Yosys equivalence run (equiv_make, equiv_simple and equiv_induct with 5
steps on both flattened banks, SRAMs and clock gates compared at their pins,
assertions left out) proved all 25,657 points and reported unproven points
for two injected faults; its script was a one-off and is not in the
repository. The bank's bench, coverage and mutants passed again.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - bank, slow corner
     - before (a47aa00 RTL)
     - after (862ad3a)
   * - after the tree, setup WNS / TNS
     - -77.5 ps / -11,043 ps
     - -9.9 ps / -67.1 ps
   * - global route, after repair
     - -89.7 ps
     - -10.6 ps, hold +1.8 ps (fast)
   * - detailed routing
     - stopped
     - 0 violations, 44 minutes
   * - final report, setup / hold (fast)
     - not reached
     - -3.9 ps / -0.2 ps

Synthesis to views took about 65 minutes on 6 threads. ``signoff run
signoff/mdc_bank.toml --record`` (commit 862ad3a with the threshold-voltage
ECO's 5 ps setup margin) failed only in slack, clocks and electrical, by a
few picoseconds:

.. code-block:: text

   fail slew/func/FF: 10 pins over; worst g_return[0].u_fifo.g_entry[2].meta_contents[20]$_DFF_P_/SE 0.3244 ns (at most 0.32)
   fail setup/func/SS: -0.001643 ns (at least 0), ret_pop to b1_req[162]$_DFF_P_/D; 4 of 15644 endpoints miss
   fail output_setup/func/SS: -0.000954 ns (at least 0), g_return[1].u_fifo.available$_SDFF_PN0_/QN to ret_meta[74]
   fail port_skew/func/SS/clk: 0.05273 ns (at most 0.05), u_evict.data[131]$_DFF_P_/CLK at 0.3588, mean 0.3061; 29 of 4365 port registers over
   fail slew/func/TT: 64.863 ps (at most 60), u_evict.pops[2]$_SDFFE_PN0P_/CLK; 4 of 7483 pins over
   SIGNOFF FAIL mdc_bank (not signed off): 24 passed; failed: slack, clocks, electrical

The run before, with the ECO's setup margin at 0, read setup -2.2 ps at the
output and the same clock and slew items. The drivers of the slew pins and the
late port registers' clock buffers have no faster threshold-voltage twin, so
the remaining items need cells of another size on the routed database.

A sizing ECO was tried on a copy (FLOW_VARIANT eco2, judged with ``signoff
run signoff/mdc_bank.toml -D variant=eco2``): after the threshold-voltage
swaps, the drivers of pins over the slew limits got the next larger cell of
their kind (two cells, a leaf clock buffer and the scan-enable buffer), the
legalizer moved their neighbours, and the 15 nets whose pins changed or moved
were routed again. Detailed routing stopped once on DRT-1231 (a scan-enable
pin of u_replay.entries[314] without an access point); with that net's wires
removed as well it ended with no violation after 45 minutes, since the router
reworks the whole bank in each iteration. Sign-off then passed electrical,
but read setup -6.8 ps (11 endpoints), output setup -2.1 ps, hold -2.3 ps at
FF (2 scan inputs), port skew 53.0 ps and clock slew 67.8 ps at TT, each worse
than the base run. The ECO is therefore not in the flow; the figures above
are the base run's. DRC, LVS, routing, IR drop (0.51% of VDD),
equivalence, gate-level simulation and the bench passed. The routed bank has
38,224 cells at 55.5% of its core (52% at the floorplan).
runs/mdc_bank_routed.png is the routed bank.

Port
----

The port routed with no detailed-routing marker in the first run (203 on M2
to M5 in the fifth pass); global routing used no M6, and detailed routing used
it on 173 nets. Synthesis to views took 30 minutes. Sign-off failed only in
slack, and in record, which compared the figures with those of runs/signoff.csv
from the third pass (this run did not write them):

.. code-block:: text

   fail setup/func/SS: -0.029914 ns (at least 0), req_grant[2] to u_st_queue.head_payload[124]$_DFFE_PP_/D; 154 of 5192 endpoints miss
   fail hold/func/FF: -0.000491 ns (at least 0), u_ld1_return.lsu_ret_meta[31]$_DFF_P_/QN to u_ld1_return.lsu_ret_meta[15]$_DFF_P_/SI

req_grant arrives 650 ps after the mean register clock and fans out through an
input buffer, an AND gate and two buffers (the second a BUFx24 with 19 loads
and 70 ps of wire) to the store queue's head payload multiplexers along the
strip. The top's tree left +69.6 ps at that pin, so req_grant's budget moved
to 610 ps (the top's share from 380 to 340 ps). The port's second run,
from synthesis with that budget, met req_grant but missed elsewhere:

.. code-block:: text

   fail setup/func/SS: -0.03419 ns (at least 0), cfg_offset[9] to u_st_request.offset[9]$_DFF_P_/D; 154 of 5192 endpoints miss
   fail rules/Metal_Spacing/M3: 1 (VSS and net8114 at 1.571 137.160 um)
   SIGNOFF FAIL mdc_port (not signed off): 24 passed; failed: routing, slack

Hold passed (+0.6 ps at FF), and so did electrical, which failed in the third
pass. The port's worst path moves by about 20 ps from one placement to the
next, so its repairs need a setup margin; cfg_offset, which loads the lane
offset copies every cycle, could also take a multicycle path, which needs its
ordering rule proved first. The second run's routed port has 19,504 cells at 69.6% of its
core.

A placement ECO on the routed port (repair_timing with buffers, legalization,
reroute of the changed nets) was tried and is not in the flow: repair_timing
on extracted parasitics of the routed database stopped with signal 11 at its
first move, with sizing moves only too; estimate_parasitics under the SPEF was
refused (EST-0104); and an incremental global route from the database's guides
broke the resizer's buffer trees (RSZ-0074).

Top
---

The top was placed from ideal-clock views of the placed partitions and given
its clock tree on the routed partitions' views.

Grouping the top's scan chains by clock net (the tree balances gated branches
coarsely, and the fifth pass had a 137 ps hold miss at a fill beat's scan
input) first ended chain 21 in the north, 500 um from its scan_out pin
(-68.7 ps at scan_out[21] after placement). Both core chains now run from
north to south, alternating flops, and end beside the scan pins.

The AXI4 W path is the top's worst, at every stage:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - RTL
     - after placement
     - after the tree
   * - a47aa00, clock gate enabled by w_load (fifth pass)
     - -59.0 ps
     - -471.9 ps at the gate's ENA
   * - b161283, beat-ready flag registered
     - -51.3 ps
     - -245.5 ps at the gate's ENA
   * - 3997cf4, load multiplexer in place of the gate
     - -145.4 ps at axi_wdata D
     - -231.9 ps at axi_wdata D

The paths show the cause. axi_wready arrives 450 ps after the registers' clock
at the north edge, goes to the w_load logic, which is placed with the evict
columns about 300 um south because it also feeds their take signals, and
comes back north to the 257 data registers. Registering the beat-ready flag
did not move that logic, and the multiplexer only removed the gate's early
clock (190 ps) and setup (60 ps). W beats now go through a skid
register as AW's do (c19b08a), so that the columns' take depends on registers
only and wready reaches only the W registers beside the north pins. The top's
bench, coverage (the skid's lines included) and mutants passed again, and the
top then placed at -142.5 ps (TNS -3,748.7 ps) with no W data register among
the worst paths. The worst placed paths are now the B responses into wb_done
(-142.5 ps at u_axi_mgr.wb_done[0], from axi_bvalid at the north edge to
registers that also drive the banks' wb_done pins), the request crossbar into
u_bank3/req_valid[0] (-67.0 ps) and write_count_q (-65.9 ps).

The other misses after the tree: the return data from the east banks to the
port (-228.0 ps at u_port/ret_ld1_tag[3], from u_bank3's ret_lane through the
crossbar's lane choice and data multiplexers, 200 ps of it on one buffer's
wire), and hold, which the top repairs only after global routing: -196.8 ps at
the slow corner at u_axi_mgr.g_evict[0].line_data_q[103]'s scan input, -143.8
ps at W data registers and -70.9 ps at scan enable inputs. The register clock
latency spread from 310.1 to 678.8 ps at the slow corner, because the top's
tree gives each channel its own tap. Grouping the chains by clock net does not
see that, since most flops share the root net before the tree, so the chains
should be grouped by channel as well. A global route of the previous top
(b161283 RTL) on global-route parasitics, before any repair, read -90.1 ps
at a fill data register from axi_rid, where the flow's repair after the same
route had stalled at -701 ps, so the repair itself needs study.

Revision A's outline came out at 305.700 x 427.980 um (130,833 um2), over the
130,000 um2 goal: the bank's floorplan grew to 130.248 x 174.960 um (die)
from 173.06 um tall in the fifth pass, and A's width follows the bank's
height. Revision B was placed from A's netlist (-169.5 ps at a fill data
register); its 1,288 west and south pins are identical to A's, and the 690
AXI4 pins keep their order (make -f mk/top.mk check-mdc_top). doc/pin_map.rst
is the pin map of both, generated from these floorplans.

The top's global route on the routed partitions' abstracts, whose M6 is now
obstructed at the partitions' own shapes, ended with no overflow on any layer
after 30 extra iterations (A, 3997cf4 RTL, tree on the routed views; a route
alone, without the flow's repairs):

.. code-block:: text

   M5             1038262        250699           24.15%             0 /  0 /  0
   M6             1380931        150676           10.91%             0 /  0 /  0
   M7             2591575        327963           12.65%             0 /  0 /  0
   Total          8529535       1554340           18.22%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 968975 um

On its parasitics, before any repair, setup was -606.3 ps at the slow corner
and hold -207.3 ps. The worst paths are the return data from the banks through
the return crossbar into the port (u_port/ret_ld0_meta[91], -606.3 ps): a
bank's return register, the crossbar's lane choice and data multiplexers and
the wire across the die in one cycle. This path cannot take another register
without a ninth cycle of hit latency, so the bank must present its return a
cycle earlier or the crossbar must choose from registered state, as the
closure plan asked for the pop; that is the top's first item for the next
pass.

Revision B, placed from the same netlist and given its tree on the same views,
also routed globally without overflow on any layer (24.86% of the tracks,
1,004,325 um of wire), and read -1,803.3 ps at the same return paths before
any repair, where its placement had ended at -169.5 ps. So the global-route
gate of the closure plan holds for both revisions on the routed partitions'
abstracts, and the return path decides the top's timing.
