Ninth pass: top RTL for the fill and evict paths, clock taps along the channels, both revisions from synthesis
=============================================================================================================

The eighth pass left revision B of the top signed off with SIGNOFF FAIL and
revision A unrouted. Its sign-off timing of B was read again for this pass,
grouped by start and end (scratch script on sign-off's SS parasitics, not
committed). The failing groups at func SS were:

.. list-table::
   :header-rows: 1
   :widths: 50 15 15

   * - start -> end
     - worst (ps)
     - endpoints
   * - u_ret_xbar.bank_pop -> u_port/ret_ld0_meta
     - -293.0
     - 71
   * - u_bank3/ret_repeat -> u_port/ret_ld0_meta
     - -282.0
     - 57
   * - u_bank3/ret_repeat -> u_port/ret_ld1_meta
     - -272.7
     - 27
   * - axi_rid -> u_axi_mgr.g_fill.out_data_q
     - -211.6
     - 242
   * - scan_in -> u_bank3/scan_in
     - -177.4
     - 1
   * - u_axi_mgr.g_evict.data_count_q -> g_evict.line_data_q
     - -157.7
     - 389
   * - u_axi_mgr.w_skid_q -> axi_wdata
     - -148.5
     - 41
   * - u_port/req_ld0_line -> u_bank1/req_valid
     - -142.9
     - 2
   * - u_axi_mgr.g_evict.row_read_q -> g_evict.address_line_q
     - -138.7
     - 80
   * - axi_rid -> u_axi_mgr.g_fill.beat_data_q
     - -117.0
     - 760

Three more findings came from that database:

* The top had been built with a bank abstract written from the placed bank
  (obstructions on M1 to M5 from y = 2.064 um), while the routed bank has
  shapes down to y = 0.133 um. The copy in the ideal views' folder was older
  than the routed abstract, and make compared dates only. mk/top.mk now copies
  the routed abstracts there whenever their content differs.
* The port's registers ran about 130 ps ahead of the banks' and the top's at
  sign-off: the port's clock pin arrived at 309 ps (early, SS) with a view
  insertion of 265 to 327 ps, bank 3's at 466 ps with 232 to 333 ps, and the
  top's taps had their mean registers at 723 to 774 ps. After the tree, on
  placement estimates, the same groups had been within 14 ps of each other.
  The routed trunk added 90 to 120 ps to what hangs on it, and nothing to the
  port's chain of delay buffers beside the clock pin.
* Inside the port, a return pin reaches its register in about 117 ps (setup
  -162.7 ps against a clock tree path of 265 to 327 ps in the port's slow
  view), and inside the bank the return register reaches its pin in about
  270 ps (553 ps from the clock pin, with 282 ps of tree). The top's share of
  the cycle on the return path is therefore about 580 ps less the skew between
  the banks and the port; the path used 686 ps. The same skew helps the
  request paths, which run from the port into the banks: the worst of them,
  u_port/req_ld0_line into u_bank1/req_valid, missed by 142.9 ps with the port
  about 130 ps early, and would miss by about as much more with the clock
  balanced. Balancing the clock alone therefore moves the miss from one
  crossbar to the other; both crossbars need more of the cycle than the
  partitions' budgets leave them.

RTL (commit dc0512c)
--------------------

* R beats wait in a read register beside the north pins, and rready counts it
  (doc/spec.rst, section AXI4 manager). Fills take one cycle more; the workload
  run measures 2.422 accesses a cycle (2.482 before, requirement 2.4).
* The evict columns' line and address entries load whenever they are free, and
  a transfer only counts them, so their enables come from the column's counts.
* The return crossbar reads its own inverted copy of the pop register.

The top's function checks (bench, mutants, coverage) pass on this RTL
(signoff run --only lock,design,bench,mutants,coverage). Synthesis gives 21,307
cells (20,363 before).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - placement, slow corner, ideal clocks
     - A, eighth pass RTL
     - A, this RTL
   * - worst setup
     - -94.8 ps (fill column out_data_q)
     - -122.0 ps (u_bank3/req_valid[0])
   * - total negative slack
     - -4,151.6 ps
     - -237.8 ps

Clock tree (commit 2f27a49)
---------------------------

