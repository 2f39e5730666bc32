Charmeuse-MDC specification
===========================

Charmeuse-MDC is a bounds-metadata cache for one 64-bit application core. It
sits beside the core's L1 data cache as its peer, takes the same load and store
stream from the load-store unit, and has its own AXI4 path to the L2 slice. The
chip has eight cores and one copy of the block per core.

Every load and store is checked against the base and bound of the pointer that
formed its address. Pointer-sized loads and stores also read or write the
128-bit metadata of the pointer value, which lives in a shadow region of
physical memory at a fixed offset from the data. The shadow mapping, the
treatment of pointer-sized accesses, the check and the use of a small cache for
metadata follow the presentation "Watchdog: Hardware for Safe and Secure Manual
Memory Management and Full Memory Safety" (sections "Shadow Memory for
Per-Pointer Metadata", "Identifying Loads/Stores of Pointers", "Reducing Cost
of Check: Lock Location Cache" and "Extend Metadata for Bounds Enforcement").

The ports and registers are specified in the Charmeuse-MDC interface, and the notes for
the chip team are in the Charmeuse-MDC integration notes.

Levels
------

.. list-table::
   :header-rows: 1
   :widths: 14 20 50 16

   * - module
     - instances
     - contents
     - cells, trial synthesis
   * - mdc_port
     - u_port
     - three request lanes (accept register, range check, shadow address,
       lane queue), two return lanes, local answers, first-violation record
     - 8,356
   * - mdc_bank
     - u_bank0 to u_bank3
     - request queue, B0 to B2 pipeline, miss queue, replay entries, eviction
       buffers, writeback table, fill buffer, return FIFOs, state flops, two
       tag SRAMs and four data SRAMs
     - 21,976 each
   * - mdc_top
     - top
     - request crossbar, return crossbar, AXI4 manager, AHB-Lite registers,
       reset synchronizers, clock-domain crossings and the core-side control
       of the clean command
     - 16,620 of its own

The cell counts are trial figures from Yosys with generic mapping, the bank's
at REQ_QUEUE_DEPTH 8. The flow's own synthesis gives 32,979 cells for the bank
(about 30,000 without buffers, 9,138 flip-flops), 11,600 for the port partition
and 18,062 for the top's own logic (runs/index.rst).

REQ_QUEUE_DEPTH stays at 8. A queue entry costs about 290 cells, so the bank
would be about 26,000 cells without buffers at the smallest accepted depth of 4,
still above its estimate of 22,000, and the workload run falls to 2.27 accesses
a cycle at that depth, below the specification's 2.4. Depths that are not a
power of two add pointer logic. The bank exceeds its estimate mainly through
its state flops (128 sets of valid, dirty, fill-pending and LRU bits), the four
replay entries and the return FIFOs.

The bank and port partitions are hardened once and instantiated without
parameter overrides. Shared constants are in the package mdc_pkg.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - constant
     - value
     - use
   * - REQ_QUEUE_DEPTH
     - 8
     - request queue entries per bank (4 to 10 are acceptable after trial
       synthesis, and the throughput figure is restated with the depth)
   * - LANES, LOAD_LANES
     - 3, 2
     - request lanes (ld0, ld1, st) and load lanes
   * - BANKS
     - 4
     - bank partitions, interleaved by line
   * - LINE_W, BANK_LINE_W
     - 42, 40
     - shadow line address at the port and inside a bank
   * - META_W, TAG_W
     - 128, 6
     - metadata word and load tag
   * - OFFSET_W
     - 36
     - shadow offset as held in the core domain, offset[47:12]
   * - MISS_QUEUE_DEPTH, WB_TABLE_DEPTH
     - 4, 4
     - miss-queue and writeback-table entries per bank
   * - RET_FIFO_DEPTH, REPLAY_DEPTH
     - 10, 4
     - return FIFO entries per load lane and replay entries, per bank
   * - RET_YIELD, RET_HEAD_WAIT
     - 2, 22
     - cycles of a FIFO head behind its own bank's marked results before
       the bank stops marking, and the bound on a FIFO head's wait

SRAMs, clock gates and synchronizers are used only through the wrappers
mdc_sram_256x128 (macro fakeram_256x128), mdc_sram_128x64 (macro
fakeram7_128x64), mdc_clock_gate (cell ICGx1_ASAP7_75t_R) and mdc_sync (two
flops, one bit). The testbench uses the project's own models of both SRAM
macros, in which a write overwrites the word, read data appears the cycle after
ce_in (old data on a write cycle), and the output is unknown while ce_in was
low. The kit's models cannot be used, because fakeram_256x128 ORs each write into
the old word and fakeram7_128x64 has an empty model.

Operation
---------

Checks
~~~~~~

A request is accepted in the cycle in which its valid and ready are both high.
That cycle is called t below. size is the log2 of the access's bytes (0 to 3).
The check passes when base <= vaddr and vaddr + 2**size <= bound, computed at
65 bits so that nothing wraps. Every accepted access gets chk_valid exactly two
cycles after acceptance, with chk_fail. While ENABLE is 0, chk_fail is 0 and no
violation is recorded, but chk_valid is still given.

Pointer-sized accesses
~~~~~~~~~~~~~~~~~~~~~~

An access with size 3 is pointer-sized. Other accesses are checked and go no
further. A pointer load on ld0 or ld1 returns the 128-bit metadata of its
address on its own lane's return port, with the tag it was accepted with. A
pointer store on st writes lsu_st_meta and is posted, with no response.

With ENABLE 1, a pointer store whose check fails is dropped in its lane and
writes nothing. A pointer load whose check fails still reads the cache and
returns metadata. lsu_st_tag is not used.

Shadow mapping
~~~~~~~~~~~~~~

The shadow address of a pointer-sized access is::

    shadow = (SHADOW_OFFSET + 16 * paddr[47:3]) mod 2**48

SHADOW_OFFSET is 4 KiB aligned and is held as offset[47:12]. Because the offset
adds nothing below bit 12, the bank and the entry are taken from paddr without
the add. The port adds paddr[46:11] to the offset, so paddr[47], which the
modulus drops, and paddr[2:0] are not used.

.. list-table::
   :header-rows: 1
   :widths: 20 25 15 40

   * - field
     - shadow bits
     - width
     - note
   * - line
     - shadow[47:6]
     - 42
     - 64-byte shadow line
   * - bank
     - shadow[7:6]
     - 2
     - equal to paddr[6:5] and line[1:0]
   * - set
     - shadow[14:8]
     - 7
     - line[8:2]
   * - tag
     - shadow[47:15]
     - 33
     - line[41:9]
   * - entry
     - shadow[5:4]
     - 2
     - equal to paddr[4:3], the 16-byte word in the line
   * - bank line
     - line[41:2]
     - 40
     - line address inside a bank, {tag, set}

Metadata layout
~~~~~~~~~~~~~~~

A metadata word is 128 bits, with base in [63:0] and bound in [127:64]. Entry e
of a line is at bytes 16e to 16e+15 of the line. On AXI4, beat 0 of a line
carries bytes 0 to 31 (entry 0 in data[127:0], entry 1 in data[255:128]) and
beat 1 carries bytes 32 to 63.

ENABLE
~~~~~~

After reset ENABLE is 0 and SHADOW_OFFSET is 0. Each request samples ENABLE
as the port sees it in cycle t+1, and the offset as its lane's copy holds it in
cycle t+1. The copy is loaded from the core-side offset register in every
cycle and therefore holds the core-side offset of the cycle before. A request
that samples ENABLE 0 never reaches the banks, so its store writes nothing and
it causes no AXI4 transfer. A pointer load that samples ENABLE 0 is answered
from its own lane with base 0 and bound all ones, eight cycles after
acceptance. Requests that sampled ENABLE 1 are already in the lane queues when
ENABLE is cleared, and they still reach the banks and complete normally. Lines
already in the cache stay. Software must set the offset before it sets ENABLE.

A configuration write takes effect whole at one core clock edge, and the lane
copies take a new offset whole at the next edge. A request therefore sees
either the old or the new value. The write's acknowledge reaches the fabric
side through a two-flop synchronizer in hclk, more than one clk cycle after
the write, because clk runs at least twice as fast as hclk, while the lane
copies follow the write by exactly one clk cycle. Whenever the fabric side sees
the acknowledge, each lane copy equals the core-side offset register. Once
CFG_STATUS reads update pending as 0 after a write, every request accepted
later uses the new values. This does not hold when a fabric reset dropped the
write or a core reset has since returned the configuration to its reset
values, because both resets also clear update pending.

ENABLE and the offset are set by separate writes (CTRL and SHADOW_HI). If a
single write changed both, a request could see the new ENABLE one cycle before
the new offset.

First violation
~~~~~~~~~~~~~~~

With ENABLE 1, the first failing check is recorded with its lane (0 ld0, 1 ld1,
2 st), size and vaddr. A failing check is recorded in its cycle t+1, and only
while the record is empty and armed (see Violation clear). When several lanes
fail in one cycle, the lowest lane is recorded. The record is held until
software clears it. Violations that occur while a record is held, or while a
clear is in progress, are not recorded. CLEAR_PENDING falls when the fabric
side ends the clear, and the record is armed again at most four clk cycles
after that. After a core reset the record is armed once the fabric side has
acknowledged the reset notice and its acknowledge has fallen.

Clean and invalidate
~~~~~~~~~~~~~~~~~~~~

A write of 1 to CLEAN.START writes every dirty line of the four banks back to
the L2 and leaves every line of the cache invalid. Software uses it before a
thread moves to another core (Charmeuse-MDC integration notes, section Software). The start
crosses to the core domain by its own handshake (see Crossings), and the core
side then runs three steps.

