Twelfth pass: the return lockout, the kept START and the partitions' hold margin, every level built again
==========================================================================================================

This pass started from an empty build folder. The RTL changes of design
review N17 (busy lanes, least-recently-served return crossbar, in-order return
FIFOs) and N4 (a CLEAN write completes at once) changed the bank, the port and
the top, and the ECO change of N18 changed both partitions' flow, so both
partitions were hardened again and the top was laid out on them in A and B.
The partitions ran with six threads, the top with six per revision.

RTL and testbench
-----------------

The bench passes 16 of 16 runs at every level, with mutants and coverage
(signoff --only lock,design,bench,mutants,coverage). Mutants: bank 29 of 30
(control 20 of 20), port 28 of 30 (18 of 20), top 29 of 30 (19 of 20). Every
survivor is one that mutants.rst already lists: the bank's replay wait_index
during reset, an inverted clock pin of a clock gate in bank 0, replay_line_busy
stuck at 0 (top), and port 7, 11, 90 and 107. None lies in the changed return
path or CLEAN logic.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - before (8267016)
     - after
   * - L between marked streams, 12 phase and release combinations
     - 4 fail, returned 140 to 143 cycles after the last R beat
     - 12 pass, 14 to 15 cycles (bound 16)
   * - second CLEAN write during a command, wait states
     - 213 (B after 3 to 12), 759 (B after 100 to 150)
     - 0 and 0
   * - workload, accesses a cycle
     - 2.422
     - 2.401
   * - bank cells after synthesis
     - 30,608
     - 29,644 (refill of the FIFO's second slot removed)

The first gate-level runs of the port's sign-off failed in all 24 runs at an
assertion of the kept START that read $past in the first cycles after a start
with random flops (mdc_ahb_regs.sv:507). The two $past assertions now require
the previous cycle out of reset, and gatesim passes 24 of 24.

Port (flow variant base)
------------------------

Routed, the port read setup -45.5 ps and hold -6.5 ps at FF. The ECO now works
to the 6 ps hold margin, and three runs of it were needed::

    FLW-0960 after the launch leaf swaps: setup slow -2.5 ps, hold fast 4.0 ps
    FLW-0971 setup swaps to SLVT after the hold steps: 54
    FLW-0960 after the late setup swaps: setup slow 6.5 ps, hold fast 4.0 ps
    FLW-0970 worst hold 4.0 ps is within the 6.0 ps margin after the ECO

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ECO
     - sign-off setup (SS)
     - cause
   * - margin 6 ps, hold swaps guarded at 0 ps of setup
     - -1.4 ps, cfg_enable to u_violation.record_vaddr[38], 3 endpoints
     - the hold steps took setup from a path that was not the worst
   * - hold swaps guarded at the setup swaps' 5 ps
     - -1.9 ps, same path
     - the capture leaf, made faster for hold, moved it (-2.2 ps in the ECO's
       own timing)
   * - late setup swaps after the hold steps (FLW 971)
     - +7.2 ps, SIGNOFF PASS, 27 checks
     -

The port's sign-off: setup +7.2 ps, hold +3.9 ps at FF, gatesim 24 of 24,
drc and lvs pass. Hold is 2.1 ps short of the 6 ps margin, because no swap
was left that keeps both margins.

Bank (flow variant base)
------------------------

Synthesis gave 29,644 cells (29,638 in sign-off's count). Routed, the bank read
-34.0 ps, and the first ECO left -33.9 ps (190 endpoints) on two causes, both in
budgets rather than logic::

    b2_lane/QN -> ret_marked_next[0]   -33.4 ps  (output buffer 81.5 ps on 10 fF)
    ret_pop -> u_queue.shadow_line[29] -28.8 ps  (capture clock 274.1 ps, mean 335.4 ps)
    lane_busy[0]/QN -> ret_meta[84]     -0.9 ps

ret_marked_next had 850 ps of output delay, which left the bank 150 ps for a
register, an AND and a 10 fF output buffer. It now has 750 ps, the same as
ret_busy_next's input delay (bank 250, the top's union and wires 500, the
receiving bank 250). ret_pop went from 400 ps to 360 ps of input delay: its B0
decisions reach the queue and tag-SRAM address registers, which the tree
clocks 61 ps ahead of the mean arrival. The layout was not changed, and the
abstract is the same file before and after (cmp).

The ECO then left lane_busy into ret_meta at -1.4 ps in its own timing and
-0.35 ps at sign-off, and after a step that gives such a path a faster launch
leaf (FLW 972) sign-off read g_return[1].u_fifo.available into ret_meta[84] at
-1.5 ps. With that step taking every path within 5 ps, the bank passed::

    FLW-0972 launching leaf clock buffers swapped for setup: 1
    FLW-0960 after the launch leaf swaps for setup: setup slow -0.6 ps, hold fast 4.6 ps
    FLW-0970 worst hold 4.6 ps is within the 6.0 ps margin after the ECO
    SIGNOFF PASS mdc_bank: 27 passed

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - eleventh pass (p14)
     - twelfth pass
     - note
   * - setup, SS
     - +6.2 ps
     - +0.5 ps
     - output path from the return FIFOs' state into ret_meta
   * - hold, FF
     - +1.3 ps
     - +4.6 ps
     - margin 6 ps in the flow
   * - IR drop VDD, VSS
     - 0.38%, 0.36%
     - 0.37%, 0.42%
     -
   * - cell area, wire
     - 5,738.2 um2, 317,085 um
     - 5,607.2 um2, 323,990 um
     -
   * - clock skew to ports, slew
     - 
     - 36.1 ps, 38.3 ps
     - limits 50 and 60 ps

The bank's return output paths now carry the busy-lane gate, and +0.5 ps is
the thinnest setup margin of the partitions. A first version of FLW 972 read
its paths' properties after a swap and stopped in sta::Path::prevArc, and was
rewritten to read the path ends first.

Top, A and B
------------

Both revisions were built from the current RTL (unchanged since e94d0d2) on
the partitions' views. The bank's timing views were then those of its second
ECO run, and its abstract is the same file as the final one. The third ECO run
stopped in its new step, and the fourth and fifth changed only swaps and the
timing views, after the tops had passed their tree stage.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - stage
     - A
     - B
   * - placement
     - reverted to its best snapshot, overflow 0.231 (GPL-0999); -105.6 ps,
       TNS -11.2 ns
     - reverted, overflow 0.228; -42.8 ps, TNS -1.3 ns
   * - tree, repaired, estimated parasitics
     - -189.9 ps, TNS -55.1 ns; hold -44.7 ps (SS), -41.3 ps (FF); 163
       balance buffers, register mean arrival target 661.1 ps
     - -115.7 ps, TNS -29.2 ns; hold -66.3 ps (SS), -55.1 ps (FF); 131
       balance buffers, target 635.1 ps
   * - global route
     - 0 overflows after 41 of 50 extra iterations (1 h 57 min), 908,857 um of
       wire; before repairs -39.7 ps at u_bank1/req_valid[1], then
       u_port/ret_ld0_meta[81] -37.6 ps and ret_ld1_meta[99] -35.7 ps.
       The stage then stopped in its own report (below). Repairs run again
       from the saved route: -114.5 ps (TNS -3.9 ns), hold -119.0 ps (SS) and
       -97.6 ps (FF) at u_port/scan_in[1], on the estimate noted below
     - 2 overflows (M7) after 50 iterations, 997,385 um of wire; before
       repairs -784.8 ps into u_axi_mgr.g_evict[1].row_count_q[1], through
       nets of 494.2 um and 535.2 um (mostly M4 and M5). Its repairs were
       running at landing (-604.0 ps at their iteration 70) and were stopped;
       with overflow left the stage's gate would stop it before detailed
       routing

A's global route is the first of the top without overflow, and its worst path
before repairs, -39.7 ps, compares with -871.5 ps at a detoured return net in
the eleventh pass's B. After the route, the stage's report of the worst paths
stopped the stage with STA-2204 at a path through the output port
lsu_st_ready, after the route and its guides had been saved. The report now
catches such a point (FLW 987), and flow/mdc_top/resume_grt.tcl (make -f
mk/top.mk resume-repair-mdc_top) starts the repairs again from the saved route.
In that session read_guides gives the repairs no global-route parasitics
(GRT-0008), so A's repaired figures above rest on the placement estimate, and
its hold repair stopped with hold still missed at scan inputs of the port.

The placed figures are worse than the eleventh pass's probe of A (-21.6 ps),
and the crossbar's new choice (least recently served, with the refusal behind
a refused entry) lies on the return path, but the paths were not read in this
pass. The placer still diverges near overflow 0.2 and reverts to its best
snapshot. No detailed route, ECO, sign-off, scan check or hand-off of the top
ran in this pass. B's worst path before repairs moved from the return
crossbar (eleventh pass) to the AXI4 manager's eviction counters, and was not
studied further.

