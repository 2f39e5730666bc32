Workload throughput
===================

The bench run workload stores to both ways of every set, so that all 1,024
lines are resident and dirty, then offers a pointer-sized request on all three
lanes every cycle (loads on ld0 and ld1, stores on st), 90% to resident lines and
10% to new ones. The L2 model answers AR with the first R beat 20 cycles later
and W with B 10 cycles after the last beat. The figure is measured over 4,000
cycles after 1,000 of warm-up, with REQ_QUEUE_DEPTH 8.

The first RTL gave 2.004 accesses a cycle against the specification's 2.4::

    figures: bench_accesses_per_cycle=2.004 bench_cycles=9355

Preloading the 1,024 lines took about 4,200 cycles, one line every four cycles.
The AXI4 manager moved fill data to the banks on one 128-bit bus shared by all
four banks (0.25 lines a cycle) and W data at one line every four cycles, while
the workload needs about 0.24 fills and 0.24 writebacks a cycle. Counters in a
scratch build then showed each bank idle about 21% of the cycles while lane heads
waited for another bank's credits, and queue heads held by a miss-queue line
match for 20 to 30 cycles at a time, which stalled all three lanes. Doubling the
queue depth, as a diagnosis only, gave 2.169.

.. list-table::
   :header-rows: 1
   :widths: 64 18 18

   * - change
     - figure
     - mean of 6 seeds
   * - first RTL
     - 2.004
     -
   * - fill and eviction buses per bank column, with line buffers
     - 2.149
     - 2.040
   * - one fill op and one eviction read per line (data SRAM e holds entry e of both ways)
     - 2.192
     - 2.123
   * - a queue head whose line is being fetched waits in a replay entry
     - 2.352
     -
   * - the head may issue without a reserved replay entry when resources suffice
     - 2.380
     - 2.373
   * - four replay entries
     - 2.454
     - 2.452
   * - replay head's line check registered for timing (committed)
     - 2.435
     - 2.449

Preloading now takes 2,217 cycles. With REQ_QUEUE_DEPTH 4 the figure is 2.27.
The margin over 2.4 is small: two of twelve seeds in a scratch build came out
just under 2.4, and the bench's workload run uses one seed.
