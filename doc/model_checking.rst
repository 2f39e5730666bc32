Model checking
==============

The ordering and replay rules of the bank, and the configuration crossing between hclk and clk, are
checked by explicit-state models written in Murphi and run with Rumur. There are three models in
``model/``:

* ``mdc_message.m`` follows every request and AXI4 message through the lanes, the bank queue, the miss
  queue, the fill buffer, the eviction buffer, the writeback table, the AXI4 manager and the L2.
* ``mdc_crossing.m`` is the four-phase configuration crossing, clock edge by clock edge, with a reset of
  either domain at any edge.
* ``mdc_pipeline.m`` is one bank cycle by cycle: B0, B1 and B2 with the request queue head, miss queue,
  fill buffer and its two fill ops, eviction buffer and its two eviction reads, writeback table, replay
  entries, and the valid, dirty, fill-pending and LRU state.

Each model runs at the smallest size at which requests collide. ``make model`` runs them outside CI.

Running the models
------------------

``make model`` generates each verifier with ``rumur``, compiles it with ``-O2 -mcx16`` and runs it with
a limit of 300 s. The generated sources, verifiers and logs are placed in ``build/model``. A run that
exceeds the limit, crashes or fails to build fails the target.

Some runs change one constant of a model with ``sed`` before it is built. The passing runs check the
protocol as specified. The failing runs put back one fault that a rule of the specification removes,
and each must stop with one of the errors that the fault can cause. Because the verifiers run several
threads, the first error found, and the state count at which it is found, can differ from run to run.

.. list-table:: Runs of ``make model``
   :header-rows: 1

   * - run
     - model and change
     - expected
     - states
     - time (s)
   * - message
     - ``mdc_message.m``
     - pass
     - 902,957
     - 13
   * - crossing
     - ``mdc_crossing.m``
     - pass
     - 669,238
     - 3
   * - pipeline
     - ``mdc_pipeline.m``
     - pass
     - 3,477,785
     - 97
   * - pipeline_miss1
     - one miss-queue entry
     - pass
     - 4,842,761
     - 97
   * - pipeline_progress
     - L2 that answers at once, wait bound of 10 cycles
     - pass
     - 972,185
     - 3
   * - message_no_wb_hold
     - B0 does not match the writeback table
     - fail
     - 20,890
     - 0
   * - message_any_grant
     - crossbar ignores the age of lane heads
     - fail
     - 2,733
     - 0
   * - crossing_unarmed
     - core acts on a request it has not seen low after reset
     - fail
     - 1,040
     - 0
   * - crossing_reset_data
     - hresetn also clears the held data
     - fail
     - 872
     - 0
   * - crossing_keeps_request
     - fabric keeps its request on the reset notice
     - fail
     - 150,814
     - 0
   * - crossing_short_limit
     - drain bound of 12 hclk edges
     - fail
     - 5,748
     - 0
   * - pipeline_no_pending
     - a miss leaves the victim valid and sets no fill-pending
     - fail
     - 7,669
     - 0
   * - pipeline_no_wb_hold
     - B0 does not match the writeback table
     - fail
     - 454,552
     - 4
   * - pipeline_short_limit
     - wait bound of 8 cycles
     - fail
     - 274,846
     - 0

The figures were measured on a 15-thread host with Rumur 2025.02.02, and the whole target took 5 min 12 s
including the builds. The times of the two long pipeline runs vary between about 95 s and 180 s from one
run to the next on the same host.

Properties
----------

The models check the same four properties. Each is written as an assertion at the point where a request
is served, as an invariant over every reachable state, or as a bound on waiting.

.. list-table::
   :header-rows: 1

   * - property
     - check
   * - ownership
     - At most one valid way holds a line. A valid line is never also in an eviction buffer, the
       writeback table or the W channel, and never also in the miss queue.
   * - data
     - A load returns the value of the last store to its line in acceptance order. Every valid way holds
       the current value of its line (pipeline model, and the message model when no request is in
       flight). When the bank is quiet, the L2 holds the current value of every line that is not valid
       and dirty in the cache.
   * - order
     - No request is served while an older request to the same line is still in flight. B responses
       arrive in AW order and match the oldest writeback table entry. An R beat that no requested miss
       expects is an error.
   * - deadlock
     - Rumur's deadlock check, and the progress checks below.

Every request carries the number of older requests still in flight, so the order check is a comparison
of two small counts. The message model gives each load the value that the last accepted store to its
line wrote, and compares it with the returned value. The pipeline model uses a smaller data abstraction
in which every copy of a line is either current or out of date, and a store marks every other copy of its
line out of date.

