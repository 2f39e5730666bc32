Mutants
=======

``signoff run --only mutants`` draws 30 mutants over all modules and 20 in
control logic at each level, and runs the whole bench on each.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - level
     - first run (all, control)
     - now (all, control)
     - time at -j 5
   * - mdc_bank
     - 20 of 30 (fails), 17 of 20
     - 27 of 30, 19 of 20
     - about 9 minutes at -j 3
   * - mdc_port
     - 27 of 30, 18 of 20
     - 27 of 30, 19 of 20
     - about 2 minutes
   * - mdc_top
     - passing with survivors, 14 of 20
     - 29 of 30, 16 of 20
     - about 16 minutes at -j 3

The bank's survivors of the first run were mostly the state flops of one set
(valid, dirty, fill-pending or LRU of set 105, 57, 73, 11, 84 or 103). The
misses run now ends with a sweep over all 4 banks and 128 sets: loads right
after a reset to tag 0, three misses per set within a fill time, LRU victim
choice with exact AR and AW counts, store hits and misses followed by loads, and
two dirty misses back to back with B delayed and AW half ready.

That sweep still left two bank survivors, which the misses run now catches.

The first sets way 1 of set 105 valid at reset. The sweep loaded tag 0 after
its reset, but the SRAM models start unknown and the mutant runs start every
word at all ones, so no load met the tag that the mutant left valid. The sweep
now makes both resident lines of every set dirty with store hits, resets the
core and loads both lines again. A reset clears every valid bit and drops every
dirty line (specification, sections Memories and Resets), so all 1,024 loads
must miss with no AW and return the L2's data rather than the lost stores,
whatever the tag SRAMs hold.

The second holds evict_valid at 1. The AXI4 manager takes a line only after
the bank's evict_push, so the mutant shows only while the writeback table is
full. The bank then frees a fifth line into a table of four entries and stops
matching an older one. Three checks now cover it:

* The scoreboard counts each bank's writes from AW to B and fails above
  WB_TABLE_DEPTH (4), because every such write holds a writeback-table entry
  until its wb_done.
* Every writeback must carry a store newer than the line's previous writeback
  or the last core reset, so a clean, repeated or extra writeback fails. The
  data check against the reference model is unchanged.
* The sweep ends with six dirty evictions in each bank while B is held for
  200 cycles. Exactly four AW must leave, for L5 of sets 0 to 3 in order, and
  a load of the first victim must send its AR only after that line's B.

Lines from the two mutants' runs of the misses run:

.. code-block:: text

   set_valid:   BENCH FAIL cycle 29913: set sweep, L5 and L3 miss after a reset: 1020 AR and 0 AW, expected 1024 and 0
   evict_valid: BENCH FAIL cycle 4601: AW for line 00000010a3b leaves 5 writes of bank 3 awaiting B, more than its 4 writeback-table entries

Four returns of the lost stores fail before the set_valid count, one for each
bank, because the mutated module stands in all four banks.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - bank, mutants at -j 3
     - before
     - after
   * - all, caught of 30
     - 26
     - 27
   * - control, caught of 20
     - 18
     - 19
   * - set_valid of set 105 reset to 2'b10
     - survived
     - caught, misses run
   * - evict_valid stuck at 1
     - survived
     - caught, misses run
   * - misses run, cycles
     - 26,717
     - 31,316
   * - all twelve runs, simulation
     - 5.0 s
     - 4.9 to 5.7 s

The simulation time varies with the load on the machine. The top's mutants
are unchanged by the new checks (29 of 30, 16 of 20, the same verdicts as
before), and the gate-level runs were not repeated with the longer misses run.

Survivors that remain, with the reason no test through the ports reaches them:

* bank, replay wait_index during reset, and port, slot ages and the buffer
  pointer during reset: written before they are read.
* bank, the out_mark and out_valid terms of the return-slot count: both count
  too many slots, so B0 holds an unmarked load longer, which the specification
  leaves open.
* bank and top, all_free of the eviction buffers forced low: a head without a
  reserved replay entry waits longer, with the same outcome.
* top, VIOL_STATUS left out of write_due_next: the bench's AHB model never
  overlaps transfers, so a read right behind a write starts a cycle late.
  A pipelined AHB model is needed.
* top and port, fresh forced high on a lane queue: a wrongly marked load could
  only meet a local answer accepted in the same cycle, which saw ENABLE 1.
  Not shown unreachable for ld1.
* top, the clock pin of one eviction-buffer data clock gate inverted (in bank
  0): the word register then loads at the falling edge of the cycle in which its
  input is already stable, so the zero-delay bench sees the same values. Not
  shown unreachable.
* top, replay_line_busy without evict_alloc, and eviction capture stuck high:
  no case builds them yet.
