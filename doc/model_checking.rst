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
  fill buffer and its fill op, eviction buffers and their eviction reads, writeback table, replay
  entries (parked and retrying), marked loads, the return port with its registered pop, the return
  FIFO, the request crossbar's count of the loads in the bank, and the valid, dirty, fill-pending and
  LRU state.

Each model runs at the smallest size at which requests collide. ``make model`` runs them outside CI.

Running the models
------------------

``make model`` generates each verifier with ``rumur``, compiles it with ``-O2 -mcx16`` and runs it with
a limit of 300 s. The generated sources, verifiers and logs are placed in ``build/model``. A run that
exceeds the limit, crashes or fails to build fails the target.

Some runs change one constant of a model, or delete one line, with ``sed`` before it is built. The
passing runs check the protocol as specified. The failing runs put back one fault that a rule of the
specification removes, and each must stop with one of the errors that the fault can cause. Rumur also
reports a cover property that is never reached as an error, so a run that changes a size deletes the
covers that size cannot reach. Because the verifiers run several threads, the first error found, and
the state count at which it is found, can differ from run to run.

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
     - 11
   * - crossing
     - ``mdc_crossing.m``
     - pass
     - 669,238
     - 3
   * - pipeline
     - ``mdc_pipeline.m``
     - pass
     - 870,601
     - 126
   * - pipeline_miss1
     - one miss-queue entry
     - pass
     - 602,521
     - 87
   * - pipeline_progress
     - L2 that answers at once and a crossbar that takes every presentation, wait bound of 7 cycles
     - pass
     - 37,459
     - 1
   * - message_no_wb_hold
     - B0 does not match the writeback table
     - fail
     - 16,430
     - 0
   * - message_any_grant
     - crossbar ignores the age of lane heads
     - fail
     - 944
     - 0
   * - crossing_unarmed
     - core acts on a request it has not seen low after reset
     - fail
     - 880
     - 0
   * - crossing_reset_data
     - hresetn also clears the held data
     - fail
     - 581
     - 0
   * - crossing_keeps_request
     - fabric keeps its request on the reset notice
     - fail
     - 15,098
     - 0
   * - crossing_short_limit
     - drain bound of 12 hclk edges
     - fail
     - 211,356
     - 0
   * - pipeline_no_pending
     - a miss leaves the victim valid and sets no fill-pending
     - fail
     - 8,547
     - 1
   * - pipeline_no_wb_hold
     - B0 does not match the writeback table
     - fail
     - 154,770
     - 14
   * - pipeline_early_release
     - a parked head is pushed as ready to retry
     - fail
     - 2,384
     - 0
   * - pipeline_no_reserve
     - the queue head issues without a reserved replay entry
     - fail
     - 29,399
     - 3
   * - pipeline_load_limit
     - the crossbar lets in one load more than the return FIFO holds
     - fail
     - 15,668
     - 1
   * - pipeline_no_admission
     - the crossbar lets loads in without checking its count
     - fail
     - 337
     - 0
   * - pipeline_short_limit
     - wait bound of 6 cycles
     - fail
     - 18,967
     - 0

The figures were measured with Rumur 2025.02.02 on a 15-thread host that was also running other jobs
(load average about 19), and the whole target took 198 s including the builds. The pipeline rows are
from a later run of the pipeline targets alone, with the load limit of the request crossbar in the
model. Its verifiers were limited to two threads (``RUMUR="rumur --threads 2"``) on the same kind of
host at a load average of about 4, and the pipeline targets took 285 s including the builds. Run times
on a loaded host vary, and with two threads the 300 s limit is a little more than twice the time of the
pipeline run.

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
   * - resources
     - A request that needs a replay entry always finds one, and a retry from a replay entry always
       finds the miss-queue entry and eviction buffer it was issued for. A bank never holds more loads
       of its lane than its return FIFO has entries, and a return is never pushed into a full return
       FIFO (pipeline model).

In the message model every request carries the number of older requests still in flight, so the order
check is a comparison of two small counts. In the pipeline model a request carries only the number of
older requests to its own line, which must be 0 when it is served. The message model gives each load the value that the last accepted store to its
line wrote, and compares it with the returned value. The pipeline model uses a smaller data abstraction
in which every copy of a line is either current or out of date, and a store marks every other copy of its
line out of date.

Progress is checked in three ways. The message model has a Rumur liveness property: from every
reachable state, a state with no request in flight can be reached. The pipeline run
``pipeline_progress`` uses an L2 that answers AR, W and B in the cycle they are offered and a crossbar
that takes every presentation, lets requests arrive freely within the credits and the load limit, and
asserts that the oldest request in flight is served within 7 cycles of the previous oldest one, so every
request is served. The bound is the smallest that passes, and it is the same without marked loads,
because no op in B0 waits for the return path. A load held by the crossbar at the limit has not yet
arrived, so its wait is not part of the bound. That wait lasts until one of the lane's returns from the
bank has been taken. The crossing model asserts that, while a write is posted or waiting, a handshake
finishes or the waiting transfer is answered at least every 16 hclk edges, unless a reset intervenes.
The pipeline runs with an L2 of any latency are checked for safety and Rumur deadlock only, because
Rumur's liveness proof did not finish within the time limit for that state space.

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