Flat timing
-----------

The flat timing check (make -f mk/checks.mk flat-timing) now also runs at the
typical corner and reports the worst hold between each partition's own cells.
It ran on A and B with the tops at their clock-tree stage (4_cts.odb), since
neither top had finished its global route, and with the partitions from their
routed databases and extracted SPEF (the bank as after its second ECO for A
and its fourth for B, which differ by a few swaps, the port as signed off). The top has no extracted parasitics there, so every run
fails its parasitics item and reads the top's own paths before their hold
repair (worst hold -94.2 ps in A). The hold inside the partitions is the
figure of this check, and it is the same in A and B::

    func fast hold inside u_port     pass worst 4.0 ps, u_ld1_request.vaddr[12] -> vaddr[13]/SI
    func fast hold inside u_bank0    pass worst 4.4 ps, req_ld1_line_q[35] -> u_queue.g_entry[1].contents[165]/SI
    func typical hold inside u_port  pass worst 9.1 ps
    func typical hold inside u_bank0 pass worst 9.2 ps
    shift fast hold inside u_port    pass worst 4.0 ps
    shift fast hold inside u_bank0   pass worst 6.4 ps
    shift typical hold inside u_bank0 pass worst 12.1 ps (A), 12.2 ps (B)

All four banks read alike. Against the partitions alone (port +3.9 ps at FF
at sign-off, bank +4.1 to +4.6 ps in the ECO) the flat runs lose nothing
measurable, where the flow had assumed 4 to 6 ps. That assumption has no run
behind it, and these runs do not confirm it. They are taken before the top's
wires to the partitions' clock pins are extracted, so the loss on a routed top
is still to be measured.