* port, one elder_same_bank term: two loads that swap order have no visible
  effect.

Clean drain and return slots
----------------------------

Three directed cases were added for the survivors of the fourth pass's RTL
(commit 5486cdc), chained into existing runs so that the bench keeps twelve
runs: clean_drain, replay_parked and return_slots (doc/spec.rst, section
Verification runs).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - level (all / control)
     - before
     - after
   * - mdc_port
     - 27 of 30 / 18 of 20
     - 28 of 30 / 18 of 20
   * - mdc_bank
     - 27 of 30 / 20 of 20
     - 28 of 30 / 20 of 20
   * - mdc_top
     - 29 of 30 / 20 of 20
     - 29 of 30 / 20 of 20

clean_drain catches port mutant 24 (bit 2 of local_count inverted): the walk
started four cycles early. return_slots catches bank mutants 20 and 21 in the
used-slot count: a parked ld1 load returned 193 cycles after its line's last
R beat against a bound of 32, and a hit came back after 10 cycles instead of
8. replay_parked catches none of the drawn mutants; it failed on a temporary
change of the replay wait logic that was not kept.

Survivors left:

* port 90, the count test stuck at 1 in clean_idle: the core side starts the
  walk only once the port and all four banks are idle in the same cycle, and a
  lane head that is valid but not granted always leaves a bank busy, so no
  trace at the pins can differ. Pin traces of the three clean runs are the
  same with and without the mutant.
* bank 2, wait_index of replay entry 3 during reset: written at every push
  before it is read.
* bank 30, which appeared in this run's draw (the reset of clean_done left
  out): clean_done is read only while clean_walk is set, which the reset also
  clears. This was reasoned, not shown by a trace.
* port 7, 11 and 107 were not studied in this round.

Thirteenth pass (CI run at 113707b): bank 2 and 92, port 7, 11, 90 and 107, top
19, 99 and 106 survive, and every level meets its bars. Two survivors are new,
and both lie in the return port's yield:

* bank 92, ret_marked stuck at 1 in the yield count, so that a FIFO head that
  waits for any reason counts toward the yield. The case return_yield fails on
  this fault in the project's own Verilator build with the fault in all four
  banks (the fresh hit returns after nine cycles).
* top 99, the count's saturation test stuck at 0 in bank 3, so that bank 3
  never yields. return_own_marked now runs in every bank (9d88737) and fails
  on this fault in all four banks in the project's own build with assertions
  off; with them on, the bank's head-wait assertion fires first.

Why the mutation run still counts these two as survivors, while the project's
builds fail on them, was not found in this pass.

Yield count and replay line check
---------------------------------

The top's mutation run at the current RTL left two control survivors, 99 (the
yield count's saturation test stuck at 0 in u_bank3) and 107
(replay_line_busy stuck at 0 in the registered line check of u_bank2). The
mutation run reads the RTL into Yosys without assertions, flattens the top and
writes one netlist in which each drawn mutant sits behind its own select bit,
set by +signoff_mutant. The bench is built against that netlist in place of
mdc_top. A mutant therefore stands in one instance and in one cell of a
generate loop, and no assertion of the RTL is in the build.

Mutant 99 is the test of lane 1 (g_yield[1]) in bank 3. return_own_marked
had its lone miss on ld0, which relies on lane 0's count, so the miss returned
16 cycles after its last R beat as in the other banks. The fault still showed
in that case. One ld1 hit delayed by the fill op's B0 slot waited in bank 3's
ld1 FIFO behind the bank's own marked hits until the stream ended, 1,414
cycles later. The bench checked only that the hit returned. In an RTL build
with the fault placed in bank 3's lane 1 alone, the bank's head-wait
assertion stops the run at that point (Assertion failed in
mdc_tb.dut.u_bank3, cycle 5,331 of return_own_marked). The earlier
reproduction had edited the RTL, which put the fault in both lanes of all
four banks.

return_own_marked now runs twice in each bank, with the lone miss on ld0 and
then on ld1, and after each stream the longest wait of a return on the stream's
lane must be at most 8 + RET_FIFO_DEPTH x RET_HEAD_WAIT = 228 cycles. The
scoreboard keeps that longest wait for each lane. Either check catches
mutant 99.

Mutant 107 needs a replay entry whose line is in an eviction buffer or the
writeback table when that entry becomes the oldest and could retry. That is a
parked entry released by its fill whose line is then evicted again. No queue
miss can allocate while a released entry waits to retry, so the eviction must
come from the retry of an older replay entry. With the term stuck at 0 the
line check covers only the cycle after evict_alloc, and the parked entry
retries while its line still waits for AW, misses, and reads the L2's old
line. In every bank, the new case replay_evicted fills the miss queue with a
store miss to X and three load misses while R is held. Two misses B and E of
X's set then go to replay entries 0 and 1, and a load of X parks in entry 2.
AW and W are held. After the fills, B takes the free way and E's retry evicts X. No AR
for X may follow until the writeback's B response, and the load must return
the stored value (specification, section Replay entries). The case is chained
into the bank_full run as +test=bank_full+replay_parked+replay_evicted at all
three levels.