The model leaves out reads, the violation clear and its arming, and metastability beyond the choice of
the edge order. A write carries one value, so the model has no offset halves and does not check the
SHADOW_LO rule (hresetn keeps the staged value, the core's reset notice clears it, a write whose data
phase falls inside hresetn is dropped, and a SHADOW_HI write sends both halves). The model also posts a
write at its data phase, while the RTL commits it two hclk cycles later and holds new writes for seven
cycles after hresetn. Those rules are left to the testbench run ``fabric_reset``.

Pipeline model
--------------

The pipeline model has one set with two ways, three lines in that set, a request queue of 1 entry, a miss
queue of 2 entries, one eviction buffer, a writeback table of 1 entry, two replay entries and a return
FIFO of 2 entries (RET_ENTRIES), for a single load lane. At most one request arrives a cycle, and the
credit check keeps the queue from overflowing. The bank's input register is a delay in front of the
queue inside the credit loop and changes no rule of the bank, so a request is written into the queue in
the cycle it arrives. A load may arrive fresh, and a fresh load written into an empty queue is marked at
the head. The environment chooses in every cycle whether a fill transfer, an eviction transfer (AW and
W) and a B response happen, and whether the crossbar takes the return presented in that cycle, whose
pop arrives in the next cycle. A line is one R transfer and one W transfer, and R may come in any cycle
after the miss is allocated, so AR is not modelled.

The model states the bank rules as the RTL has them.

* The request crossbar counts the loads of the lane in the bank. A load is counted from its arrival
  until its marked hit leaves B2, where the bank announces it, or until the pop of its FIFO entry
  arrives. No load arrives while the count equals LOAD_LIMIT, which is RET_ENTRIES as in the RTL.
  Stores are not counted and arrive freely, so a store may also pass a held load, which the crossbar
  does not allow. This only adds behaviours.
* B0 takes the fill op, else an eviction read, else one request candidate. The fill op waits while any
  eviction read is still to be injected.
* The candidate is the oldest replay entry when it is ready, else the queue head. A replay entry is
  ready when it is not parked, a miss-queue entry and an eviction buffer are free, its retry is not
  already in B1, no entry was pushed or popped in the last cycle, and its line did not match an eviction
  buffer or the writeback table in the last cycle (an eviction buffer taken in the last cycle counts as
  a match).
* A queue head whose line matches the miss queue, and neither an eviction buffer, the writeback table
  nor a replay entry, is parked. The parked entry waits until the fill op of that line is in B1.
* The queue head issues only with a reserved replay entry: fewer than REPLAY_DEPTH - 1 entries in use, or
  REPLAY_DEPTH - 1 in use and no queue op in B1. Without one it still issues when two miss-queue entries
  and every eviction buffer are free, no entry is ready to retry, and B1 holds no fill op, retry or park.
* A request is held when its set matches a request, fill op or eviction read in B1, and when both ways
  of its set are fill-pending. No op in B0 waits for a return FIFO entry.
* The return port presents a marked return first, which the crossbar always takes and which never
  enters the FIFO, else a FIFO entry that does not wait for the answer to the previous cycle's
  presentation, else the waiting entry again as a repeat. The crossbar ignores a repeat in the cycle
  in which it answers the entry's previous presentation with a take, so only the repeat of an entry
  that was not taken can be taken.
* In B1 a miss takes a way that is neither valid nor fill-pending, else the LRU way unless it is
  fill-pending, else the other way. It allocates when the resources are free and, for a queue op, no
  replay entry is ready to retry. Otherwise a queue op is pushed into a replay entry.

Two replay entries are enough for the replay rules to collide. Two parked requests to two pending lines
fill both entries, and the queue head, a third line, then needs the reservation rule. With three replay
entries and three lines every head is already held by a line match when the entries are full, so the
reservation could not be shown to matter. A miss queue of 2 lets both ways be fill-pending, so parking
and the hold on pending ways both occur. The run ``pipeline_miss1`` repeats the check with one
miss-queue entry, where a second miss finds the queue full and is replayed.

The way state is read in B1 rather than in B0. The set hold keeps every op that changes the state of a
set out of B1 while a request to that set is in B0, so the two reads give the same value, but the model
cannot show that the set hold is needed. The second load lane and the split of the data into entries are
left out.