#. Drain. The core side sees the request in the first clk cycle in which its
   synchronized clean_req is high, and raises clean_stall in the next cycle.
   Every lsu ready is low from two cycles after the core side sees the
   request, and requests already accepted go on. The core side waits until
   the port has no request in its accept registers, lane queues or
   local-answer delay lines and every bank is idle (see Clean walk). Returns
   still in the bank return FIFOs may go on to the load-store unit.
#. Walk. clean_walk rises in the cycle after the core side sees clean_idle
   from the port and from every bank, and the banks register it, so their
   first walk ops enter B0 one cycle later. Each bank visits every way and
   set with one walk op in B0 for each pair. A valid dirty line leaves
   through the eviction buffers, the writeback table and the AXI4 write
   channel like a dirty victim, and every way is invalidated.
#. Done. A bank is done when it has visited every pair and its eviction buffers
   and writeback table are empty, so the B response of every writeback has
   arrived. In the cycle after the core side sees clean_done from all four
   banks, clean_ack rises and clean_stall and clean_walk fall together. Every
   lsu ready rises one cycle later.

The idle and done signals come from registers in their partitions, so each
describes the cycle before the one in which the core side sees it. The fabric
side sees clean_ack through a two-flop synchronizer in hclk, more than one clk
cycle after it rises, so every lsu ready is high again before CLEAN_PENDING can
read 0.

Every pointer store accepted before ready falls, and so every one accepted
before the CLEAN write, is in the L2 when the command ends, because the drain
puts it into the cache before the walk visits its set. A store dropped by its
check or made with ENABLE 0 writes nothing and never reaches the L2. A request
offered during the command waits at the port with ready low and is served
after the command, so a store can make a line dirty again at once. The walk
leaves every line invalid, but because ready rises first, requests accepted
after the command can refill lines, the line of a cleaned store included,
before CLEAN_PENDING reads 0. ENABLE has no effect on the command. With ENABLE
0 the cache can still hold dirty lines, and the command writes them back. Each
line goes back to the address it was cached under, also after an offset
change.

The walk takes 256 B0 slots in each bank, and the banks walk in parallel. A
dirty line adds its writeback, and with every line dirty the AXI4 write channel
sets the length, at two beats a line at least 2,048 cycles for 1,024 lines.

CLEAN_ABORTED reports whether a reset may have cut the command. It is 1 after
power-up and after every fabric reset, and every core reset sets it. A START
clears it when it takes effect, two hclk cycles after its data phase, unless a
set falls in the same cycle. What software reads from it is given in the Charmeuse-MDC interface, section Registers.

A core reset during the command empties the cache and drops the dirty lines
that are left, as every core reset does, and the walk stops. The fabric side
sees the reset notice, ends the command and sets CLEAN_ABORTED. It does so on
every notice, so a core reset that comes after the command has finished, or
after the core side's acknowledge but before the fabric side has seen it,
also leaves CLEAN_ABORTED at 1. A START that the fabric side answered OKAY but
dropped because the crossing had closed for a core reset sets it as well.

A fabric reset during the command clears the fabric side's request, so
CLEAN_PENDING reads 0 and CLEAN_ABORTED 1 after it. The core side still
finishes the walk and keeps ready low until then, but gives no acknowledge for
the withdrawn request. Software therefore writes START again. A START that
reaches the core domain while that walk runs is acknowledged when the walk
ends, and one that reaches it later runs a command of its own. That walk covers
every store the second START must clean, because the port has accepted nothing
since the first command's drain.

Pipeline
--------

A pointer load that hits and meets no conflict moves as follows.

.. list-table::
   :header-rows: 1
   :widths: 8 12 80

   * - cycle
     - where
     - work
   * - t
     - port
     - request captured in the lane's accept register at the west edge
   * - t+1
     - port
     - range check and shadow address, check result register, request enters
       the lane queue (whose head is the issue register) or the local-answer
       delay line
   * - t+2
     - top
     - crossbar grant from the issue registers and the bank credits, request
       wired to the bank's input register, chk_valid and chk_fail at the pins
   * - t+3
     - bank
     - request queue written from the input register
   * - t+4
     - bank B0
     - queue head compared with the miss queue, eviction buffers, writeback
       table, replay entries and the op in B1, tag SRAM enables
   * - t+5
     - bank B1
     - tag compare, hit way, data SRAM enable (read, or write for a store)
   * - t+6
     - bank B2
     - data SRAM output into the bank's return register
   * - t+7
     - top
     - return crossbar, wire to the port, port return register
   * - t+8
     - port
     - lsu_ldN_ret_valid, meta and tag at the pins

Every wire between a partition and a crossbar of the top runs from a register
to a register in one cycle. The grant and the request fields need most of t+2
to reach an east bank, and the return wire needs all of t+7. The hit latency is
eight cycles, which the requirements allow.

The bank's input register adds the eighth cycle. With the request queue
written at the bank edge in t+2, the bank's sign-off missed setup by 70.5 ps at
the slow corner from req_slot into the queue's head copy, on cells that were
SLVT already (runs/index.rst). The return crossbar's pop goes back to the banks
from a register, because the path from one bank's return head through the
crossbar into another bank's ret_pop missed by 580 ps at the top's sign-off
(runs/full_pass3.rst). The registered pop adds no cycle to a hit, because a
marked return is taken without waiting for it.

Every return, local answers included, comes at least eight cycles after
acceptance. A pointer load that samples ENABLE 1 returns exactly eight cycles
after acceptance when it hits and nothing delays it on the way:

* it reaches its lane's issue register at t+2 without waiting behind an
  earlier request of its lane,
* it is granted at t+2, which needs a credit for its bank and no older head or
  blocking entry of another lane for that bank,
* its bank's B0 takes it at t+4, which needs no older op in that bank that B0
  takes first or that holds it,
* its bank is not yielding its return port to a waiting FIFO entry when the
  load is written into the bank's request queue at t+3.

Such a load is marked (see Marked returns). Any other load that samples
ENABLE 1 returns later. A local answer comes exactly eight cycles after
acceptance. An unmarked return waits only in cycles that are not free for it.
A cycle is free for a return when no other bank's marked return and no local
answer has its lane. Once the return has entered its bank's return FIFO, it
reaches the pins within RET_FIFO_DEPTH x RET_HEAD_WAIT = 220 free cycles
(section Return crossbar).

Marked returns
~~~~~~~~~~~~~~

A load is marked when it was in the issue register at t+2 without waiting
(req_ld0_fresh or req_ld1_fresh), was granted at t+2, entered B0 at t+4,
exactly four cycles after acceptance, and hit, and its bank was not yielding
its return port (section Return crossbar) when the load was written into the
bank's request queue. Any wait in the lane, the crossbar, the bank queue or B0
clears the mark. The bank presents a marked
load's data at t+7 straight from its return register, and the return crossbar
always takes it, so every marked return reaches the pins exactly eight cycles
after acceptance. A lane accepts at most one request a cycle, so at most one
marked return per lane exists in a cycle over all banks.

Unmarked returns enter the bank's return FIFO of their lane and are served in
the cycles that marked returns and local answers leave free, least recently
served bank first for each lane. Their order between requests is free, and the
tag identifies them.

A local answer for a pointer load accepted at t with ENABLE 0 leaves its lane at
t+8. The lane drives ret_hold for that lane during t+7, and the return crossbar
gives the lane no bank return in that cycle. A hold and a marked return for one
lane never fall in one cycle, because both belong to the request that lane
accepted at t. The hold is needed when ENABLE is cleared with a miss
outstanding, whose return must still be delivered later.

Ordering
--------

These rules hold between requests.

* Requests to one shadow line are served in acceptance order.
* Requests accepted in one cycle are ordered ld0, ld1, st.
* Loads return in any order between requests.
* Stores are posted. A load accepted after a store to the same shadow entry
  returns the stored metadata, unless the store was dropped by its check or
  made with ENABLE 0. A load that samples ENABLE 0 gets its local answer
  instead. When the offset changes between a store and a load to the same
  paddr, the two have different shadow entries, and the load does not see
  the store.

Line and entry in these rules are shadow addresses, formed with the offset
that each request samples in its cycle t+1.

The port and the crossbar keep the first two rules as follows. Every lane queue
entry records, for each other lane, how many of that lane's entries were older
when it entered (an entry of a lower lane accepted in the same cycle counts as
older). The count falls by one when that lane's head is granted. From these
counts the port sends req_older, which orders the three heads, and a block bit
per head, which is set when a non-head entry of another lane is older than the
head and targets the same bank.

For each bank the crossbar walks the valid heads of that bank in age order. It
grants them while the bank has credits and stops at the first head whose block
bit is set. Every grant carries a write slot, which is its position among the
same cycle's grants to that bank (0 for the oldest). The bank writes each
request at tail plus slot, so grants of one cycle enter the queue in age order
and not in lane order. A credit counter per bank starts at REQ_QUEUE_DEPTH,
falls with each grant and rises with each req_credit pulse, which the bank
gives for each entry that leaves its queue.

Inside a bank, B0 takes one op a cycle and holds or parks any request whose
line matches an older unfinished op (see B0), so the queue order is kept to the
SRAM.

Port
----

Each request lane has an accept register at the west edge, its own copy of the
shadow offset, the t+1 stage and a lane queue of four entries, whose head is
the issue register. ready is registered and never lets the queue overflow, and
when the head is granted every cycle the lane accepts every cycle. While ENABLE
is 0, a load lane's ready is also low in the cycle after one in which its head
was not granted, because a head that waits at its lane's limit in a bank needs
cycles without local answers (section Request crossbar).

The offset copy (36 bits) is loaded from cfg_offset in every cycle and is
placed with the lane's shadow address adder, which takes the offset only from
the copy. The offset thus crosses the strip from the configuration pins to each
lane as a single register-to-register path. The resulting ordering is given in
section ENABLE.

