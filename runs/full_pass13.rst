Thirteenth pass: the return port's yield, eight-entry return FIFOs, the bank hardened again
===========================================================================================

Two faults of the return path changed the bank's RTL: a lone unmarked return
waited for as long as its own bank returned marked hits of the other lane
(design review N19), and the workload run fell below 2.4 accesses a cycle at
most seeds (N20). The bank was hardened twice on the new RTL, the port kept its
layout, and revision A of the top was detail-routed for the first time, from
its saved global route and against the bank abstract of the twelfth pass. The
partitions ran with six threads, the top with eight.

RTL and testbench
-----------------

A lane of a bank now counts the cycles in which its return FIFO holds an entry
and the bank's own marked result has the port, and at RET_YIELD = 2 the bank
marks no load written into its request queue until that head has been taken
(0f79bda). RET_FIFO_DEPTH went from 4 to 8. The second hardening registered
the return multiplexer's selects (ebdd530), which the first one's setup miss
called for (below).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - before (1e354bd)
     - after
   * - lone ld0 return behind 1,459 marked ld1 hits of its own bank
     - returned 1,427 cycles after its last R beat, when the stream ended
     - 16 cycles (bound FILL_TO_RETURN + RET_HEAD_WAIT = 38)
   * - workload, seeds 1 to 32 (make -f mk/checks.mk workload-seeds)
     - lowest 2.344, mean 2.374, 27 below 2.4
     - lowest 2.424, mean 2.520, none below 2.4
   * - workload in the sign-off bench
     - 2.401
     - 2.491
   * - workload, seeds 1 to 4, 16,000 warm-up and 30,000 measured steps
     - not run
     - lowest 2.513, mean 2.524
   * - bank cells after synthesis
     - 29,644
     - 31,885

Other choices measured on the workload run at 32 seeds, with the yield: four
FIFO entries gave 2.311 to 2.381 on average, six gave a lowest of 2.394, and
presenting the other lane in a FIFO's answer cycle gave 2.236 to 2.316.

