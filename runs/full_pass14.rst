Fourteenth pass: loads of a lane limited at the request crossbar, ten-entry return FIFOs, the bank and the top laid out again
=============================================================================================================================

A fill op that waited in B0 for a return slot of one lane could stop R for
every bank (design review N22), so the request crossbar now lets at most
RET_FIFO_DEPTH loads of a lane into a bank and no B0 op waits for a slot. With
that limit the workload run needs ten return FIFO entries a lane. The bank was
hardened on that RTL, the port again on its unchanged RTL, and the top was laid
out on them in A and B. The machine had been replaced, so every level was
built from the committed files. The partitions ran with six threads; the
top's placement with four threads a revision, its tree and global route with
six (A) and four (B), and its later stages with seven (A) and five (B).

RTL and testbench
-----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - before (9201bf0)
     - after
   * - lone ld0 miss behind a full ld1 FIFO of its bank, while ld1 carries
       another bank's marked hits (return_fill_wait, 16 cases)
     - last R beat 2,858 to 2,939 cycles after acceptance in 12 cases, bound 40
     - 28 to 34 cycles
   * - workload, seeds 1 to 32 (make -f mk/checks.mk workload-seeds)
     - lowest 2.424, mean 2.520 (eight entries, slot rule in B0)
     - lowest 2.474, mean 2.534 (ten entries, limit at the crossbar)
   * - workload in the sign-off bench
     - 2.491
     - 2.555 (10,221 accesses in 4,000 cycles, hit rate 89.8%)
   * - bank cells after synthesis
     - 31,885
     - 32,979

With the limit, eight entries gave 2.381 at the lowest and 2.463 on average,
nine gave 2.366 and 2.499 (cc55b6a). The bank's ret_marked_next and marked
return flags now come from flops of their own (f4c6f4f), since the first
placement on cc55b6a read -41.7 ps after the tree at ret_marked_next.

The mutation runs of this RTL left the top's 99 and 107 and the bank's 92
alive, each in one lane or one instance that no case reached. The cases
return_own_marked and return_yield now run with either lane waiting, and
replay_evicted builds a parked entry whose line is evicted again before its
retry (b9e0146, f26b70b, runs/mutants.rst). The interface's table of
configuration read waits gained a row for a read right after CFG_STATUS shows
UPDATE_PENDING 0 (design review N24, 3341c71). The Murphi pipeline model
admits a load only below the lane's limit and no longer holds B0 for a slot
(cb567d5, Model checking): its run passes with 870,601 states, and the limit
raised by one or the admission check removed fail as they must.

Bank
----