A return FIFO of 2 entries is the smallest in which an entry stands behind the waiting one, so the model
presents that entry in the cycle of the answer and repeats the waiting entry only when it is alone. The
model's crossbar may take any presentation but an ignored repeat, including the entry behind a refused
one, which the RTL refuses. This adds pops that the RTL does not make, and the lane turn is left to the
testbench. Because a marked load is still counted in B2, a marked return in the return register never
stands beside a full FIFO, so the model covers a marked return beside one FIFO entry instead.

The RTL sizes (8 queue entries, 4 miss-queue entries, 2 eviction buffers, 4 writeback entries, 4 replay
entries and 10 return FIFO entries per lane) were not run. The earlier model, with return slots in B0,
did not finish within 300 s with four lines or with a queue of 2 entries when run with 3 to 7 threads on
the loaded host. These sizes were not tried with the load limit.

Decisions fixed by the models
-----------------------------

The architecture leaves the following points open. The models use these rules, and the RTL must follow
them.

#. B0 first chooses one op by priority (fill op, eviction read, request candidate) and then applies the
   holds to that op. A held request leaves B0 idle for the cycle.
#. A fill op writes the whole line in one B0 slot, sets valid, clears fill-pending, sets dirty for a store
   miss (whose entry is merged into the line), frees the miss-queue entry and the fill buffer, returns the
   entry of a load miss, and ends the wait of the entry parked on that line.
#. An eviction read takes one B0 slot for the whole line and is captured in B2. The buffer is offered on
   AW and W from the next cycle, and only while the writeback table has room.
#. A replay entry keeps its slot while its retry is in B1 and is freed when the retry hits or allocates a
   miss. Replay entries leave in order.
#. The hold on a set match with B1 applies to request candidates. Fill ops and eviction reads do not
   check B1, and a park in B1 holds nothing.
#. LRU is updated on a hit and when a fill completes.
#. The fabric side of the crossing starts a new request only when its request, update pending, the
   synchronized acknowledge, the synchronized notice and its notice acknowledge are all low.
#. The core performs a write only when the synchronized request is high, its acknowledge is low and it
   is armed. rst_n clears armed, and a low synchronized request sets it.

Findings
--------

The faults listed in the run table were each found by the model. The traces below are the shortest
found, with the cycle counts of the models.

Two fills in one way (pipeline_no_pending). This is the failing case of the design review for a miss that
leaves the victim valid. A miss picks a way and leaves it valid, so a later miss to the same set can pick
the same way again, and two fills then write one way. With the fix, the first miss clears the valid bit
and sets fill-pending, the second miss takes the other way, and a third request to the set is held in
B0 until one fill completes.

Early release of a parked head (pipeline_early_release). A load to line 0 misses, and R is withheld. A
second load to line 0 reaches the queue head, matches the miss queue and is parked. In this fault the
entry is ready to retry at once, and it is issued again two cycles later. It misses, because the line
is still pending, and allocates a second miss for line 0 while the first fill is outstanding. With the
rule, the entry waits until the fill op of line 0 is in B1 and then hits.

Queue head without a reserved entry (pipeline_no_reserve). A store to line 0 and a load to line 1 miss, so
both ways are fill-pending. A load to line 1 and a store to line 0 are parked, which fills both replay
entries. R arrives for line 0, and its fill op ends the wait of the parked store. A store to line 2 then
reaches the head. In this fault it issues, misses, and, because a replay entry is ready to retry, may not
allocate. It finds no free replay entry and is lost. With the rule, the head waits until an entry is
freed.

Load limit above the FIFO depth (pipeline_load_limit). The crossbar lets in three loads of the lane.
Loads to lines 2 and 0 miss, and a second load to line 2 hits after the first fill. The crossbar takes no
return. Two returns fill the FIFO while the third is in the return register, from which it is pushed at
the next edge. With the limit equal to the FIFO depth, the third load waits at the crossbar until a pop
arrives.

Loads without a limit (pipeline_no_admission). Without the check of the count, the crossbar lets in a
third load while the first two still wait for a fill. Because no op in B0 waits for a return FIFO entry,
the count is the only thing that keeps the returns within the FIFO.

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

* a parked entry whose line is evicted again between its fill and its retry. This needs an older replay
  entry that retries after the fill and picks the way of the filled line, so at least three replay
  entries and four lines. A run in which the parked entry ignores the eviction buffers and the
  writeback table passed at the model size, so the line check of a parked entry is not shown to be
  needed;
* the queue head issued without a reserved entry under the third term of the rule. That term needs
  REPLAY_DEPTH - 1 entries that all wait for a fill, each on its own miss-queue entry, and two more free
  miss-queue entries, so it can only hold when MISS_QUEUE_DEPTH is at least REPLAY_DEPTH + 1. It never
  holds at the model size or at the RTL size (4 and 4);
* the hold of the queue head on an older replay entry to its line combined with a set match, and every
  case that needs two sets (a request in B0 behind a request to another set in B1);
* AW order across banks, the three-lane crossbar, and marked returns of other banks.

These cases are left to directed testbench runs.