New testbench cases: return_own_marked (the fault above; only one placement of
the idle ld1 cycle starved L on the old RTL), return_yield (a fresh hit must
stay marked while its bank's head waits for other banks), and the return-slot
cases scaled to RET_FIFO_DEPTH, which at eight entries had lost the power to
see a marked return counted against the slots. Each was shown to fail on a
copy of the RTL with the fault it is written for. Twelve runs take 5.7 s of
simulation.

A mutation run at the top left one new survivor: the yield's saturation test
stuck at 0 in bank 3, which the bank-0 cases did not reach. Both return cases
now run in every bank (9d88737).

Bank
----

The first hardening (0f79bda, 54% utilization at the floorplan) missed setup
after its ECO by 28.4 ps from a FIFO's available register through the port
choice and the select's fanout into ret_meta[45], against its 650 ps output
budget::

    g_return[1].u_fifo.available/QN  50.1   AO21x2  26.4   OA211x2  36.2
    BUFx6f  23.0   BUFx12f  42.2   BUFx12f  62.1   AO222x2  56.7   output  35.1
    slack -28.43 (VIOLATED)

The choice is now made a cycle ahead from the registers' next values and
registered, and the meta and tag multiplexers are and-or gates on those flops.
The second hardening (ebdd530) then met the output budget (ret_meta[90] +1.5
ps in the flow's final report), and the miss moved to the select registers'
inputs from ret_busy_next, whose 750 ps input budget leaves the bank 250 ps and
whose capture leaf is 50 ps ahead of the mean arrival, and to two paths that
were not near the limit before::

    ret_busy_next[0] -> select_fifo[1]/D          -23.5 ps
    rst_sync_n -> u_evict.pops[3]/D               -7.8 ps (capture clock 269.1 ps)
    u_state.g_set[40].set_pending[1]/D            -4.2 ps

The sending side of that budget, ret_marked_next, kept +31.5 and +42.8 ps, so
30 ps moved from the sender to the receiver (ret_marked_next 780 ps out,
ret_busy_next 720 ps in, 113707b). The ECO ran again on the same routed bank
with these constraints, and sign-off then read::

    SIGNOFF FAIL mdc_bank (not signed off): 26 passed; failed: slack
    fail setup/func/SS: -0.010231 ns, rst_sync_n to u_evict.pops[3]/D; 3 of 17866 endpoints miss, by 0.02015 ns in all

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - twelfth pass
     - ebdd530
     - 113707b (budgets)
   * - setup, SS
     - +0.5 ps
     - -25.9 ps, 5 endpoints
     - -10.2 ps, 3 endpoints
   * - hold, FF
     - +4.6 ps
     - +5.8 ps
     - +5.8 ps
   * - IR drop VDD, VSS
     - 0.37%, 0.42%
     - 0.37%, 0.45%
     - 0.37%, 0.45%
   * - cells (sign-off count), cell area
     - 29,638, 5,607.2 um2
     - 31,879, 6,461.1 um2
     - same layout

The three misses left are the synchronous reset. rst_sync_n, with its 500 ps
input budget, reaches its flops through placement buffers that drive 63 and 71
loads (93.6 and 134.1 ps) and an OA211x2 of 126.9 ps::

    rst_sync_n -> input479 -> place7080 -> place7079 (63 loads) -> place7071 (71 loads)
      -> OA211x2 -> u_state.g_set[40].set_pending[1]/D   -6.6 ps
    rst_sync_n -> ... -> u_evict.pops[3]/D (capture clock 269.1 ps)   -10.2 ps

The top side of that budget has no slack to give: on A's routed top (previous
bank views) the paths from the core reset synchronizer reach u_bank1 and
u_bank3 with +67.2 and +65.4 ps but u_bank0 and u_bank2 with -120.5 and -121.8
ps. A reset-tree ECO on the routed bank (flow/mdc_bank/eco_reset.tcl, not yet
run by any make target) resized the 13 reset buffers that drive more than 32
loads to BUFx12f, which moved 22 cells and 45 nets. Its detailed route
rerouted the whole bank (885 and 338 markers after the first two iterations,
12 and 11 minutes on six threads) and stopped in the third with DRT-1231 at
two scan inputs of u_evict.data that the ECO had not touched. The bank's
results were put back to the state that was signed off above. Destroying the
wires of those nets as well and routing again is the next step. The abstract of both hardenings has the same
size and 781 pins at the same places as the twelfth pass's, and differs in the
M6 obstructions over the bank's own signal wires and in the implant layers.

Port
----

The port's RTL did not change (its package constants are not used there), and
its layout of the twelfth pass was signed off again on ebdd530::

    SIGNOFF PASS mdc_port: 26 passed
    setup_slack_ns=0.007174 hold_slack_ns=0.003879

Top, revision A
---------------

A was routed twice from its saved global route (5_1_grt-global.odb of the
twelfth pass), both times with the twelfth pass's bank abstract and views.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - stage
     - first route
     - second route
   * - repairs after global routing
     - on the placement estimate (saved guides read): -114.5 ps, hold -119.0 ps
     - on the route's own parasitics: -84.2 ps, hold +20.2 ps (SS), +3.1 ps
       (FF); 47 hold buffers at partition pins
   * - detailed route
     - 3 iterations, 304 markers
     - 16 iterations, 33 markers (24 metal spacing, 3 shorts, 6 end of line),
       85 minutes
   * - routed, extracted
     - -181.8 ps (TNS -131.8 ns), hold -64.7 ps (SS), -56.8 ps (FF)
     - -174.5 ps (TNS -49.8 ns), hold -15.8 ps (SS), -22.6 ps (FF)

The saved route carries its own global routes, and estimate_parasitics
-global_routing reads them (-39.7 ps, as at the end of the route). Reading
the saved guides on top of them had left the repairs on the placement
estimate. The hold repair had stopped at u_port/scan_in[1]; a pin-by-pin step
now adds buffers at partition inputs that keep less than the 10 ps margin
while they keep 100 ps of setup, and a last setup repair follows.

The worst routed paths are the return crossbar into the port and the AXI4
manager's address register::

    u_bank1/ret_repeat (592.4 ps in the view) -> crossbar select, fanout to
      the lane's 134 bits (one AO32x1 208.1 ps) -> u_port/ret_ld1_meta[106]
    u_axi_mgr.axi_awaddr[6]/D  -174.5 ps

This A is not a layout on the new bank: the abstract it was routed against
has other M6 obstructions over the bank, and its repairs used the old views.
No ECO, sign-off, scan or flat timing ran on it. Revision B was not run in
this pass.

Not run or not met
------------------

* The bank's sign-off: setup -10.2 ps on three endpoints of the synchronous
  reset (above). Every other check passes. The reset-tree ECO stopped in its
  detailed route (DRT-1231).
* The top in A and B on the new bank: not laid out. A full pass of the top
  (placement to detailed route) takes about four hours at eight threads, and
  the bank's second hardening ended with two hours of the session left.
* The top's mutation run (before 9d88737) left the yield's saturation test in
  bank 3 alive, since the return cases used bank 0 only. They now run in every
  bank, and with the yield disabled return_own_marked fails once per bank.
* A fill op that waits for a return slot keeps its line in the AXI4 manager's
  column buffer, so a further R beat for that bank could hold the column's read
  register and the reads of other banks. This follows from reading the RTL and
  was not simulated.
* The bound of a FIFO head's wait (22 free cycles) has no formal proof; an
  assertion checks it in every bench run.