The bank was hardened once on f4c6f4f with the reset-tree resize in its
post-CTS hook (e4c9800, 12 of 17 reset buffers became BUFx12f). Its first
global route had no overflow (28.4% of the resources), but the incremental
route after the setup repair stopped the stage with GRT-0116. The bank's
incremental routes may now keep overflow, and every net is routed again once
the repairs are done (37895e5). That route also ended without overflow
(28.5%), and the detailed route reached 0 markers in seven iterations (77
minutes on six threads).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure (flow's reports)
     - after the tree
     - global route, repaired
     - routed, after the ECO
   * - setup, slow corner
     - -28.1 ps (ret_meta[94])
     - -29.6 ps (ret_tag[4])
     - -21.8 ps (ret_tag[4]), TNS -446.9 ps
   * - hold, fast corner
     - +3.4 ps
     - -10.8 ps (u_evict.data scan inputs)
     - -0.3 ps (fill_data[27])
   * - registers' clock latency, slow corner
     - not read
     - 316.6 to 382.4 ps
     - 270.2 to 336.1 ps

The ECO (flow/common/eco.tcl) swapped 373 cells: 316 hold swaps to slower
twins took hold at the fast corner from -10.3 to -3.0 ps, leaf clock swaps
to +0.6 ps, and the launch-side leaf swaps moved setup from -29.6 to -21.1
ps. The setup miss is the return FIFOs' shown registers into ret_tag and
ret_meta against their 650 ps output budget: the register's QN drives a
chain of six buffers for its fanout into the ten-entry and-or before the
output buffer::

    g_return[1].u_fifo.shown[7]/QN  47.5  rebuffer  18.6  place  19.1  rebuffer  33.5
      rebuffer  17.6  rebuffer  19.5  rebuffer  14.4  OA22x2  20.4  AND4x1  26.6
      OA222x2  63.7  INVx3  40.3  output  28.4   slack -29.62 (global route)

The floorplan gives 55.9% utilization (12,146 um2 of cells, SRAMs and taps
in the fixed core) against the requirement's 52%.

Sign-off of the partitions
--------------------------

Both partitions were signed off at 205565a, whose bench holds every case
above (the layouts are those of f4c6f4f's RTL, and the port's RTL did not
change)::

    SIGNOFF FAIL mdc_bank (not signed off): 26 passed; failed: slack
    fail output_setup/func/SS: -0.020668 ns, g_return[0].u_fifo.shown[4]/QN to ret_tag[4]; 53 of 359 endpoints miss, by 0.3676 ns in all
    fail setup/func/SS: -0.018603 ns, req_valid[2] to clean_idle/D; 1 of 18968 endpoints miss, by 0.0186 ns in all
    SIGNOFF PASS mdc_port: 26 passed

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure (sign-off)
     - bank, thirteenth pass (113707b)
     - bank, 205565a
     - port, 205565a
   * - setup, slow corner
     - -10.2 ps, 3 endpoints (reset tree)
     - -20.7 ps at the outputs (53 endpoints), -18.6 ps at clean_idle
     - +7.1 ps
   * - hold, fast corner
     - +5.8 ps
     - +0.6 ps
     - +4.0 ps
   * - IR drop VDD, VSS
     - 0.37%, 0.45%
     - 0.41%, 0.38%
     - 0.58%, 0.55%
   * - cells (sign-off count), cell area
     - 31,879, 6,461.1 um2
     - 33,149, 6,804.9 um2
     - 12,318, 2,484.5 um2
   * - mutants caught (all, control)
     - 30 of 30, 19 of 20
     - 30 of 30, 20 of 20
     - 29 of 30, 18 of 20

The reset-tree misses of the thirteenth pass are gone. The new miss has no
budget to give on the top's side, since the return crossbar into the port is
the top's worst path (below). Registering ret_tag and ret_meta would cost a
cycle of the eight-cycle hit, so the choices left are in the bank's RTL (a copy
of each shown register for each group of output bits, so that no buffer chain
stands between the register and the and-or) and were not made in this pass.
Scan shift passes on the routed bank and port (make -f mk/checks.mk
scan-mdc_bank scan-mdc_port), and the four-state reset check passes.

Top
---

The top's placement reads ideal-clock views of the placed partitions, so both
revisions were synthesized and placed while the bank was still being routed:
five minutes each on four threads. Placed A read -116.8 ps (TNS -556.6 ps) at
u_bank3/req_valid[0]. That path now carries the request crossbar's load count
and lane-full test, and it ends in a wire of 60.8 fF to bank 3 whose slew
reached 771 ps at the pin (255.5 ps of wire delay) before any repeater.

A first attempt gave the top's tree and global route early views of the bank,
written from its global route (949b1f8), with the placed abstract, and swapped
the routed abstract into the saved global route (swap-bank-mdc_top). Both
global routes ended without overflow (A after 24 congestion iterations in 47
minutes, B in 27 minutes), at -89.6 ps (A) and -67.5 ps (B) before the repairs.
The attempt was given up for two reasons:

* The views from the global route gave the bank's registers 30 ps more clock
  latency than the routed views (slow corner, 349.4 against 316.9 ps at the
  latest register), so the top's tree was balanced to the wrong latency.
* On A, the repairs' incremental route over the swapped abstract stopped with
  GRT-0232 (congestion too high), because the guides restored from the first
  route cross the M6 obstructions of the routed bank. B's repairs passed
  (140 hold buffers at partition pins, setup -132.2 ps at u_bank1/req_valid[1])
  and its detailed route was stopped.

