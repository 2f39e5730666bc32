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
     - about 4 minutes
   * - mdc_port
     - 27 of 30, 18 of 20
     - 27 of 30, 19 of 20
     - about 2 minutes
   * - mdc_top
     - passing with survivors, 14 of 20
     - 30 of 30, 14 of 20
     - about 10 minutes

The bank's survivors of the first run were mostly the state flops of one set
(valid, dirty, fill-pending or LRU of set 105, 57, 73, 11, 84 or 103). The
misses run now ends with a sweep over all 4 banks and 128 sets: loads right
after a reset to tag 0, three misses per set within a fill time, LRU victim
choice with exact AR and AW counts, store hits and misses followed by loads, and
two dirty misses back to back with B delayed and AW half ready.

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
* top, replay_line_busy without evict_alloc, and eviction capture stuck high:
  no case builds them yet.
* port, one elder_same_bank term: two loads that swap order have no visible
  effect.