A pointer load that samples ENABLE 0 goes into a delay line instead, which holds
it from t+2 to t+7. The lane drives ret_hold for its load lane during t+7, and
the local answer leaves the lane at t+8. Each load lane has a return register
that feeds its lsu return ports, written from the return crossbar or the delay
line.

During a clean command clean_stall shows every request lane a full queue, so
its ready falls in the next cycle and stays low. The port reports clean_idle
from a register once every ready is low and no request is left in an accept
register, a lane queue or a delay line. Local answers are counted from their
entry into the delay line to their hold cycle.

The first-violation record (valid, lane, size, vaddr) is kept in the port and
is stable while valid is 1.

Bank
----

Memories
~~~~~~~~

A bank is 2-way set associative with 128 sets of 64-byte lines. Tag SRAM w
(128 x 64) holds the 33-bit tag of way w in bits [32:0] of address set. Data
SRAM e (256 x 128) holds entry e of both ways, that of way w at address
{set, w}. A hit reads or writes one data SRAM, the one of its entry, at
{set, hit way}. A fill or an eviction read accesses all four data SRAMs at
{set, way} in one cycle, so a whole line takes one B0 slot.

Valid, dirty and fill-pending bits for each way and set, and one LRU bit per
set, are flops (896 in all). A reset clears them in one cycle, and the SRAM
contents are never used after a reset.

Request queue
~~~~~~~~~~~~~

Every request input (req_valid, req_slot and the request fields) is captured
in the bank's input register at the end of t+2. Only the valids are reset. The
request queue holds REQ_QUEUE_DEPTH entries and is written from the input
register in t+3. It takes up to three writes a cycle at tail plus slot and
issues its head into B0 at most once a cycle. A grant reserves a queue entry,
so the crossbar's credits (REQ_QUEUE_DEPTH at reset) also cover the requests in
the input register. req_credit pulses once for each entry that leaves the
queue, in the following cycle.

Each entry decodes its distance from the tail, and the next tail and count are
formed for each number of writes, ahead of the valids and slots, which then
select among them. The clock gate of an entry opens on the free entries next to
the tail, which are known from the tail and the count alone.

B0
~~

B0 starts at most one op a cycle, chosen in this order:

#. the fill op, when the fill buffer holds a complete line that is not yet
   written and no eviction read is waiting to be issued,
#. an eviction read, when an eviction buffer waits for its read,
#. a walk op of the clean command, while the bank walks (see Clean walk),
#. the request candidate, which is the oldest replay entry when that entry is
   ready (see Replay entries) and the queue head otherwise.

The request candidate is held, and enables no SRAM, when any of these is true:

* its set matches the op in B1 (a request that is not parked, the fill op or an
  eviction read),
* both ways of its set are fill-pending,
* it is the queue head and its line matches a miss-queue entry, an eviction
  buffer, a writeback-table entry or a replay entry, and it is not parked,
* it is the queue head and no replay entry is reserved for it.

A queue head whose line matches a miss-queue entry, but no eviction buffer,
writeback-table entry or replay entry, is parked instead, provided its set does
not match the op in B1 and a replay entry is reserved for it. The parked op
passes B1 without an SRAM access and takes a replay entry there, which waits
for the fill of that miss-queue entry. The requests behind it in the queue go
on while the fill is outstanding. A later request to the same line is held at
the queue head while a replay entry holds that line, or while an op to that
line is being parked in B1, so a line never has more than one replay entry.
Replay entries retry in order, so requests to one line keep their order.

Loads in a bank
~~~~~~~~~~~~~~~

A bank holds at most RET_FIFO_DEPTH loads of each load lane, counted from
their grant until a marked hit is announced on ret_marked_next or an unmarked
return is popped. The request crossbar keeps this limit (section Request
crossbar), so every load that a bank holds has an entry in its lane's return
FIFO, and no op in B0 waits for one. In particular the fill op never waits
for a return, so a complete line leaves the fill buffer as soon as the
eviction reads ahead of it have been issued. An assertion in the bank checks
the limit in every testbench run.

Replay entries
~~~~~~~~~~~~~~

A bank has REPLAY_DEPTH replay entries, kept in order. An op takes a replay
entry in B1 in two cases. A parked queue head waits there for its fill. A miss
that cannot allocate waits there to retry. A miss from the queue cannot
allocate when no miss-queue entry is free, when its victim is dirty and no
eviction buffer is free, or when a replay entry is waiting to retry (any entry
that is not waiting for a fill). Misses therefore take miss-queue entries and
eviction buffers in queue order, and hits never wait for them.

The oldest replay entry is ready, and goes ahead of the queue head, when all of
these hold:

* it is not waiting for a fill,
* its line is in no eviction buffer and no writeback-table entry,
* no replay entry was added or freed in the previous cycle,
* the op in B1 is not from a replay entry,
* a miss-queue entry and an eviction buffer are free.

The line check is registered to keep it out of the B0 path, so an eviction
buffer taken in the previous cycle counts as a match. A parked entry waits for
its line to leave the eviction buffers and the writeback table because the
filled line can be evicted again before the retry. The retry of a ready entry
always hits or allocates, and the entry is freed in B1.

A replay entry is reserved for the queue head, issued or parked, when the free
entries outnumber the queue ops in B1, that is, when at most
REPLAY_DEPTH - 2 entries are in use, or REPLAY_DEPTH - 1 are in use and B1
holds no op from the queue. Without this rule two consecutive misses could find
one free entry between them. Without a reserved entry the head still goes when
two miss-queue entries and both eviction buffers are free, no replay entry is
waiting to retry, and B1 holds no fill op, no op from a replay entry and no
parked op, because the op in B1 and the head can then both allocate.

Misses
~~~~~~

A miss that allocates takes a way of its set in B1: a way that is neither
valid nor fill-pending (way 0 first), else the LRU way if it is not
fill-pending, else the other way. It clears that way's valid and dirty bits and
sets its fill-pending bit, so the old line can never hit and no later miss
picks the same way. The miss-queue entry keeps the request (for a load its
lane, tag and entry, for a store its entry and metadata) and the way. The miss
queue has MISS_QUEUE_DEPTH entries. Its oldest entry not yet requested is
offered to the AXI4 manager on miss_valid and miss_line, and fills arrive for
its oldest entry.

Eviction and writeback table
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When the victim is dirty, the miss also takes one of the two eviction buffers.
Eviction reads are issued in allocation order, one B0 slot per line. The line
is captured into the buffer in B2, and the bank pulses evict_push in the next
cycle. The oldest complete buffer is offered on evict_valid while the writeback
table has room for its line. The AXI4 manager reads it as four 128-bit
transfers (entries 0 to 3) with evict_pop. At the fourth transfer the bank
frees the buffer and moves its line into the writeback table
(WB_TABLE_DEPTH entries), which B0 matches until the matching wb_done. A
request to a line that is being written back therefore waits for the write's
B response and then misses, so it reads what was written.

Fill
~~~~

The fill buffer takes the line of the oldest miss-queue entry as four 128-bit
transfers. One fill op then writes it, the tag SRAM of its way in B0 and all
four data SRAMs at {set, way} in B1, with a store miss's entry merged over the
filled one. In B1 the fill op also sets valid, sets dirty for a store miss and
clears it otherwise, clears fill-pending, points LRU at the other way, frees
the miss-queue entry and the fill buffer, and ends the wait of any replay entry
parked on that miss-queue entry. A load miss returns its entry from the fill
buffer through its lane's return FIFO. fill_ready falls after the fourth
transfer and rises again in the cycle after the fill op's B1.

The fill op waits while any eviction read is still to be issued, so a way is
never written before its old line has been read out.

Clean walk
~~~~~~~~~~

The bank registers clean_walk at its edge and then walks the (way, set) pairs,
way 0 sets 0 to 127 and then way 1 sets 0 to 127, so consecutive walk ops never
share a set. A walk op reads the tag SRAM of its way and the line state in B0.
In B1 a valid dirty line takes an eviction buffer exactly as a dirty victim
does, and the way's valid and dirty bits are cleared, with LRU unchanged. A
valid clean line is only invalidated. A walk op waits in B0 while its line is
dirty and no eviction buffer will be free for it, counting the buffer that the
walk op in B1 may take. While the bank walks, the line state is read at the
walk's set and B0 takes no request, because the drain leaves none.

The bank reports clean_idle and clean_done from registers, so each describes
the previous cycle. It is idle when no request was granted to it in that cycle,
its input register, request queue and replay entries are empty, it has no
miss open (a miss is open from its allocation until its fill op leaves B1,
which covers the fill buffer), and B1 and B2 hold no op. It is done when the
walk has passed the last pair, no walk op is in B1, and its eviction buffers
and writeback table are empty. Assertions hold that no request is granted to a
bank while it has clean_walk registered and that every walk op finds the bank
drained.

Clock gating
~~~~~~~~~~~~

Every request-queue, miss-queue, replay, writeback-table and return FIFO entry,
each fill buffer transfer and the line and data registers of each eviction
buffer have their own clock gate (mdc_clock_gate), enabled in the cycle in
which they are written.

Internal depths
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - table
     - constant
     - entries
   * - request queue
     - REQ_QUEUE_DEPTH
     - 8
   * - miss queue
     - MISS_QUEUE_DEPTH
     - 4
   * - replay entries
     - REPLAY_DEPTH
     - 4
   * - writeback table
     - WB_TABLE_DEPTH
     - 4
   * - return FIFO, per load lane
     - RET_FIFO_DEPTH
     - 10
   * - eviction buffers
     -
     - 2
   * - fill buffer
     -
     - 1 line

Top
---

Request crossbar
~~~~~~~~~~~~~~~~

The request crossbar grants lane heads to banks as described in Ordering. The
request fields of each lane are broadcast to all four banks, with a valid and a
slot per lane and bank. req_grant goes back to the port in the same cycle.