The first tree of A on this RTL missed setup by 497.7 ps at the enable of
clone_1_u_axi_mgr.u_ar_clock_gate.u_icg. The tree builder had cloned the AR
clock gate 180 um north, beside the 26 AR output registers, and hung the clone
on another branch of the trunk's buffered net, while the balance delayed only
the gate's own clock pin: the clone's registers ran 295 ps early. The balance
now finds every clock gate's registers after the tree and treats a clone as a
group of its own. The west channel's one tap had 200 um of average sink wire,
and its registers spread from 634.6 to 794.6 ps. Each channel's registers are
now cut along the channel into stretches of at most 110 um with equal counts,
each with a tap at its registers' middle fed from the nearest trunk buffer
(A: 4 west, 3 middle_h, 2 middle_v and 3 north taps).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - A after the tree, SS, estimated parasitics
     - one tap a channel
     - taps along the channels
   * - register latency min / mean / max
     - 595.5 / 640.7 / 745.7 ps
     - 610.0 / 628.6 / 644.7 ps
   * - hold before repair
     - -56.5 ps
     - -43.1 ps
   * - setup after the tree's repair
     - -155.0 ps
     - -147.1 ps
   * - balance buffers
     - 79
     - 157

Global route
------------

Both revisions were given their global route from these trees (GLOBAL_ROUTE_ARGS
of 50 congestion iterations, 6 threads). A's route took 9,968 s; its congestion
reports counted 454 markers after 10 iterations, 45 after 20, 176 after 30 and
169 after 40, and it ended with 30 overflows (9 on M6, 21 on M7). The markers
after 10 iterations lay mostly over the port strip (x below 15.2 um, y 100 to
350 um), horizontal, among nets of the return crossbar that cross the strip on
M6. B's first route counted 1,344, 113, 41, 21 and 9 at 10 to 50 iterations.

Neither route reached detailed routing in this pass:

* B's first global-route stage was stopped by hand in a clock balance that was
  being tried (below). Its second route took 5,230 s and ended with 29
  overflows (11 on M7); that stage then stopped with EST-0104 ("inconsistent
  parasitics state") in the same balance.
* A's stage stopped with EST-0104 in that balance, after 2 h 46 min of routing.
  Nothing of either route was saved.
* On B's global route the AR clock gate's 42 registers (no clone in B) had a
  mean clock arrival of 1,997.3 ps, against 704 to 796 ps for the partitions:
  the gate is an ICGx1, which the repairs never size, driving its tree over
  about 180 um. That is a miss of about 1.2 ns waiting at the AR registers,
  which the next pass has to remove at the gate (a stronger gate, or the
  gate beside its registers).

Both were started again from their trees with the committed scripts, and had
not ended their global routes when this record was written.

Clock balance after global routing (tried, not kept)
----------------------------------------------------

The eighth pass's port skew came from the routed trunk (see above), so a second
balance of the clock's groups was tried in the global-route stage, on the global
route's parasitics, ahead of its repairs: the latest partition as the target, a
clock gate group more than 30 ps later than it given ICGx4 in place of ICGx1,
and up to ten BUFx4 delay buffers for each earlier group, legalized and routed
incrementally before each new count.

* Its first version took the AR clock gate's registers in B as its target at
  1,997.3 ps, where the partitions stood at 704 to 796 ps; B's stage was
  stopped by hand.
* In A it found both AR gates (785.5 and 787.9 ps against 723.1 ps) and gave
  them ICGx4, and the next estimate stopped with EST-0104 ("inconsistent
  parasitics state"). The stage died after 2 h 46 min of routing, and nothing of
  it was saved.
* Probes on A's tree with a global route of no congestion iterations (scratch
  scripts, not committed): with nothing to change, every group stood within
  680 to 714 ps (the port at 679.5 ps against 691.1 ps) and the balance
  inserted nothing; with the tolerance at 0 and the gate margin at 5 ps, the
  gate swap stopped with EST-0104 the same way, whether made by odb's
  swapMaster or by replace_cell, with the incremental route opened only around
  the legalization.

So the global route's estimate does not show the 130 ps that sign-off found on
B's routed clock, and any change to the clock after the global route stopped
the estimator. The hook was taken out again and is not committed; both
revisions were started again from their trees with the committed scripts
(2f27a49). Balancing on the routed database, as a scripted ECO with
incremental detailed routing, is the next attempt.

Pictures
--------

runs/mdc_top_A_placed.png is A's placement on this RTL (make -f mk/top.mk
picture-mdc_top REVISION=A). No revision was routed in this pass; the routed
picture of the README is still the eighth pass's B.

Own checks on this RTL
----------------------

* The four-state check (make -f mk/checks.mk xcheck) passes: 120 clk and 50
  hclk cycles judged after release.
* The top's floorplan check on the placed A and B (make -f mk/top.mk
  check-mdc_top CHECK_STAGE=3_place) passes: 1,288 west and south pins
  identical in A and B, 690 AXI4 pins in A, channels 4.080 to 11.988 um.
* CI on a clean clone at 2f27a49 passed (runs/ci_checks.rst).

Flat timing, scan shift, targets and sign-off were not run on this pass's top,
since neither revision was routed.
