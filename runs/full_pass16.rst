Sixteenth pass: a load lane's ready with ENABLE 0, the partitions hardened again
================================================================================

A head that waits at its lane's limit in a bank (section Request crossbar of
the Charmeuse-MDC specification) waits until one of the lane's returns from
that bank is taken, and a return is only taken in a cycle without a local
answer on the lane. With ENABLE 0 a load lane kept accepting pointer loads
while its head waited, because local answers skip the lane queue. A pointer
load on ld1 in every cycle therefore held ld1's head, and the younger ld0
loads and stores of that bank behind it, for as long as the stream went on
(design review N25). While ENABLE is 0, a load lane's ready now falls in the
cycle after its head waits (e8807de, rtl/mdc_port.sv). Only the port's RTL
changed.

The machine had been replaced and the build folder was empty, so every level
was built again from the committed files: the bank on six threads, the port
and the tops on four.

RTL and testbench
-----------------

The new case limit_wait_enable_off holds one bank's reads, fills ld1's limit
in that bank with eleven misses, offers a younger ld0 miss, an ld0 hit or
eight stores of the bank, clears ENABLE and offers a pointer load on ld1 in
every cycle for 400 cycles, releasing the reads 30 cycles into that stream.
It runs every form in every bank (12 cases).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - before (4608f69)
     - after (e8807de)
   * - limit_wait_enable_off, ld0 load or last store served after the
       release (bounds 50, and 130 for the ld0 miss)
     - 384 to 421 cycles, after the stream ended, in all 12 cases
     - ld0 miss 91, ld0 hit 33, stores 17 cycles
   * - first ld1 return of the bank after the release
     - 378 cycles
     - 11 cycles
   * - workload, seeds 1 to 32 (make -f mk/checks.mk workload-seeds)
     - lowest 2.474, mean 2.534
     - lowest 2.474, mean 2.534
   * - bench lines
     - 11 pass, the changed line fails on the 12 new cases
     - 12 of 12 pass

The hit form's 50 cycles hold as a total but not term by term: the first
ld1 return comes 11 cycles after the release (16 + RET_HEAD_WAIT + 2 = 40
allowed), and the hit then takes 22 cycles where the bound allows 8, because
it queues in the bank behind ld1 misses that wait for replay entries. With
ENABLE 1 the ready rule is unchanged, so the workload figures are the same.
An assertion in the port checks that ready is low in the cycle after a wait
with ENABLE 0.

Bank
----

The bank's RTL and flow are those of its fourteenth-pass layout, and the
build repeated that layout's figures in the flow's reports: setup -28.1 ps
after the tree, -29.6 ps (TNS -1.16 ns) and hold -10.8 ps (FF) at the
repaired global route, -21.8 ps (TNS -446.9 ps) and hold -0.3 ps (FF) routed
after the ECO's 373 swaps. Sign-off (signoff 1.6d, four jobs, --record)::

    SIGNOFF FAIL mdc_bank (not signed off): 26 passed; failed: slack
    fail setup/func/SS: -0.020892 ns (at least 0), req_valid[2] to clean_idle$_SDFF_PN0_/D; 2 of 18968 endpoints miss, by 0.02148 ns in all
    fail output_setup/func/SS: -0.01838 ns (at least 0), g_return[0].u_fifo.shown[4]$_SDFF_PN0_/QN to ret_tag[4]; 38 of 359 endpoints miss, by 0.2611 ns in all
    figures: synth_cells=33149 cell_area_um2=6804.9 setup_slack_ns=-0.020892 hold_slack_ns=0.001798

The fourteenth pass's sign-off of the same layout read -18.6 ps at one
endpoint and -20.7 ps on 53 outputs, with hold +0.6 ps. drc, lvs, IR drop
(0.41% VDD, 0.38% VSS), gatesim (24 of 24) and mutants (30 of 30, 20 of 20)
pass. Scan shift passes on the routed bank (4 chains).