For each bank and load lane the crossbar also counts the loads granted and not
yet returned. A marked hit is counted off when its bank drives
ret_marked_next, and an unmarked return when the return crossbar sends its
pop. While a count equals RET_FIFO_DEPTH, a head of that lane for that bank
is not granted, and the younger heads for the same bank wait behind it, so the
order at each bank is kept. Such a wait lasts only until one of the lane's
returns from that bank has been taken. While the head waits, its lane issues
nothing else from its queue. With ENABLE 0 the lane would still accept pointer
loads, whose local answers skip the queue and take the lane's return register,
so the port lowers a load lane's ready in every cycle after one in which
ENABLE is 0 and the lane's head is not granted (section Port). The last local
answer accepted before the wait began leaves the lane at most eight cycles
later. From then on every cycle is free for the lane, and the wait ends at
most RET_HEAD_WAIT + 2 cycles after that cycle or after the first of the
lane's loads in that bank has entered the bank's return FIFO, whichever is
later. A wait for one lane's returns therefore
never holds back a fill, and it holds back a load or store of another lane only
when that request is younger and for the same bank, and only until that first
return. With fewer than 10 loads a lane in a bank, the workload run fell
below 2.4 accesses a cycle at some seeds (section Throughput).

Return crossbar
~~~~~~~~~~~~~~~

Every bank has one return port, driven from the bank's return register or a
return FIFO through one multiplexer. A bank produces at most one B2 result a
cycle and a lane has at most one marked return a cycle, so one port per bank
carries the full return rate. For each load lane the crossbar takes a marked
return for the lane if a bank presents one. Otherwise it takes the return of
the bank it served least recently on that lane, among the banks presenting one.
ret_hold comes late from the port strip, so the choice is made without it, and
a high ret_hold for the lane then masks the pop, the lane's valid and the
update of the order. The port replaces the data under a hold. The data goes to
the port return register in the same cycle.

A lane is busy in a cycle in which it carries a marked return or a local
answer, and both are known a cycle ahead. A bank's B2 register holds the marked
result of the next cycle (ret_marked_next, a bit per lane), and the port's
delay line the next cycle's hold (ret_hold_next). The crossbar ORs them and
sends the result to every bank (ret_busy_next), which registers it. A bank
never presents a FIFO entry to a busy lane, because the crossbar could not
take it.

The crossbar registers its pop for each bank, so ret_pop at a bank means that
the return the bank presented in the previous cycle was taken. A marked return
is always taken and never enters a FIFO, and the bank ignores its pop. In each
cycle a bank presents, in this order:

#. the marked B2 result in its return register,
#. the first entry of a lane's return FIFO that is not waiting for its answer,
   for a lane that is not busy, from the lane whose turn it is when both lanes
   have one,
#. the waiting entry of a lane's FIFO again, with ret_repeat high, when that
   FIFO holds no other entry, its lane is not busy and the other lane has
   nothing to present.

A FIFO entry that is presented waits for its answer, which is ret_pop in the
next cycle. A bank has at most one waiting entry, because it presents one
return a cycle. In the cycle of the answer the FIFO may present the entry
behind the waiting one. A high ret_pop removes the waiting entry, and a low
ret_pop leaves it at the head of the FIFO to be presented again. The crossbar
keeps a register for each bank that says whether the bank's previous
presentation was refused, and it refuses the entry that a bank presents behind
a refused one. Entries therefore leave a FIFO from its head only, in order.

The crossbar ignores a presentation with ret_repeat from a bank whose
presentation it took in the previous cycle, which its own pop register for that
bank shows. Such a repeat shows an entry that has already been delivered, so no
entry is taken twice. A repeat of an entry that was not taken competes like any
other presentation. The repeat comes last in the order above because a repeat
that the crossbar ignores leaves the bank's port unused for that cycle.

The turn passes to the other lane when an entry of the lane whose turn it is
has been taken. A refusal means that another bank took the lane's cycle, so
the banks' turns drift apart and the two lanes are served from different banks
in the same cycle.

A marked result always takes its bank's port, so a FIFO head can also wait
behind marked results of its own bank, of either lane. For each lane the bank
counts such cycles while the lane's FIFO holds an entry, leaving out cycles in
which another bank's marked return or a local answer has the lane. When a count
reaches RET_YIELD = 2, the bank yields its port and marks no load written into
its request queue until that head has been taken. The loads marked before then
are presented within four cycles, so a head waits behind its own bank's marked
results in at most RET_YIELD + 4 cycles.

The wait is bounded in free cycles, those in which no other bank's marked
return and no local answer has the lane. In a free cycle without a marked
result of its own bank, the crossbar refuses a bank's presentation for a bank
it served less recently, which then goes behind it, or because the entry stands
behind one refused in the previous cycle. A bank's head is therefore refused at
most three times between two takes on a lane, and a refused entry is presented
again within two cycles, and while the other lane holds the turn it keeps it
for at most seven such cycles before one of its entries is taken. The head
entry of a FIFO is therefore taken within 16 such cycles, and within
RET_HEAD_WAIT = 16 + RET_YIELD + 4 = 22 free cycles in all. An entry behind
RET_FIFO_DEPTH - 1 others is taken within 220. The bound follows from these
rules and has no formal proof. An assertion in the bank checks the head
entry's wait in every testbench run.

The yield also serves a FIFO head that waits behind marked results of its own
lane. When a bank's own marked hits fill a lane in every cycle and that lane's
FIFO holds an entry, the bank therefore leaves some of the later hits
unmarked, and they return a cycle or more late, until the stream leaves the
lane a free cycle. In the testbench's stream of ld1 hits to one bank after
such an entry, 7 of every 13 hits returned after eight cycles, 5 after nine
and 1 after sixteen.

With one waiting entry at a time, a lane's FIFO can return in every cycle. A
rule that kept a lane's FIFO from presenting in the cycle after it presented,
or a turn that passed at every presentation, lost throughput. The refusal of
the entry behind a refused one wastes the bank's port for a cycle, and the
FIFOs absorb those cycles. RET_FIFO_DEPTH also limits the loads of a lane in a
bank (section Loads in a bank), and it is 10 to keep the throughput (section
Throughput).

AXI4 manager
~~~~~~~~~~~~

Bank b sits in column b[0] (west u_bank0 and u_bank2, east u_bank1 and
u_bank3) and row b[1]. Each column has one 128-bit fill bus, shared by its two
banks with a fill_valid per bank, and its own R and eviction line buffers, so
the two columns transfer lines in parallel.