Progress is checked in three ways. The message model has a Rumur liveness property: from every
reachable state, a state with no request in flight can be reached. The pipeline run
``pipeline_progress`` uses an L2 that answers AR, W and B in the cycle they are offered, lets requests
arrive freely, and asserts that the oldest request in flight is served within 10 cycles of the previous
oldest one, so every request is served. The crossing model asserts that, while a write is posted or waiting, a
handshake finishes or the waiting transfer is answered at least every 16 hclk edges, unless a reset
intervenes. The pipeline
runs with an L2 of any latency are checked for safety and Rumur deadlock only, because Rumur's liveness
proof did not finish within the time limit for that state space.

Message model
-------------

The message model has two lanes (a load lane and a store lane), a request queue of 2 entries, one set
with one way, two lines in that set, one miss-queue entry, one eviction buffer and a writeback table of
2 entries. Store values are 0 or 1. The AXI4 channels are queues (AR and R of 1, W and B of 2). The L2
serves its read and write channels in either order, as AXI4 allows, so a read can pass an earlier write.
One way and two lines force an eviction on every miss after the first.

A bank step takes the request through B0 and B1 in one transition. B0 chooses fill ops first, then the
eviction read, then the queue head, and holds the head when its line matches the miss queue, the eviction
buffer or the writeback table, or when the way is fill-pending. The crossbar grants the lane head that was
accepted first.

The model leaves out:

* replay entries, because two lines in one way never find the miss queue or the eviction buffer busy
  at a miss (an assertion checks this), and the pipeline model covers replay;
* the second load lane and same-cycle acceptance, since the crossbar orders heads by age;
* more than one bank, so AW order is the order of one bank's evictions;
* data beats, since a line is one R message and one W message;
* ENABLE, error responses and the return crossbar.

Crossing model
--------------

The crossing model advances by clock edges, with 2 or 3 clk edges between two hclk edges (1.0 GHz and
400 MHz). Every synchronizer is two flops without reset, as ``mdc_sync`` is. At every edge the
environment may assert the reset of that domain, for one edge or more, and at every hclk edge it may offer
an AHB write. A write is posted when the crossing is free, and otherwise waits as the transfer with
HREADYOUT low. A write offered while the synchronized core reset is asserted gets ERROR.

.. list-table:: Crossing state
   :header-rows: 1

   * - side
     - state
     - reset value
   * - fabric
     - request, update pending, waiting transfer, notice acknowledge
     - 0
   * - fabric
     - held address and data
     - not reset
   * - core
     - acknowledge, armed (request seen low since reset), configuration
     - 0
   * - core
     - reset notice
     - 1

The model checks that no write is performed twice, that no write is performed with data that no write
carried, that a write whose handshake finishes was performed (unless a core reset came in between), and
the drain bound above. A core reset during a write is allowed to lose it, because the configuration
returns to its reset values and the notice ends the transfer that waits. A fabric reset is allowed to
lose a write in flight, because the AHB manager is reset with it.

The model leaves out reads, the violation clear and its arming, SHADOW_LO, and metastability beyond the
choice of the edge order.

Pipeline model
--------------

The pipeline model has one set with two ways, four lines in that set, a request queue of 2 entries, a
miss queue of 2 entries, one eviction buffer, a writeback table of 2 entries and two replay entries.
At most one request arrives a cycle, and the credit check keeps the queue from overflowing. AR is
accepted in the cycle it is offered. The environment chooses in every cycle whether a fill transfer,
an eviction transfer (AW and W) and a B response happen. A line has two fill transfers and two eviction
transfers in the model instead of four, and one data value, so the two halves only sequence the fill ops
and eviction reads.

A miss queue of 2 is enough for two misses to collide in one set. Both ways can be fill-pending at once,
so two fills can be outstanding, and a third miss to the set is held in B0. With one set, however, the
miss queue can only be full when both ways are pending, and B0 then holds the request before B1 sees it.
The run ``pipeline_miss1`` therefore repeats the check with one miss-queue entry, where two consecutive
misses find no free entry and the second goes to a replay entry. Four lines are needed for a dirty
victim with no free eviction buffer: two dirty lines are resident, a miss to the third line takes the
buffer, and a miss to the fourth line has to replay.

Decisions fixed by the models
-----------------------------

The architecture leaves the following points open. The models use these rules, and the RTL must follow
them.

#. B0 first chooses one op by priority (fill ops, eviction reads, the oldest replay entry, the queue head)
   and then applies the holds to that op. A held op leaves B0 idle for the cycle.
#. The oldest replay entry is a candidate only when the resource that it lacked is free: a miss-queue
   entry, and also an eviction buffer if its last attempt found a dirty victim. Otherwise B0 considers the
   queue head, so that hits do not wait for miss-queue entries or eviction buffers.
#. A replay entry keeps its slot while its retry is in B1 and is freed when the retry hits or allocates a
   miss. Replay entries leave in order.
#. The queue head is issued only when a replay entry is free for it, counting a queue op in B1 as one that
   could need an entry.