Port
----

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - stage (flow's reports, slow corner)
     - result
   * - after the tree
     - -71.6 ps (TNS -9.60 ns) at u_st_queue.head_payload[62]
   * - global route, repaired
     - -73.4 ps (TNS -9.47 ns), hold +6.0 ps (FF)
   * - routed, extracted
     - -90.1 ps (TNS -11.9 ns)
   * - after the threshold-voltage ECO
     - -73.2 ps, hold +5.2 ps (FF), 1,855 cells swapped

Sign-off of the port (signoff run signoff/mdc_port.toml -j 4 --record)::

    SIGNOFF FAIL mdc_port (not signed off): 25 passed; failed: slack
    fail setup/func/SS: -0.070656 ns (at least 0), req_grant[2] to u_st_queue.head_payload[125]$_DFFE_PP_/D; 176 of 5192 endpoints miss, by 8.516 ns in all
    figures: synth_cells=12295 cell_area_um2=2470.5 setup_slack_ns=-0.070656 hold_slack_ns=0.005014

The port of the fourteenth pass, whose RTL differed only in the ready rule,
passed this check with +7.1 ps. The failing path is the store grant into the
store queue's head register, whose enable reaches the 128-bit payload through
an AND2 and four buffers along the strip::

    0.9204  input external delay (585 ps after the reference register's clock at 335.4 ps)
    1.0581  v _16658_/Y (AND2x6_ASAP7_75t_SL)
    1.1122  v rebuffer6164/Y (BUFx24_ASAP7_75t_SL)
    1.1756  v place4500/Y (BUFx12f_ASAP7_75t_SL)
    1.2299  v place4499/Y (BUFx12f_ASAP7_75t_SL)
    1.2635  v place4498/Y (BUFx12f_ASAP7_75t_SL)
    1.3065  ^ u_st_queue.head_payload[125]$_DFFE_PP_/D
    1.2885  ^ u_st_queue.head_payload[125]$_DFFE_PP_/CLK   -0.0707 slack

The data path takes 386 ps from the pin against 362 ps left by the budget,
and the capturing leaf (clkbuf_leaf_101_clk) clocks the head registers
46.9 ps before the reference register. The ECO found no slower leaf that kept
hold within its 6 ps margin. The new ready logic is not on this path (the
store lane has none), so the change came with the new placement and tree. No
repair was tried in this pass. The other 25 checks pass, among them gatesim
(24 of 24), mutants, coverage and the bench (15 items). Scan shift passes on
the routed port (4 chains of 649 registers), and the four-state reset check
passes.

Top
---

Both revisions were synthesized and placed on ideal-clock views of the placed
partitions while the partitions were routed, then floorplanned and placed
again once both routed abstracts existed, so that the top's floorplan reads
the routed abstracts of the bank and the port and no swap is needed. The
second placement gave the same slack as the first. The floorplan check passes
(channels 11.880 to 11.988 um, 1,288 west and south pins identical in A and
B, 690 AXI4 pins in A).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure (flow's reports, slow corner)
     - A
     - B
   * - placed, ideal clocks
     - -118.0 ps, TNS -600.6 ps (u_bank3/req_valid)
     - -140.0 ps, TNS -833.4 ps
   * - after the tree, routed partition views
     - -148.0 ps, TNS -19.0 ns (u_bank3/req_valid[1]); hold -40.1 ps
       (SS), -39.6 ps (FF)
     - -166.1 ps, TNS -25.1 ns (u_bank2/req_valid[2]); hold -62.1 ps
       (SS), -50.4 ps (FF)
   * - registers' clock latency after the tree
     - 608.4 to 643.2 ps
     - 620.3 to 649.1 ps

The fourteenth pass read -136.6 ps (A) and -156.2 ps (B) after the tree on
the same request crossbar paths into the banks. The global routes took about
three hours a revision in the fourteenth pass, so they could not end before
this pass landed. They were stopped in their congestion iterations (A in the
4th of 50, B in the 6th), and the trees are kept in 4_cts.odb in the build
folder only.

Not run or not met
------------------

* The top's global and detailed routes, its repairs and ECO, its sign-off,
  flat timing, the targets check, scan shift on the top and the hand-off
  views did not run on the RTL at the head. The last finished layout of the
  top is the fifteenth pass's, on the port without the ready rule.
* The port's setup miss (-70.7 ps) has no repair yet.
* The bank's setup misses and utilization stand as in the fourteenth pass.
* The limit_wait_enable_off bound is checked as a total (above).