Reads are issued round robin over the banks' miss requests, with araddr the
shadow line address ({line, 6'b0}) and ARID equal to the bank number, so the
fills of one bank return in order. Every read is one 64-byte line as two
256-bit beats (ARLEN 1, ARSIZE 5, INCR). A miss is taken into the AR register,
or into a skid register while AR is stalled, so miss_ready depends on registers
only and an AR can be issued every cycle. The AR address and ID registers
load through their own clock gate, enabled while AR is empty or arready is
high, so that arready, which arrives late from the north edge, reaches one
clock gate and no load multiplexer. The W beat register has a load multiplexer
instead, because a clock gate's enable is due about 250 ps before the leaf clock
at the top.

Each R beat is taken into a read register beside the north pins, which loads
the pins in every cycle with rready high. From there it goes by RID[0] to its
column's buffer of two beats, in the same cycle if the buffer has room, else
it waits in the read register, and leaves on the column's fill bus as two
128-bit transfers, low half first, for the bank of row RID[1]. A beat that
finds the buffer empty sends its low half straight to the fill register. rready
is registered and is high in a cycle only if the read register is empty in that
cycle or its beat enters its column then. The read register adds one cycle to
every fill. RLAST and RRESP are not used.

A full column buffer therefore stops R for every bank. It stays full only until
its bank takes the line into its fill buffer, and a bank's fill op never waits
for a return slot (section Loads in a bank), so R is never held by a load that
waits for its lane.

Writes are issued in eviction order. evict_push pulses enter a queue of column
numbers (pulses of one cycle in bank-number order) and, for each column, a queue
of rows. A column loads the line of its oldest bank into its line buffer at one
transfer a cycle, and only while that bank's evict_valid is high. The line
address is kept for AW at the first transfer. The buffer entry that the next
transfer fills, and the address entry that the next line fills, take the head
bank's data in every cycle in which they are free; a transfer only counts
them, so the registers' enables come from the column's own counts. AW is issued for the line at the
head of the column queue once its column holds the address, with AWID 0. As on
AR, a skid register takes the line while AW is stalled, so the queues behind it
depend on registers only and never on awready. W
beats follow in the same order, each built from two transfers once the column
holds both and the line's AW is in the AW register or its skid register, with
WLAST on beat 1 and all strobes set. Each column keeps the "holds both" flag
in a register beside its count.
As on AW, a skid register takes the beat while W is stalled, so a column gives
up its beat on registers alone, and wready reaches only the W registers beside
the north pins. At most 16 writes wait for their B responses. Each B handshake is taken
into a register beside the north pins, and in the next cycle a FIFO in AW order
decodes that register onto its bank's wb_done, one cycle after the response.
The count of waiting writes falls a cycle after that. bready is
registered beside the north pins and is high from the first clk cycle after the
synchronized core reset is released. BRESP and BID are not used, and
the block has no error handling on AXI4.

Registers
~~~~~~~~~

The AHB-Lite registers (CTRL, SHADOW_LO, SHADOW_HI, VIOL_STATUS,
VIOL_VADDR_LO, VIOL_VADDR_HI, CFG_STATUS, CLEAN) are listed in the Charmeuse-MDC interface. The configuration and the violation record live in the core
domain and are reached through the crossings below, and the clean command runs
there. CLEAN reads 0, and its command is reported in CFG_STATUS as
CLEAN_PENDING and CLEAN_ABORTED, both kept on the fabric side.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 22 16 50

   * - clock
     - func
     - shift
     - domain
   * - clk
     - 1.0 GHz
     - 100 MHz
     - ports lsu, axi, every partition and the core half of the top
   * - hclk
     - 400 MHz
     - 100 MHz
     - AHB-Lite registers and the fabric half of the crossings

clk and hclk are asynchronous. Setup uncertainty is 30 ps on clk and 75 ps on
hclk, and hold uncertainty 8 ps on both. In shift both clocks keep their names
and ports. The two modes are func (scan_en and test_mode 0) and shift (scan_en
and test_mode 1). The crossings are correct only while clk runs at least twice
as fast as hclk (see Crossings), so no configuration transfer is made in shift,
where both clocks run at 100 MHz.

hclk may stop while clk runs. Core traffic is not affected, and a crossing
under way completes once hclk runs again.

Resets
~~~~~~

rst_n resets the core domain and hresetn the fabric domain. Both are active low
and asserted asynchronously at the pins. No flop has an asynchronous reset,
because no ASAP7 scan flop has one. Each reset passes through an mdc_sync into
its own clock and reaches the partitions as rst_sync_n, which every flop uses
synchronously. The raw rst_n only feeds its synchronizers and the output gates,
and the raw hresetn only its synchronizer and the catch register described
below.
Because the resets are synchronous inside, rst_n must be held low for at least
four clk cycles and hresetn for at least four hclk cycles, with both clocks
running.

Every lsu ready and the AXI4 valids (arvalid, awvalid, wvalid) are registered
and then gated by the raw reset (out = reg & (rst_n | test_mode)), so they fall
as soon as rst_n falls. These gate paths carry a set_max_delay in the SDC. The
load-store unit must hold every lsu valid low while rst_n is low, which it does
when it shares rst_n with the core. A request offered in the cycle in which
rst_n falls sees ready low at the pin but can still be taken inside, and its
chk_valid would then appear during the reset.

A core reset alone returns the configuration to its reset values (ENABLE 0,
offset 0), clears the violation record, empties the cache, all queues and the
AXI4 manager, and drops every dirty line. rst_n is also the reset of the L2's
AXI4 interface, since AXI4 resets both ends together. The core side then raises
a reset notice for the fabric side (see Crossings). A clean command in progress
stops. The fabric side sets CLEAN_ABORTED on the notice, whether or not a
command was in progress, and AHB transfers get ERROR until the core domain is
out of reset.

A fabric reset alone resets the AHB-Lite interface and the fabric halves of the
crossings. It clears the crossing requests but not the held address and data,
and it leaves the staged SHADOW_LO unchanged. The core domain, the cache and the
traffic are not affected. After the synchronized hresetn is released, writes
and configuration reads wait seven hclk cycles, because a request cut by the
reset can still be acknowledged within that time. A transfer whose address
phase falls between the release of hresetn and that of the synchronized reset
is kept and served. The register that keeps it (caught_q) is cleared while the
raw hresetn is low, so its value at power-up cannot keep the AHB-Lite phase out
of reset, and it can only be set in the cycles between the two releases. hresetn
falls while the synchronized reset is still high and rises with no transfer on
the bus, so neither edge reaches that register. A clean command in
progress finishes in the core domain and is not acknowledged. After the fabric
reset CLEAN_PENDING reads 0 and CLEAN_ABORTED 1, so CFG_STATUS reads 0x8 until
the next START.

Crossings
~~~~~~~~~

Every crossing is a four-phase handshake, with request and acknowledge low at
rest. Each side samples the other's level through an mdc_sync, and the
synchronizers are not reset, so each side sees the other's real level two
cycles after any reset. The sending side loads its held address and data before
raising the request and keeps them until the acknowledge falls. Held-data paths
are timed with a maximum delay of one period of the receiving clock. The fabric
side raises a request only while it sees the acknowledge low. After rst_n the
core acts only on a request that it has first seen low.

The crossings are correct only while clk runs at least twice as fast as hclk.
This is the condition under which the crossing model passes (Model checking).

Configuration writes
   A register write takes effect two hclk cycles after its data phase, and only
   if the synchronized hresetn is still high then. A write whose data phase
   falls while hresetn is low is therefore dropped. CTRL and SHADOW_HI writes
   cross to the core. A SHADOW_LO write goes into a staging register on the
   fabric side and never crosses on its own. The staging register is held data,
   so hresetn does not change it, and the core's reset notice clears it to 0. A
   SHADOW_HI write sends {its data, staged offset[31:12]}, so the offset crosses
   whole. Because a write inside a fabric reset can be dropped, software must
   write both SHADOW_LO and SHADOW_HI again after a fabric reset. The write
   transfer completes at once and sets update pending, which stays set until
   the fabric side sees the core's acknowledge. A later transfer that needs the
   crossing waits (HREADYOUT low) until it is free.

Configuration reads
   CTRL, SHADOW_LO and SHADOW_HI reads cross the same way and return the
   core's current values. The transfer waits for the handshake. SHADOW_LO reads
   the offset in use, not the staged value.

Violation clear
   A write of 1 to VIOL_STATUS valid takes effect like a configuration write,
   sets clear pending and starts a handshake on its own pair of signals. The
   core clears the record, drops viol_arm and acknowledges. The fabric side
   lowers its request only once it has seen the synchronized valid low, and the
   core raises viol_arm again when it sees the request low. A new record can
   therefore never be mixed with the old one in a read.

Clean command
   A write of 1 to CLEAN.START takes effect like a configuration write, sets
   clean pending and starts a handshake on its own pair of signals (clean_req
   and clean_ack). The core acknowledges when the command has finished (section
   Clean and invalidate), and the fabric side then lowers its request. A
   request withdrawn by a fabric reset before the acknowledge is not
   acknowledged. A CLEAN write completes at once. A START that takes effect
   while the request is high, or while its acknowledge is still seen high, is
   kept in a flag, and the request rises again in the first cycle in which the
   fabric side sees both request and synchronized acknowledge low. The kept
   START counts in clean pending, a fabric reset or a reset notice drops it,
   and further STARTs while it is kept join it. Every START clears
   CLEAN_ABORTED when it takes effect, two hclk cycles after its data phase,
   whether it raises the request or is kept.

Violation reads
   VIOL_STATUS, VIOL_VADDR_LO and VIOL_VADDR_HI read the core-domain record
   directly, qualified only by its synchronized valid, and read 0 while that
   valid is low. While a clear is pending they show the old record until the
   synchronized valid falls and 0 after it, never a new record. The record does
   not change while its valid is high.

Reset notice
   A core reset sets a notice (reset value 1) on the core side, held until the
   fabric side acknowledges it by a four-phase handshake. On the notice the
   fabric side drops any outstanding request and any write not yet in effect,
   ends a waiting transfer with ERROR, clears update pending, clear pending and
   clean pending, clears the staged SHADOW_LO and sets CLEAN_ABORTED. A START
   whose data phase or effect falls while the crossing is closed for a core
   reset sets CLEAN_ABORTED as well. The core's
   synchronized reset is also brought into hclk through an mdc_sync, and while
   it shows the core domain in reset, every AHB transfer gets ERROR. While the
   notice is being acknowledged, transfers wait.

Scan
----

Scan is full and muxed. The flow swaps every flop for an SDFH scan flop and
stitches 23 chains, each within one clock domain and one level. The RTL ties
scan_out to 0.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - chains
     - level
     - clock
   * - 0 to 3
     - u_port
     - clk
   * - 4 to 7, 8 to 11, 12 to 15, 16 to 19
     - u_bank0, u_bank1, u_bank2, u_bank3
     - clk
   * - 20, 21
     - top
     - clk
   * - 22
     - top
     - hclk

Every clock gate takes scan_en as its test enable, so gated flops shift.
test_mode bypasses the reset synchronizers (rst_sync_n follows the reset pin)
and the output reset gates, so resets and outputs are controlled from the pins
in test.

Floorplan
---------

The outline of revision A is W wide and 1.4W high. Revision B is the southern
90% of A, 1.26W high. West and south pins are at identical coordinates in both
revisions, and the AXI4 pins keep their order and x coordinates on B's north
edge. The banks and the port partition are placed at the same coordinates in A
and B, so all of them lie within B. In A, the band between B's north edge and
A's north edge holds only M7 routes to the AXI4 pins, decap and filler.
Partitions route on M1 to M6 and the top on M1 to M7. Top signals cross over
the partitions north to south on M7, and east to west on M6 wherever a
partition leaves the layer free. A partition's abstract obstructs M6 only at its
supply straps and its own M6 wiring, which its global route keeps to 70% of the
tracks in the bank and 40% in the port.

From west to east, the outline contains the port strip, the crossbar channel,
the west bank column, the centre channel and the east bank column. From south
to north, it contains the south channel, the lower bank row, the middle
channel, the upper bank row and the north channel, whose northern edge is B's
north edge. Every channel is 12 um wide.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - instance
     - orientation
     - place
   * - u_port
     - R0
     - west strip, from the top of the south channel to B's north edge
   * - u_bank0
     - R0
     - lower row, west column
   * - u_bank1
     - R0
     - lower row, east column
   * - u_bank2
     - MX
     - upper row, west column
   * - u_bank3
     - MX
     - upper row, east column

The port strip is sized for B's height and used unchanged in both revisions, at
57% (design review, row R11). clk and rst_n enter on the west edge at the
height of the south channel, below the strip. The crossbar cells sit in the
crossbar channel at the height of the middle channel, and the AXI4 manager sits
in the middle channel around the centre channel.

A bank's request and return pins are on its west edge, in the lowest 62 um of
the bank's own outline, returns lowest. Its clock, reset, scan and clean pins and
its fill, evict, miss and writeback pins are on its north edge. The upper row is
mirrored about x, so the request and return pins face the south channel's end in
the lower row and the north channel's end in the upper row, and the AXI4-side
pins of every bank face the middle channel. The west column's request and return
pins face the crossbar channel. The east column's buses run through the south
channel (u_bank1) and the north channel (u_bank3) to the bank's west corner and
never along the centre channel. Each column has one 128-bit fill bus and one
128-bit evict bus in the middle channel, with the column's evict multiplexer
placed below that column.

The top's cells stay out of two areas during global placement: the centre channel
between the upper banks, where the AXI4 pins' routes, the fill and evict buses
and the upper banks' buses would otherwise meet the AXI4 manager's cells, and the
margin east of the east column, from where cells pulled their wires across the
east banks. Both blockages are taken away once global placement is done, so that
the tree and repair buffers may still use those areas.

The port's lsu pins are spread along its west edge in one band for each lane,
and each lane's req and ret pins face them on its east edge. The bands are 28%,
28% and 44% of the edge for ld0, ld1 and st, as the lanes' registers are
divided. The port's cfg, viol and clean pins are at the south end of its east
edge, nearest the register block, which sits at the west end of the south
channel. A band 4.052 um wide between the die's west edge and the port strip
holds a buffer on every lsu port, at the height of its pin.
Inside a bank, the four data SRAMs stand in a row with pin
channels between them, their M4 pins facing the logic.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - edge
     - pins
   * - west
     - lsu ports along the port strip, clk and rst_n at the south channel
   * - north
     - AXI4 ports, centred over the centre channel at four M7 tracks
       (0.256 um) a pin, so the 690 pins span about 180 um
   * - south
     - AHB-Lite, hclk and hresetn below the port strip and the crossbar
       channel, then scan_en, test_mode, scan_in and scan_out

Sizes and margins
-----------------

Areas
~~~~~

The floorplan scripts size each partition from the area that the flow
synthesizes, with every flop counted as the scan flop that replaces it, a
buffer for each signal port and the tap cells. The table gives the plan's trial
estimate and the flow's synthesis of the current RTL (synth_stat.txt of the
synthesis step, standard cells without the SRAMs). The SRAM sizes are those of
the kit's LEF (fakeram_256x128 is 16.72 x 84 um, fakeram7_128x64 is 16.72 x
21.6 um). Utilization counts the macros. The utilization targets are floorplan
figures, the synthesized netlist with its scan flops and macros over the core.
The routed utilization, which adds the tree, repair and hold buffers, is
recorded beside them in runs/.