#. The hold on a set match with the op in B1 applies to the queue head and replay entries. Fill ops and
   eviction reads do not check B1.
#. The victim is the LRU way unless it is fill-pending, then the other way. LRU is updated on a hit and
   when a fill completes.
#. Fill op 0 writes the tag and half 0. Fill op 1 writes half 1, sets valid, clears fill-pending, sets
   dirty for a store miss (whose entry was merged before the write), frees the miss-queue entry and the
   fill buffer, and returns the entry of a load miss.
#. The eviction reads of a way count as done when both have passed B1. A fill op for that way may enter
   B0 in the cycle the second read is in B1, because the read data is already registered at the SRAM
   output.
#. The writeback table has 2 entries. A bank keeps ``evict_valid`` low while its table is full, so the
   buffer is not sent before its line can move into the table.
#. The fabric side of the crossing starts a new request only when its request, update pending, the
   synchronized acknowledge, the synchronized notice and its notice acknowledge are all low.
#. The core performs a write only when the synchronized request is high, its acknowledge is low and it
   is armed. rst_n clears armed, and a low synchronized request sets it.

Findings
--------

The faults listed in the run table were each found by the model. The traces below are the shortest
found, with the cycle counts of the models.

Two fills in one way (pipeline_no_pending). This is the failing case of the design review for a miss that
leaves the victim valid. A store to line 0 misses and picks way 0. A store to line 2 enters B1 two cycles
later, misses, and picks way 0 again because the LRU way has not changed and nothing marks way 0 as
taken. The fill of line 0 completes in way 0, and the first fill op of line 2 then writes its tag into
the same valid way, while line 2 is also in the miss queue. With the fix, the first miss clears the
valid bit and sets fill-pending, the second miss takes way 1, and a third miss to the set is held in B0
until one fill completes.

Refetch before the writeback lands (pipeline_no_wb_hold, message_no_wb_hold). Line 1 is dirty in way 0.
A miss to line 0 evicts it. The eviction buffer is read, AW and W are sent, and line 1 moves to the
writeback table. Before the B response, a load to line 1 misses, AR is sent, and the L2 answers with the
value from before the write. The load returns stale data, and the message model shows line 1 valid in
the cache while its W is still in the channel. With the match on the writeback table, the load is held
in B0 until B arrives.

Grant out of age order (message_any_grant). A load and then a store to line 0 are accepted on the two
lanes. The crossbar grants the store first, and the load is served after it. The age order of lane heads
in the crossbar prevents this.

Repeated write after a core reset (crossing_unarmed). This is the second failing case of the review for
the crossing. A CTRL write is posted, the core performs it and raises its acknowledge, and rst_n is
asserted before the fabric has seen the acknowledge. After reset the core sees the request still high
and performs the same write again. The armed rule prevents this, and the fabric drops the request when
it sees the reset notice.

Write of reset data after a fabric reset (crossing_reset_data). A write is posted and its request
reaches the core. hresetn clears the request and, in this fault, the held data. The core still sees the
request through its synchronizer and writes the reset value into the configuration. The specification
keeps the held data through hresetn.

Stuck write after a core reset (crossing_keeps_request). If the fabric keeps its request high on the
reset notice, the core, which acts only on a request first seen low, never acts on it, and update pending
never clears.

Replay entries blocking hits. In the first version of the pipeline model, the oldest replay entry took
B0 in every cycle while it waited for an eviction buffer, so the queue head could not issue until the
AXI4 manager freed the buffer. No property failed, but hits waited for eviction buffers, against the
specification. Decision 2 above removed this.

Clock ratio of the crossing. With one clk edge for every hclk edge, the model finds a write performed
twice. A write is posted and its request reaches the first synchronizer flop in the core. A one-edge
hresetn clears the request, and the fabric posts a second write at the next edge. The core, still seeing
the first request, performs with the new held data, sees the request low, and then performs the second
write again. With 2 or 3 clk edges per hclk edge this sequence cannot occur, because the core sees the
low request before the fabric can post again. The crossing is therefore correct only while clk is at
least twice as fast as hclk in functional mode. A wait of 1 to 4 hclk cycles after hresetn before the
next request was tried and is not enough at 1:1, because an acknowledge of the first write can still be
on its way. Scan shift, where both clocks are 100 MHz, performs no configuration writes.

Not reached
-----------

Some cases of the specification cannot occur at these sizes, so the models say nothing about them:

* two replay entries in use at once, which needs a second queue op in B1 behind the first, and the set
  hold forbids this in one set;
* a fill op waiting for the eviction reads of its way, because the earliest fill op comes four cycles
  after the miss, and the two reads are injected in the two cycles after it;
* the hold of the queue head on an older replay entry to its line, because a head to that line can only
  succeed when the replay entry is itself a candidate, and the replay entry goes first;
* AW order across banks, and the three-lane crossbar.

These cases are left to directed testbench runs.