Lines from the runs of the two mutants in the mutation run:

.. code-block:: text

   99:  BENCH FAIL cycle 24180: lone ld0 return behind marked ld1 hits of its own bank 3: an ld1 hit accepted at 22726 returned after 1414 cycles, bound 228, while the stream ran to 24132
   99:  BENCH FAIL cycle 25766: lone ld1 return behind marked ld0 hits of its own bank 3: L returned 1427 cycles after its last R beat at cycle 24299, bound 38, while ld1 carried nothing else and the stream ran to 25718
   107: BENCH FAIL cycle 5679: ld0 tag 59 accepted at 5578 returned f6c59e01bcfed97fecd16f89210e885b, expected 345db02eb23e11095c156a60571128b0
   107: BENCH FAIL cycle 5685: parked load whose line is evicted before its retry, bank 2: 2 AR for X by cycle 5685 while its eviction waited for AW, expected 1

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - mdc_top mutation run
     - before
     - after
   * - all, caught of 30
     - 30
     - 30
   * - control, caught of 20
     - 18
     - 20
   * - latency run, cycles
     - 83,132
     - 89,475
   * - bank_full run, cycles
     - 5,031
     - 6,039
   * - latency run on the RTL, simulation
     - 3.2 to 3.3 s
     - 3.7 to 3.9 s
   * - latency run on the mutated netlist, simulation
     - 11.3 s
     - 11.6 s

The draw is the same in both runs, and every other verdict is unchanged. The
bench passes at all three levels. With the new bench the bank's mutation run
catches 30 of 30 and 19 of 20, with bank 92 (ret_marked stuck at 1 in the
yield count) left. The port's catches 28 of 30 and 18 of 20, with port 7, 11,
90 and 107 left as in the thirteenth pass. The gate-level runs and coverage
were not repeated.

Yield count of ld0
------------------

With the bench above, the bank's mutation run left one control survivor, 92
(ret_marked stuck at 1 in the yield count). With this fault a lane counts
every cycle in which its FIFO head waits on a lane that is not busy, also when
the bank presents no marked result of its own. The count then reaches
RET_YIELD while the head waits behind other banks' unmarked returns, and the
bank stops marking loads that must be marked.

At the bank level the mutated netlist takes the place of mdc_bank, so the
mutant is in all four banks. It is the cell of lane 0 (g_yield[0]), whose
condition reads out_mark[0] and lane_busy[0]. return_yield made only the ld1
head wait and sent the fresh hit on ld0, so the ld0 FIFO was empty and lane
0's count never moved. In every other case the fault only makes a bank yield
early, and a load left unmarked may legally return late. No assertion is in
the netlist build.

return_yield now runs its case on both lanes. After the twelve cases with an
ld1 head, twelve more let a marked ld0 stream of the bank before the tested
one hold ld0 while ld0 misses fill the FIFOs of the tested bank and the two
after it. The tested bank is served last on ld0, so its head waits behind the
other two, and a fresh ld1 hit written into its queue after 2, 3 or 4 free
cycles of that wait must return after exactly eight cycles (specification,
sections Marked returns and Return crossbar). The new cases take tags from
0xA20, so none of their lines is resident from the ld1 cases.

Lines from the run of mutant 92 in the mutation run, and the same case on the
RTL:

.. code-block:: text

   92:  BENCH FAIL cycle 32517: fresh ld1 hit to bank 0 after 2 free cycles of its ld0 head's wait: the hit accepted at 32466 returned after 9 cycles, expected 8
   92:  BENCH FAIL 12 errors
   RTL: fresh ld1 hit to bank 0 after 2 free cycles of its ld0 head's wait: stream of 78 hits up to 32459, hit accepted at 32466 returned after 8 cycles, first ld0 return of bank 0 at 32472

All twelve cases with an ld0 head fail on the mutant, and the twelve with an
ld1 head still pass on it.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - mdc_bank mutation run
     - before
     - after
   * - all, caught of 30
     - 30
     - 30
   * - control, caught of 20
     - 19
     - 20
   * - latency run, cycles
     - 89,475
     - 95,492
   * - latency run on the RTL, simulation
     - 2.4 to 2.7 s
     - 3.1 to 3.9 s
   * - latency run with mutant 92, simulation
     - 14.1 s
     - 16.1 s