.. list-table::
   :header-rows: 1
   :widths: 16 20 22 20 22

   * - partition
     - planned cells
     - synthesized cells
     - cell area (um2)
     - macros
   * - bank
     - 21,976
     - 32,979
     - 4,793
     - 4 x 1,404.5 + 2 x 361.2 = 6,340 um2
   * - port
     - 8,356
     - 12,328
     - 1,659
     -
   * - top, own
     - 16,620
     - 18,342
     - placed in the channels
     -

The request queue keeps REQ_QUEUE_DEPTH at 8, because the throughput target
needs it. At a depth of 4 the workload run measured 2.27 accesses a cycle, below
the 2.4 required, with a bank of about 26,000 cells. At 8 it meets 2.4 at every
seed of the workload run (section Throughput).

Outline
~~~~~~~

A bank's core is fixed at 128.250 x 169.290 um (1.32 times as high as it is
wide), so its outline is 129.330 x 173.610 um. The core was sized from the
netlist at 52% until the sixth pass, when it grew to 174.96 um of die height
with nearly the same netlist and took revision A over its area goal. At the
fixed size the bank is at 55.9% at the floorplan, above the requirement of
52%, because the return FIFOs grew from four entries a lane to ten (sections
Loads in a bank and Throughput). A core sized for 52% would be 7.5% larger,
and revision A has 0.5% left below its area goal. The port strip's core is
360.99 um high (1,337 rows), so that the strip with its margins is 365.31 um
high, and the strip ends within one channel of B's north edge. Both partitions have margins of 0.54 um on their west and east
edges and 2.16 um on their south and north edges. The top's channels are laid
out as 11.952 um (c below), one M4/M5 pitch under 12 um, because placing the
partitions on the grid moves them up by less than a pitch. With h the height of
a bank including its margins, the outline is set by the height::

    1.26 W = c + h + c + h + c

W is rounded down to a multiple of 50 nm, so that 1.4 W and 1.26 W fall on the
1 nm grid. The width is then checked. From the west edge the row holds a
4.052 um band for the lsu port buffers, the port strip, two channels and two
banks, and the margin left at the east edge must be between 0.15 um and one
channel. The port strip must also end no more than one channel below B's north
edge.

With the estimate above, a bank core is 117.1 x 154.6 um and its outline
118.2 x 158.9 um, so W = 280.7 um, revision A is 280.7 x 393.0 um and revision
B is 280.7 x 353.7 um. The port core is about 6.2 um wide, and the width check
would leave 12.6 um at the east edge, slightly more than one channel. The
outline that the flow uses follows from the hardened partitions' LEF sizes.
With the fixed bank, W = 304.00 um, revision A is 304.00 x 425.60 um
(129,382 um2, under the goal of 130,000 um2) and revision B is 304.00 x 383.04
um.

A strip sized for A's full height at 57% would reach about 63.6% in B's height,
above the 61% allowed for B. The strip sized for B's height reaches 57% in both
revisions.

Channel tracks
~~~~~~~~~~~~~~

A 12 um channel has these tracks, from the platform's track definitions:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - direction
     - layer and pitch
     - tracks
     - sum
   * - horizontal
     - M2 (7 tracks per 0.270 um row), M4 (0.048 um), M6 (0.064 um)
     - 311, 250, 187
     - 748
   * - vertical
     - M3 (0.036 um), M5 (0.048 um), M7 (0.064 um)
     - 333, 250, 187
     - 770

About 71% of them are counted as usable, because the power grid and the pins
and rails of the channel's own cells take the rest. That gives about 530
horizontal and 545 vertical tracks. Every channel is at the 12 um limit,
because the counts below need most of these tracks.

Channel signals
~~~~~~~~~~~~~~~

The request broadcast is 268 signals (ld0 and ld1 each line 40, entry 2, tag 6
and fresh 1, st line 40, entry 2 and meta 128). Each bank adds req_valid (3),
req_slot (6), one return port (137), ret_pop, req_credit and the busy-lane
pair each way (4), so a bank's request and return bus is 420 signals. Clock, reset and scan add 11 per bank.
On the AXI4 side each column has a fill bus (128) and an evict bus (128), and
each bank has miss_line and evict_line (40 each) and 8 controls.

.. list-table::
   :header-rows: 1
   :widths: 16 46 12 12 14

   * - channel
     - worst cut
     - signals
     - tracks
     - margin
   * - south
     - u_bank1 bus between the crossbar channel and the centre channel,
       420 + 11
     - 431
     - 530
     - 99
   * - north
     - u_bank3 bus, as in the south channel
     - 431
     - 530
     - 99
   * - middle
     - one column between its banks and the AXI4 manager, 128 + 128 +
       2 x 88 + 1 multiplexer select
     - 433
     - 530
     - 97
   * - centre
     - u_bank1 or u_bank3 bus on its way to the bank's pins
     - 431
     - 545
     - 114
   * - crossbar
     - south or north of the crossbar cells, one east bank's bus and the
       clock, reset and scan of two banks
     - 442
     - 545
     - 103

With one return port per lane in every bank (272 return signals a bank) the
south channel would carry about 552 signals, more than it holds. That is why
every bank has one return port and both columns are placed R0. The counts are
estimates, and the global route of the top in A and B without overflow is the
check.

Timing budgets
~~~~~~~~~~~~~~

At the top, the external delays are the specification's, and the time left
inside is the clock period less the external delay and the setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - ports
     - clock
     - outside
     - inside
   * - lsu
     - clk
     - 650 ps
     - 320 ps
   * - axi
     - clk
     - 450 ps
     - 520 ps
   * - ahb
     - hclk
     - 1.25 ns
     - 1.175 ns

Every lsu input lands in a register at the west edge and every lsu output
leaves one there, with only a buffer (and for ready, the reset gate) between.

The partition budgets below are external delays at the partition pins. The
per-port lists are in the Charmeuse-MDC interface.

.. list-table::
   :header-rows: 1
   :widths: 18 52 15 15

   * - partition
     - ports
     - in
     - out
   * - mdc_bank
     - req_valid, req_slot
     - 650 ps
     -
   * - mdc_bank
     - other req ports (req_credit out)
     - 650 ps
     - 500 ps
   * - mdc_bank
     - ret_valid, ret_lane, ret_marked, ret_meta, ret_tag
     -
     - 650 ps
   * - mdc_bank
     - ret_pop
     - 360 ps
     -
   * - mdc_bank
     - ret_marked_next out, ret_busy_next in
     - 720 ps
     - 780 ps
   * - mdc_bank
     - miss, fill, evict and wb ports
     - 500 ps
     - 500 ps
   * - mdc_bank
     - clean_walk in, clean_idle and clean_done out
     - 500 ps
     - 500 ps
   * - mdc_port
     - req ports and req_older
     -
     - 700 ps
   * - mdc_port
     - req_grant
     - 585 ps
     -
   * - mdc_port
     - ret_ld0 and ret_ld1 ports
     - 700 ps
     -
   * - mdc_port
     - ret_hold, ret_hold_next
     -
     - 600 ps
   * - mdc_port
     - cfg_enable
     - 300 ps
     -
   * - mdc_port
     - cfg_offset
     - 450 ps
     -
   * - mdc_port
     - viol ports
     - 500 ps
     - 500 ps
   * - mdc_port
     - clean_stall in, clean_idle out
     - 500 ps
     - 500 ps
   * - mdc_port
     - lsu ports
     - 670 ps
     - 670 ps
   * - both
     - rst_sync_n
     - 500 ps
     -