A's flat check ran once more on its saved global route, with the top's
parasitics estimated from that route (5_1_grt-global.estimate_slow.spef) and
the partitions as signed off. It fails on its parasitics item and on the top's
own paths before their repairs (func slow setup -155.1 ps, hold -35.7 ps), and
reads the same hold inside the partitions::

    func fast hold inside u_port      pass worst 4.0 ps
    func fast hold inside u_bank0     pass worst 4.6 ps
    func typical hold inside u_port   pass worst 9.1 ps
    func typical hold inside u_bank0  pass worst 9.4 ps
    shift fast hold inside u_port     pass worst 4.0 ps
    shift fast hold inside u_bank0    pass worst 6.4 ps
    shift typical hold inside u_bank0 pass worst 12.2 ps

The bank's +4.6 ps at FF equals its own figure after the ECO, so the loss
measured inside the partitions is 0.0 ps at the global-route stage as well.

The check must fail on bad input, and it did: with every hold uncertainty at
150 ps (tests/cases/checks/hold_uncertainty.sh) the case reads
"func fast hold inside u_bank0 fail worst -146.7 ps" (make -f mk/checks.mk
check-case-flat).

Not run or not met
------------------

* The top in A and B: not detail-routed, not signed off; every top row of the
  pending list stands.
* Flat timing on a routed top: not run. The runs above are at the tree stage,
  without the top's parasitics, and fail.
* The partitions' 6 ps hold margin: kept at +3.9 ps (port) and +4.6 ps (bank)
  at FF. The ECO had no swap left that keeps both margins.
* The bank's setup margin is +0.5 ps at sign-off.
* The workload figure, 2.401 accesses a cycle, meets 2.4 with almost no margin
  at the bench's seed. Other seeds were not run in this pass.
* The bound of an unmarked return's wait (16 free cycles for a FIFO's head)
  follows from the design's rules and is checked by an assertion in every
  bench run. It has no formal proof.
* The bench's AHB model still never overlaps transfers, as before.