The draw is the same in both runs, and every other verdict is unchanged. The
simulation times vary with the load on the machine. The bench passes at all
three levels. The top's and the port's mutation runs, the gate-level runs and
coverage were not repeated.

Block terms and lane queue resets
---------------------------------

The port's mutation run left four survivors: 7 and 11 of the draw over all
modules and 90 and 107 of the control draw. Mutant 90 was left as before.

Mutant 7 holds one term of a load head's block candidate at 0. In
u_ld1_queue it is the candidate for a cycle in which neither ld0 nor ld1 is
granted, and the term is position 2 of ld0. An ld1 head whose only same-bank
match is the ld0 entry two places behind ld0's head, older than the head, is
then not blocked, and the crossbar grants it ahead of that entry. Two loads
that swap order return the same data, which is why this term was recorded
earlier as having no visible effect. The swap shows in latency instead. A load
granted at t+2 past an older blocking entry of another lane can be marked and
return in eight cycles, while the specification requires every load that meets
such an entry to return later (section Pipeline).

The ordering run now contains head_behind_elder_entry, for both load lanes
and for the older entry at positions 1, 2 and 3. With the L2's read latency at
60 cycles, the other load lane sends RET_FIFO_DEPTH + 1 loads of a missing line
in bank 1, so the last of them (A) waits at its head for the bank's load limit.
Fillers to banks 2 and 3 and then C, a load of a resident line in bank 0,
follow A, which places C at the position under test. H, a load of another
resident line in bank 0, then enters the empty lane as a fresh hit, younger
than C. H must not return in eight cycles. On the RTL each H returns after 71
cycles, once the fill has let A, the fillers and C go.

Mutant 11 resets the ld1 age of buffer slot 2 in u_ld0_queue to 4 instead of
0. A slot's age is read only as the age of the next head (buffer_age[first]),
and only when the head is granted. If the queue holds two or more entries,
that slot holds a live entry, whose age was written with new_age when it
entered. If it holds one entry and nothing enters, the age passes to a head
that is no longer valid. Slot 2 can only be first after two grants, and it holds a live entry
only after an entry has been written into it. The age of an empty ld0 head
reaches only req_ld0_block, because no req_older bit reads the ages of ld0,
and the next entry into the empty queue overwrites it with new_age. The
request crossbar reads a block bit only for a valid head.

Mutant 107 resets the store queue's first to 2 instead of 0. The buffer never
moves, and every live entry sits at wrap(first + position - 1) with its own
ages. The mutant therefore rotates the ring by two slots, and because all three
slot ages are reset, the rotated state is the one that two grants leave in an
empty queue. Only the stale contents of free slots differ. They reach the issue
register of an empty queue (req_st_line, req_st_entry, req_st_meta and
req_st_block while req_st_valid is 0), and the banks beyond the last entry in
bank_next, which other lanes read only below their own ages, and so never.
Note that the free-slot write on an entry into an empty queue, at
wrap(first - 1), goes to slot 0 for first 0 and to slot 1 for first 2. It does
not follow the rotation, but it writes a free slot in both cases.

To support both arguments, the twelve runs were repeated on the mutation run's
netlist with a monitor that hashes every output of the port in every cycle,
with mutant 11, with 107 and with none. The monitor lived only in a scratch
copy of the testbench. A second hash sets to zero the fields of an invalid
head and each req_older bit whose two heads are not both valid.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - mutant, 204,443 cycles in twelve runs
     - cycles with any output different
     - cycles with a valid head's fields or other outputs different
   * - 11
     - 102, in the misses and bank_full runs
     - 0
   * - 107
     - 15,198, in ten runs
     - 0

Every run passed with both mutants. Lines from the ordering run with mutant 7,
and from the same case on the RTL:

.. code-block:: text

   7:   BENCH FAIL cycle 11661: fresh hit on ld1 behind an older entry of bank 0 at position 2 of ld0: H accepted at 11541 returned after 8 cycles, so it passed C
   7:   BENCH FAIL 1 errors
   RTL: fresh hit on ld1 behind an older entry of bank 0 at position 2 of ld0: H accepted at 11582 returned after 71 cycles

The other five cases pass on mutant 7.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - mdc_port mutation run
     - before
     - after
   * - all, caught of 30
     - 28
     - 29
   * - control, caught of 20
     - 18
     - 18
   * - ordering run, cycles
     - 10,753
     - 12,334
   * - ordering run, simulation on the RTL and on the mutated netlist
     - 0.3 to 0.6 s
     - 0.4 to 0.6 s

The draw is the same in both runs, and every other verdict is unchanged,
although three mutants are now caught first by another run. The bench passes
at all three levels. Mutants 11, 107 and 90 remain port survivors. The top's
and the bank's mutation runs, the gate-level runs and coverage were not
repeated.