Both revisions then took the routed abstract and views in their placed
databases (swap-bank-mdc_top SWAP_STAGE=3_place) and ran from the clock tree
on, so that the tree, the global route and the repairs all see the bank as
routed.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure (flow's reports, slow corner)
     - A
     - B
   * - placed, ideal clocks (placed bank views)
     - -116.8 ps, TNS -556.6 ps (u_bank3/req_valid[0])
     - -134.1 ps, TNS -755.4 ps
   * - after the tree, routed bank views
     - -136.6 ps, TNS -34.6 ns; hold -41.3 ps (SS), -42.5 ps (FF)
     - -156.2 ps, TNS -25.2 ns; hold -60.3 ps (SS), -52.1 ps (FF)
   * - registers' clock latency after the tree
     - 611.5 to 638.7 ps
     - not read
   * - global route, gcells over capacity
     - 575 after 10 iterations, 32 after 20, 3 after 30 and 40, none at
       the end of 50 (2 h 59 min)
     - 945 after 10, 34 after 20, 9 after 30, 2 after 40, none at the end
       of 50 (2 h 57 min)
   * - repairs on the global route
     - setup -19.4 ps (TNS -9.07 ns) at u_port/ret_ld1_meta[70] after the
       setup repair; the hold repair then stopped with RSZ-0060 after 3,087
       buffers
     - -290.8 ps (TNS -7.12 ns) at u_bank1/req_st_meta[22], next -109.2 ps
       at u_port/ret_ld0_meta[31]; hold +21.6 ps (SS), +3.1 ps (FF); no
       overflow after the repairs' routes

After the tree the worst paths are the request crossbar into bank 3
(req_valid, -136.6 ps) and the return crossbar into the port (ret_ld1_meta
and ret_ld1_tag, -110 to -114 ps), as in the earlier passes (signoff/pending,
mdc_top_return_crossbar). The last gcells over capacity, from the 30th to the
40th iteration, lay in the west channel beside the port strip, at (9.7,
176.1), (37.1 to 41.0, 156.2) and (33.1, 221.7) um, each one track over, and
both routes cleared them in their last ten iterations. B's worst path after
the repairs is one request net into bank 1, as in the thirteenth pass's A
(u_bank1/req_st_meta[103], a slew of 2,362 ps after the hold steps); the
return crossbar follows at about -110 ps. B's repaired global route
(5_1_grt.odb) passes the flow's gate before detailed routing, and A's repairs
were still running when the record above was first written.

B was then detail-routed from that route on 13 threads: 16,602 markers after
the first iteration, 3,731 after the second and none at the end (35 minutes).
Its final report, on extracted parasitics, reads setup -308.8 ps (TNS -45.9
ns) at u_bank1/req_st_meta[22], -232.2 ps at u_port/ret_ld0_meta[31], hold
-1.2 ps (SS) and -18.3 ps (FF). No ECO, sign-off or scan check ran on it. A's
repairs stopped with RSZ-0060 (maximum buffer count) after 3,087 hold buffers,
so A has no repaired route; its saved global route (5_1_grt-global.odb) ended
without overflow. The hold repair had to cover -42.5 ps at the fast corner on
thousands of endpoints after the tree, which points at the tree's balance
between the top's registers and the partitions rather than at single paths.

Not run or not met
------------------

* The bank's sign-off: setup -20.7 ps on 53 outputs and -18.6 ps at one input
  path (above). Its utilization of 55.9% against 52% is listed as a miss.
* The top: B detail-routed with no markers (setup -308.8 ps, hold -18.3 ps at
  the fast corner, flow's report); A stopped in its hold repair after global
  routing (RSZ-0060). The ECO, the top's sign-off and its scan check did not
  run on either.
* Flat timing, the targets check, the top's scan shift and the hand-off views
  were not run on this pass's tops, since neither was detail-routed.
* The message and crossing models were not run again (their RTL did not
  change).