The port's lsu budget leaves 20 ps for the top's wire between its own pins and
the port's. cfg_enable arrives at 300 ps (a register in the top beside the
strip and its wire), because ENABLE gates the check result and the violation
record in the cycle it is sampled. cfg_offset only loads the offset copy of
each request lane and comes from a register of the same block, so it arrives at
450 ps and the port keeps the wire up the strip to the farthest copy (the store
lane's, up to 300 um north of the configuration pins) and its setup. At 650 ps
the port missed setup into the store lane's copy by 34.2 ps in the sixth pass
(runs/full_pass6.rst). On a path from one partition to
another through the top, the top's share is the sum of the two external delays
less 970 ps.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - path
     - source inside
     - top
     - sink inside
   * - port req fields to the bank's input register
     - 270 ps
     - 380 ps
     - 320 ps
   * - port heads to bank req_valid and req_slot (grant logic)
     - 270 ps
     - 380 ps
     - 320 ps
   * - port heads to req_grant (grant logic)
     - 270 ps
     - 315 ps
     - 385 ps
   * - bank ret to the port return register (return crossbar)
     - 320 ps
     - 380 ps
     - 270 ps
   * - bank ret to the crossbar's pop register
     - 320 ps
     - 620 ps
     -
   * - crossbar's pop register to ret_pop
     -
     - 400 ps
     - 570 ps
   * - port ret_hold to the crossbar's pop and round-robin registers
     - 370 ps
     - 570 ps
     -
   * - port ret_hold to the port return register (lane valid)
     - 370 ps
     - 330 ps
     - 270 ps
   * - top lsu pin to port lsu pin
     - 
     - 20 ps
     - 300 ps
   * - bank AXI side to or from the manager's registers
     - 470 ps
     - 470 ps
     -


Clock distribution
~~~~~~~~~~~~~~~~~~

The clk pin is at the south-west corner of the top, and the top's registers
stand in the four channels around the banks: the crossbar channel, the middle
channel in both directions and the north band. A tree builder's H-tree over that
shape puts its branch points on the partitions, where no buffer may stand, so
the top's clock is carried by a trunk of buffers along the channels instead. It
runs up the crossbar channel to a west hub at the height of the middle channel,
along the middle channel to a centre hub, and up the middle channel to the north
band. Each channel's registers hang on one tap buffer, which the tree builder
expands. Each clock gate hangs on the net that feeds its channel's tap, each
bank's clock pin on the nearest hub, and the port strip's clock pin on the clk
net itself.

Port budgets count from the mean register arrival on each side of a boundary,
so the trunk is balanced by groups: each tap's registers, each clock gate's
registers, and each partition's registers. A partition's registers are taken at
the clock pin's arrival plus the midpoint of its timing view's shortest and
longest clock tree paths. After the tree is built, the latest group's mean is
the target, and every group more than 12 ps earlier gets a delay buffer ahead
of its tap, gate or clock pin, round by round, until none is.

IR drop
~~~~~~~

Static IR drop is limited to 3% per rail. Drops add through the levels, so 1.5%
is given to each partition and 1.5% to the top. For the analysis the SRAMs are
taken at full rate, 4 mW per 256x128 and 1.5 mW per 128x64, so a bank carries
4 x 4 + 2 x 1.5 = 19 mW of SRAM power and the four banks 76 mW.

The drop of each level is the one that sign-off's ir check gives on that level,
with the switching activity of the bench's workload run, the partitions at
their own signed-off power inside the top and every supply fed from the grid's
top-layer pins. The project's target check (scripts/checks/targets.py) reads
those figures from each level's sign-off report and adds the top's drop to the
larger partition drop for each rail. An earlier version of the check analysed
the grid itself with 0.2 toggles a cycle on every input, which put three
transitions a cycle on the AXI4 write-data repeaters of the centre channel and
gave the top 3.82% on VDD, where sign-off gave 0.82% on the same database. With
the workload's activity in place of 0.2 the two analyses agreed to 0.01%
(runs/ir_reconcile.rst), so the activity was the whole difference, and the
workload is the activity that the throughput requirement defines.

Throughput
~~~~~~~~~~

The requirement is 2.4 pointer accesses a cycle with 90% hits. A bank's B0
takes one op a cycle. At x accesses a cycle spread over four banks, with every
miss evicting a dirty line, a bank sees x/4 requests plus 0.1 x/4 misses of two
ops each (one fill op, one eviction read), so 0.3x ops a cycle. B0 limits x to
about 3.3, and 2.4 uses 72% of it. At 2.4 each column moves 0.12 lines a cycle
in each direction, so its fill bus and its eviction transfers are busy 48% of
the cycles (four transfers a line), and the R and W channels each carry 0.24
lines, busy 48% (two beats a line).

The workload run, with REQ_QUEUE_DEPTH 8 and RET_FIFO_DEPTH 10, measures
2.474 accesses a cycle at the lowest and 2.534 on average over seeds 1 to 32
(make -f mk/checks.mk workload-seeds, which fails below 2.4 at any seed).
Without +seed the figure depends on the simulator's own seed. A lane may hold
at most RET_FIFO_DEPTH loads in a bank (section Loads in a bank), and with
that limit the same run measured 2.381 at the lowest and 2.463 on average at
a depth of 8, and 2.366 and 2.499 at 9. With four return FIFO entries a lane
and no such limit it measured 2.344 at the lowest.

Verification
------------

The reference model (model/, SystemVerilog) is the scoreboard of the top-level
testbench. The testbench drives only the ports, checks every return, check
result, AXI4 write and register read against the model, and ends with
BENCH PASS. It has at most twelve runs, all within 40 s together. A run may
chain several tests (+test=latency+returns), with a core reset between them.

These assertions hold in every run:

* chk_valid comes exactly two cycles after each acceptance.
* No return comes earlier than eight cycles after its acceptance, and every
  return matches an outstanding load of its lane and tag.
* At the end of every run each accepted pointer load has had exactly one
  return, unless a core reset dropped it (the return check).
* In a cycle in which rst_n is low in func (test_mode 0), no lsu ready,
  arvalid, awvalid or wvalid is high. In test_mode the output gates pass, and
  the core_reset run checks that instead.
* After a core reset in func, every lsu ready rises no earlier than the second
  clock edge and no later than the fourth.
* The AXI4 fixed fields are as in the Charmeuse-MDC interface, and a valid never falls
  before its ready.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - run
     - what it checks
   * - workload
     - stores to both ways of every set (all 1,024 lines resident and dirty),
       then a pointer-sized request on all three lanes every cycle, loads on
       ld0 and ld1 and stores on st, spread evenly over the banks, 90% to
       resident lines and 10% to new ones. The L2 model gives the first R beat
       20 cycles after AR and B 10 cycles after the last W beat and is always
       ready. After 1,000 cycles of warm-up it measures 4,000 cycles and prints
       FIGURE accesses_per_cycle with the hit rate and the writebacks
   * - ordering
     - same-line requests on two and three lanes in one cycle and in
       consecutive cycles, a load after a store, heads that compete for one
       bank with older entries waiting in another lane, and a store to the
       entry of a load that waits behind its lane's head (each position and
       ring start). A fresh hit on each load lane, younger than an entry of
       its bank at position 1, 2 or 3 of the other load lane whose head waits
       for another bank, must not return in eight cycles
   * - misses
     - a store to the victim line right after the miss, three misses to one
       set, a miss to a line being written back, and the L2 slow to answer B
   * - bank_full
     - bursts to one bank that fill its request queue, miss queue, eviction
       buffers and replay entries, with no lost or reordered request
   * - core_reset
     - rst_n alone in mid-traffic and during a configuration handshake, an
       access in the first cycle after ready rises, and AHB transfers during
       the reset and the notice, then the same in scan capture mode
       (test_mode 1), where ready and the AXI4 valids fall only in the cycle
       after rst_n and ready rises one cycle after it
   * - fabric_reset
     - hresetn alone in mid-traffic and during a posted write, core traffic
       unaffected, and an AHB access in the first cycle after the reset
   * - registers
     - every register's reset value and access, ERROR for bad offsets and
       sizes, read after posted write, and an offset change under traffic with
       the AXI4 addresses checked
   * - violations
     - the first violation and the lowest lane in one cycle, a clear followed
       at once by a new violation, and reads during a clear
   * - enable_off
     - traffic with ENABLE 0 makes no AXI4 transfer and gets local answers,
       ENABLE cleared with misses outstanding, then enabled again
   * - axi_random
     - random delays and ready patterns on every AXI4 channel with mixed
       traffic
   * - latency
     - hits that meet no conflict return exactly eight cycles after
       acceptance while unmarked returns of the same lane wait in other
       banks, and two banks hold returns for one lane in one cycle
   * - returns (with latency)
     - a burst in the first ready cycles after a core reset into a full bank,
       hits that overtake an older miss, full return FIFOs on one lane and on
       both, ENABLE cleared with misses outstanding, a lone unmarked return
       against marked returns or local answers on its lane every second cycle
       in both phases, and a bank's other lane against marked returns every
       cycle, each return within 16 cycles of its line's last R beat
   * - clean_basic (with registers)
     - the command on an empty cache and on dirty lines with ENABLE 1 and 0,
       every dirty line written back once in walk order, every line missing
       afterwards with its stored value, a second START written during a
       command, local answers into the drain, and the wait of that second
       CLEAN write, printed
   * - clean_traffic (with axi_random)
     - three commands under random traffic with random AXI4 timing, every
       store accepted before CLEAN_PENDING read 1 in the L2 when it reads 0
   * - clean_reset (with fabric_reset)
     - a core reset in the walk and right after START, a fabric reset during
       the walk with and without a new START, a fabric reset and then a core
       reset in one command (CLEAN_ABORTED must read 1), and START written
       across a core reset at ten offsets
   * - clean_drain (with enable_off)
     - with ENABLE 0, six local answers in one load lane's delay line when a
       CLEAN command stalls the port; ready must rise as long after the last
       local answer as it does after its fall on an idle port, on ld0 and ld1
       and in both clock phases
   * - replay_parked (with bank_full)
     - four misses in one bank with a second load of each line parked on them
       in replay entries 0 to 3, the last fill 400 cycles after the others;
       every line is read from the L2 exactly once
   * - replay_evicted (with replay_parked)
     - in each bank, a load parked on the store miss of line X behind two
       misses of X's set that wait in replay entries, and AW and W held. The
       second of those retries evicts X again after its fill, while the parked
       load is the oldest replay entry. The bank must send no AR for X until
       X's B response, and the parked load must return the stored metadata
   * - return_slots (with latency and returns)
     - RET_FIFO_DEPTH - 1 fills in a bank's ld0 return FIFO while ld0 takes a
       marked hit in another bank in every cycle (the last fill's parked ld1
       load returns within 32 cycles of its last R beat), RET_FIFO_DEPTH - 3
       fills in a bank's ld1 FIFO while the lane's last fill op reaches B0
       with marked results in the return register and in B1, so that a later
       ld0 hit still returns in eight cycles, and RET_FIFO_DEPTH ld1 misses of
       one bank while a marked stream of another bank holds the lane. A
       further ld1 miss to that bank must wait at the request crossbar until
       the bank's first ld1 return, while ld0 hits return in eight cycles from
       a third bank and within 16 + RET_HEAD_WAIT cycles of that return from
       the first bank
   * - return_own_marked (with return_slots)
     - a lone miss on one load lane whose fill completes while the other lane
       hits resident lines of the same bank in every cycle, each marked, in
       every bank with the miss on ld0 and then on ld1. The miss must return
       within 16 + RET_HEAD_WAIT cycles of its last R beat while the stream
       runs, and every hit of the stream within
       8 + RET_FIFO_DEPTH x RET_HEAD_WAIT = 228 cycles of its acceptance
   * - return_yield (with return_own_marked)
     - a fresh hit on one load lane written into a bank's queue while the
       bank's head of the other lane waits behind other banks' unmarked
       returns, with no marked result of its own bank, must stay marked and
       return in eight cycles, in every bank, first ld0 hits against an ld1
       head and then ld1 hits against an ld0 head
   * - return_fill_wait (with return_yield)
     - twelve ld1 misses in one bank, whose R beats are held until ld1 takes a
       marked hit of another bank in every cycle, so that the bank's ld1
       returns cannot leave, and then a lone ld0 miss in each bank in turn,
       whose last R beat must come within 40 cycles of its acceptance and
       whose return within 16 + RET_HEAD_WAIT cycles of that beat while the
       stream runs
   * - limit_wait_enable_off (with return_fill_wait)
     - eleven ld1 misses in one bank with its R beats held, so that the
       eleventh waits at ld1's limit, then a younger ld0 miss, an ld0 hit or
       eight stores of that bank, then ENABLE cleared and a pointer load
       offered on ld1 in every cycle for 400 cycles, with the beats released
       30 cycles into that stream, in every bank. The ld0 hit and the last
       store must be served within 16 + RET_HEAD_WAIT + 12 = 50 cycles of the
       release and the ld0 miss, whose read follows that of an ld1 miss,
       within 50 + 2 x 40 = 130

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 7a3f3b6, the last RTL change before the first full
pass through the clock tree and routing. From then on an RTL change needs a
reason from a report, a review or a failing test, given in its commit. Three
items were known to need one at the freeze: the catch of an AHB-Lite transfer
during the fabric reset (design review R19), the assertions that the gate-level runs
evaluate before the reset has acted, and whatever the top's routing calls for,
since the top had not been routed at the freeze. Coverage runs in CI from the
freeze on.

