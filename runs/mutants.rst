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