These RTL changes have been made since the freeze, each with its reason.

* The assertions wait until the synchronized reset has been low once (791dc0b),
  which the gate-level runs need.
* The AR address and ID registers of the AXI4 manager load through a clock
  gate (section AXI4 manager). The top's placement report showed arready
  reaching every address bit's load multiplexer, 124.2 ps short at the slow
  corner, and with the gate the top's placed slack is -30.0 ps
  (runs/full_pass3.rst).
* The return crossbar's pop is registered, and the bank answers it one cycle
  later (sections Marked returns and Return crossbar). Sign-off
  of the top gave setup -580.0 ps at the slow corner on the path from one
  bank's ret_lane through the crossbar into another bank's ret_pop, about
  650 um of wire against 250 ps of budget (runs/full_pass3.rst).
* Each bank captures the crossbar's request in an input register and writes its
  request queue from there (section Request queue). Sign-off of the bank gave
  setup -70.5 ps at the slow corner from req_slot into the queue's shadow
  registers, whose data path was SLVT throughout. With this register the hit
  latency is eight cycles, the most that the requirements allow, and local
  answers move to t+8 with them (section Pipeline).
* Each port request lane keeps its own copy of the shadow offset (sections ENABLE
  and Port). Sign-off of the port gave setup -85.9 ps from cfg_offset into the
  load queue's line across the strip.
* axi_bready comes from a register beside the north pins (section AXI4
  manager). Sign-off of the top gave output setup -136.9 ps from the core
  reset's synchronizer to axi_bready.
* The clean-and-invalidate command (design review S3) and the catch of an
  AHB-Lite transfer held in reset while hresetn is low (design review R19).
* Each evict column of the AXI4 manager keeps its beat-ready flag in a
  register, loaded with the compare of the next data count (section AXI4
  manager). The top's global route gave setup -250.9 ps at the slow corner at
  the enable of the write beat's clock gate, whose cone started at the evict
  buffers' data count 300 um south of the gate (runs/full_pass5.rst). An
  assertion holds the flag equal to the compare of the count.
* The W beat register of the AXI4 manager loads through a multiplexer in place
  of its clock gate (section AXI4 manager). With the flag above, the top's
  clock tree still left -245.5 ps at the slow corner at the gate's enable,
  from axi_wready through the W load logic, because the gate is clocked about
  190 ps before the top's registers and needs 60 ps of setup
  (runs/full_pass6.rst).
* W beats go through a skid register, as AW does (section AXI4 manager). With
  the load multiplexer the top still missed by 231.9 ps after the clock tree
  at the W data registers, because the W load logic, which also fed the evict
  columns' take, was placed with the columns 300 um south of them
  (runs/full_pass6.rst).
* Each bank made its B0 decisions for both values of ret_pop and selected
  with ret_pop after them. In the sixth pass the bank had setup -77.5 ps
  after the clock tree and -90.6 ps at global route at the slow corner, from
  ret_pop through the slot count and the B0 decisions into the request
  queue's head copy (u_queue.shadow_line). The slot count and these copies
  went when the request crossbar took over the limit of a lane's loads in a
  bank (below).
* The B handshake of the AXI4 manager is registered beside the north pins, and
  wb_done is decoded from that register (section AXI4 manager), still one
  cycle after the response. The top's placement gave setup -142.5 ps at the
  slow corner from axi_bvalid, which arrives 450 ps into the cycle, to the
  wb_done registers beside the banks' writeback ports (runs/full_pass6.rst).
  A version that registered wb_done once more measured 2.382 accesses a cycle
  in the workload run, below the requirement of 2.4.
* R beats are taken into a read register beside the north pins before they go
  to their column (section AXI4 manager), which adds one cycle to every fill.
  Sign-off of revision B in the eighth pass gave setup -211.6 ps at the slow
  corner from axi_rid into the fill columns' output registers, and -117.0 ps
  into their beat registers, over 1,000 endpoints, since rid selected the
  column for every beat and fill register straight from the pins. The
  workload run measured 2.422 accesses a cycle with the register, against
  2.482 without it (requirement 2.4).
* The evict columns' line and address entries load whenever they are free, and
  a transfer only counts them (section AXI4 manager). The same sign-off gave
  -157.7 ps from the data count, and -138.7 ps from the row queue, through the
  transfer's enable into 640 line and address registers. A W beat is taken
  only from entries that transfers have counted, so the beats on W are
  unchanged; the bench passes with the change, and no equivalence check was
  run on it.
* The return crossbar reads its own inverted copy of the pop register
  (section Return crossbar). The same sign-off's worst path, -293.0 ps, ran
  from the pop register out to bank 3's side of the die and back into the
  lane choice. An assertion holds the copy equal to the inverse of bank_pop.
* A bank yields its return port to a FIFO entry that has waited behind the
  bank's own marked results (section Return crossbar). A lone unmarked return
  waited for as long as its bank returned marked hits of the other lane
  (design review N19).
* The return FIFOs hold RET_FIFO_DEPTH = 10 entries a lane (section Loads in a
  bank), so that the workload run keeps 2.4 accesses a cycle at every seed
  (design review N20, section Throughput).
* The return multiplexer's selects and the marked return flags come from
  registers of their own. The bank's layouts of the thirteenth and
  fourteenth passes missed the ret_meta and ret_marked_next output budgets
  by 28.4 and 41.7 ps with the selects decoded in the cycle.
* The request crossbar lets at most RET_FIFO_DEPTH loads of a lane into a bank,
  and no op in B0 waits for a return slot (sections Loads in a bank and
  Request crossbar). A fill op that waited for a slot kept its line in the
  AXI4 manager's column buffer and stopped R for every bank (design review
  N22).
* While ENABLE is 0, a load lane's ready falls in the cycle after its head waits
  (sections Port and Request crossbar). A lane that kept accepting pointer
  loads with ENABLE 0 while its head waited at its limit in a bank filled its
  return register with local answers, so the bank's returns of that lane, and
  the other lanes' younger requests for the bank, waited for as long as the
  stream went on (design review N25).

Protocol models
~~~~~~~~~~~~~~~

The Murphi models of the message protocol, the register crossings and the bank
pipeline, with what they leave out and what they found, are described in Model checking.
