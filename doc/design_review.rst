Charmeuse-MDC design review
===========================

The plan was reviewed before design work, and every finding below was shown
with a failing case. Rows R1 to R13 come from the first review and were fixed
in the plan. R14 comes from the channel count made before the bank pins were
fixed. Rows S1 to S6 come from a second review of the fixed plan. R15 to R17
were found by the testbench on the RTL. Rows N1 to N16 come from a review of
the changed specification (the registered return path, the offset copy and
the clean command) made from the requirements and the specification alone,
and each says whether the finding is fixed, documented or open. N17 to N25
were found later on the RTL, the flow and the documents, each with a failing
case. The test
column names runs of the testbench (specification, section Verification), the
newer ones by their plusargs, and of the Murphi models (Model checking). The
checks of the top's layout marked planned have not been run.

.. list-table::
   :header-rows: 1
   :widths: 5 35 11 31 18

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - R1
     - A load misses and picks way 0, whose clean line V keeps its tag and
       valid bit until the fill. A store to V hits way 0 and sets dirty, and
       the fill then overwrites it. Three misses to one set within a fill time
       put two fills in one way.
     - data loss
     - The miss clears the victim's valid bit and sets fill-pending. A pending
       way never hits and is never chosen again, and B0 holds a head whose set
       has both ways pending.
     - pipeline, pipeline_miss1, misses
   * - R2
     - A B0 hold on free eviction buffers that ignores the op in B1 lets two
       dirty misses through with one buffer. Counting it, with buffers kept
       until the B response, holds hits too and gives about 2.1 to 2.3
       accesses a cycle.
     - data loss or throughput
     - A miss without a miss-queue entry or eviction buffer goes to replay, and
       hits never wait. The buffer is freed at its last W transfer, and its
       line waits in a writeback table until the B response.
     - message, pipeline, workload, misses
   * - R3
     - On one lane, X and Z wait for their banks and Y to an idle bank is
       accepted later. All three reach B2 together, and an age or round-robin
       return order serves Y after nine cycles.
     - latency
     - Loads that never waited are marked, and the return crossbar serves
       marked returns first. The return wire has all of t+7.
     - latency, and the return assertions of every run
   * - R4
     - After reset ENABLE and the offset are 0, but pointer stores still
       fill lines at 2 x paddr and write them back over ordinary memory.
     - memory corruption
     - No request reaches the banks while ENABLE is 0, and pointer loads get
       a local answer. Software sets the offset first.
     - enable_off
   * - R5
     - With toggle signalling and every flop reset, a fabric reset makes the
       core perform a write of reset data, and a core reset alone repeats the
       last held write.
     - spurious write
     - Four-phase handshake at rest low. hresetn clears the request but not
       the held data, and the core acts only on a request first seen low.
     - crossing, core_reset, fabric_reset
   * - R6
     - A violation one core cycle after a clear is missed by the fabric
       synchronizer, so a read mixes two records or a later clear erases the
       second.
     - wrong or lost record
     - The clear crosses by handshake, and a new record is taken only after
       the fabric side has seen valid low.
     - violations
   * - R7
     - Written as two transfers, the offset is mixed for several core cycles,
       and a store then dirties a line in neither region.
     - memory corruption
     - SHADOW_LO is staged on the fabric side and crosses with SHADOW_HI.
     - registers
   * - R8
     - Through a two-flop reset synchronizer, AXI4 valids and lsu ready stay
       high for two or three cycles after rst_n falls.
     - protocol violation
     - The raw rst_n gates lsu ready and the AXI4 valids at the outputs, with
       a maximum delay, bypassed by test_mode.
     - reset assertion of every run, core_reset
   * - R9
     - The first floorplan put about 600 signals in the middle channel and
       about 570 in the north and south channels, against about 530 tracks.
     - unroutable top
     - 128-bit fill and evict buses per column, bank pins facing the channels,
       and a channel count before the bank pins are fixed.
     - channel count (specification, Sizes and margins), global route of the
       top in A and B (planned)
   * - R10
     - clk and rst_n were on the west edge behind the full-height port strip.
     - unroutable clock
     - The port strip starts above the south channel, and clk and rst_n enter
       there.
     - pin check of the floorplan, routed top (planned)
   * - R11
     - A port strip at 57% over A's full height (about 12.5 um wide) is at
       about 63% in B's height, above the 61% allowed.
     - revision B utilization
     - The strip is sized for B's height and used in both revisions at 57%.
     - utilization check of both revisions (planned)
   * - R12
     - From reset the warm-up brings in about 300 of 1,024 lines, so few
       misses evict a dirty line and the figure is too high.
     - throughput overstated
     - The workload run first makes every line resident and dirty, and prints
       the hit rate and writebacks with the figure.
     - workload
   * - R13
     - The kit's fakeram_256x128 model ORs writes into the old word and
       fakeram7_128x64 has an empty model, so fills read back wrong.
     - testbench failure
     - Own models of both macros in sim/.
     - every bench run
   * - R14
     - With one return port per lane in every bank and the west column
       mirrored, the south channel carries about 552 signals against about
       530 tracks.
     - unroutable top
     - One return port per bank, both columns R0 and the upper row MX, so
       only the east column's buses use the south and north channels (427
       each).
     - channel count (specification, Sizes and margins), global route of the
       top in A and B (planned)
   * - S1
     - Grants of one cycle written into a bank queue in lane order let a load
       overtake an older store to the same line.
     - stale metadata
     - Every grant carries a write slot in age order, and the bank writes at
       tail plus slot.
     - message, ordering
   * - S2
     - One replay register cannot hold two consecutive misses that both lack
       a resource.
     - lost request
     - Ordered replay entries (four in the RTL), fill and eviction ops ahead
       of replay, and the queue head issued only with a replay entry reserved
       for it or with room for both it and the op in B1 to allocate.
     - pipeline, pipeline_progress, bank_full
   * - S3
     - Dirty metadata cannot leave one core's cache, so after a thread
       migration another core reads stale bounds from the L2.
     - stale metadata
     - Closed for metadata that one core uses after another. CLEAN.START
       stops and drains the port and the banks, walks every way and set,
       writes every dirty line back through the eviction buffers and
       invalidates the cache. Software cleans at thread migration, polls
       CLEAN_PENDING and runs the command again while CLEAN_ABORTED reads 1
       (N1). Left to the chip owner: metadata that two cores use at the same
       time needs the chip's coherence, which the block does not provide.
     - +test=registers+clean_basic (pointer stored, cleaned, read back from
       the L2 model), +test=axi_random+clean_traffic (command under
       traffic), +test=fabric_reset+clean_reset (core reset during the walk,
       fabric reset during the command, START at a core reset), and the
       bank's walk and drain assertions in every run
   * - S4
     - A core reset during a configuration handshake leaves the fabric side
       waiting for an acknowledge that never comes, and the register
       interface blocks.
     - hang
     - A reset notice held by the core until acknowledged. The fabric side
       drops its request and ends a waiting transfer with ERROR.
     - crossing, core_reset
   * - S5
     - Two marked returns for one lane in one cycle, when a load that waited
       reaches B0 in the same cycle as a later one that did not.
     - lost return
     - A load is marked only when it reaches B0 exactly four cycles after
       acceptance.
     - latency
   * - S6
     - ENABLE cleared with a miss outstanding, and the bank return meets a
       local answer on the same lane in the same cycle.
     - lost return
     - ret_hold reserves the port return register in the local answer's
       cycle.
     - enable_off
   * - R15
     - hresetn reset the staged SHADOW_LO, and a write whose data phase fell
       inside hresetn could be committed with the data driven after the
       manager abandoned it, so the core took a mixed or reset offset.
     - memory corruption
     - The staged SHADOW_LO is held data that only the core's reset notice
       clears. A write takes effect two hclk cycles after its data phase and
       is dropped if its data phase fell while hresetn was low. Software
       writes both halves again after a fabric reset.
     - fabric_reset
   * - R16
     - One 128-bit fill bus shared by all banks carried at most 0.25 lines a
       cycle, and the workload gave 2.004 accesses a cycle.
     - throughput
     - A fill bus, R buffer and eviction line buffer per bank column, a fill
       or eviction read in one B0 slot, and queue heads parked while their
       line is fetched (2.435 accesses a cycle).
     - workload
   * - R17
     - With four queue entries, two requests to one line reached the queue
       head in consecutive cycles and both were parked on one fill. The
       line was evicted again before the second retried, and that retry
       allocated a second miss for a line whose fill was outstanding.
     - duplicate fetch, lost ordering
     - The queue head is also held while an op to its line is being parked
       in B1, so a line has at most one replay entry. The miss queue asserts
       that a line is never allocated twice.
     - fabric_reset at REQ_QUEUE_DEPTH 4 (not a configuration that CI runs);
       at 8 the bench has no case that builds the pair
   * - R18
     - The queue entries' clock gates took their enables from req_valid and
       req_slot, which arrive 700 ps into the cycle, while the clock tree
       clocks a gate ahead of its flops by the depth of the tree below it.
       The first clock tree of the bank missed there by 199 ps.
     - timing
     - A queue entry's gate opens on the free entries next to the tail, known
       from the tail and count registers, and a free entry that no lane
       writes takes zeros. An assertion holds every write to an open gate.
     - every bench run (the assertion), bank clock tree record
   * - R19
     - caught_q in the AHB registers keeps its own value while hrst_sync_n is
       low, so a flop that powers up at 1 keeps the AHB phase out of reset
       until hresetn is released. The four-state simulation shows it X
       through the whole reset.
     - hang after power-up
     - Closed. caught_q is cleared while the raw hresetn is low, so it can
       only be set between the release of hresetn and that of hrst_sync_n.
       Nothing is left to the chip owner, because a manager starts no
       transfer before hresetn has risen.
     - own four-state check, which judges caught_q and the AHB-Lite outputs
       at the end of reset from a power-up with caught_q unknown and with
       caught_q at 1, and fails on the RTL without the fix (check-case-catch
       in mk/checks.mk)
   * - N1
     - A fabric reset during a clean command cleared CLEAN_ABORTED and
       withdrew the request while the walk went on. A core reset later in
       that walk found no command pending on the fabric side, so the dirty
       lines it dropped left CLEAN_ABORTED at 0.
     - undetected data loss
     - Fixed in the RTL. CLEAN_ABORTED resets to 1 on the fabric reset, is
       set by every core reset's notice and by a START that a core reset
       drops or refuses, and is cleared when a START takes effect, a set in
       the same cycle winning. Software runs the command again while it reads
       1 (Charmeuse-MDC interface, section Registers).
     - +test=fabric_reset+clean_reset with its cases for N1,
       +test=registers+clean_basic
   * - N2
     - A lone unmarked entry of a return FIFO is not presented in the cycle
       in which its answer is pending, so it is presented only every other
       cycle. Marked returns on its lane in every other cycle can keep it
       out for good.
     - starvation
     - Fixed in the RTL. The bank presents a waiting entry again when no
       other entry of that lane's FIFO can be presented, flagged by a new
       bank output ret_repeat, and the crossbar ignores such a presentation
       from a bank whose presentation it took in the previous cycle, which
       it knows from its own pop register. A lone entry is then presented in
       every cycle (specification, section Return crossbar).
     - +test=latency+returns with its cases for N2, the bench's return check
   * - N3
     - The lane turn of a bank passed only when a return was taken, so
       entries of one lane that were never taken blocked the other lane's
       FIFO in the same bank.
     - starvation
     - Fixed in the RTL with N17. A bank never presents an entry to a lane
       that is busy with a marked return or a local answer, so a refusal
       means that another bank took the cycle, and the turn passes when an
       entry of the lane whose turn it is has been taken (specification,
       section Return crossbar).
     - +test=latency+returns with its cases for N3, the bench's return check
   * - N4
     - A CLEAN write made while a command is pending waits with HREADYOUT low
       for the rest of the command, so the AHB-Lite manager stalls for a
       time that only the L2's B responses bound.
     - bus stall
     - Fixed in the RTL. The write completes at once, and its START is kept
       on the fabric side until the handshake of the running command is back
       at rest, when it raises the request for a command of its own
       (Charmeuse-MDC interface, section Registers).
     - +test=registers+clean_basic (START during a command, CLEAN writes
       during a command, with quick and slow B responses)
   * - N5
     - The sentence on refilling a return FIFO's slots after the second entry
       is taken (specification, section Return crossbar) could be read so
       that an entry is overwritten and its return lost.
     - ambiguity, possible lost return
     - Documented. The section is rewritten with the change of N2.
     - the bench's return check
   * - N6
     - No bench run gave a clean command, and no check caught a load that
       never returns.
     - verification gap
     - Fixed in the testbench. Three runs cover the clean command. At the
       end of every run the bench's return check requires exactly one return
       for every accepted pointer load. The patterns of N1, N2 and N3 are
       cases of clean_reset and returns.
     - +test=registers+clean_basic, +test=axi_random+clean_traffic,
       +test=fabric_reset+clean_reset, +test=latency+returns, the bench's
       return check
   * - N7
     - A core reset just after the core side's acknowledge reports a finished
       command as cut, a START during a core reset gets ERROR, and a core and
       a fabric reset at once had no stated outcome.
     - status ambiguity
     - Documented. With the rule of N1 each case reads CLEAN_ABORTED 1 once
       CLEAN_PENDING is 0. The documents state that CLEAN_ABORTED 1 can
       follow a finished command and that running it again is harmless, and
       that a transfer during a core reset gets ERROR (Charmeuse-MDC interface,
       sections Registers and Meeting requests).
     - +test=fabric_reset+clean_reset (START at a core reset, core reset in
       the walk)
   * - N8
     - The documents promised every store accepted before the CLEAN write in
       the L2 and no line in the cache once CLEAN_PENDING reads 0. But a
       store dropped by its check or made with ENABLE 0 never reaches the L2.
       Every lsu ready rises before the fabric side sees the acknowledge, so
       new accesses can refill lines first. A poll during a core reset gets
       ERROR.
     - overstated guarantee
     - Documented. The guarantee is qualified in the specification, section
       Clean and invalidate, in the Charmeuse-MDC interface, section Meeting requests,
       and in the Charmeuse-MDC integration notes, section Software.
     - +test=registers+clean_basic, +test=axi_random+clean_traffic (every
       store accepted before the command found in the L2)
   * - N9
     - The Charmeuse-MDC interface, section Meeting requests, put ret_hold in the local
       answer's cycle t+6, while the port drives it in t+7.
     - wrong cycle
     - Fixed in the document.
     - +test=enable_off (ENABLE cleared with misses outstanding)
   * - N10
     - The Charmeuse-MDC interface, section Meeting requests, had the returns of misses
       outstanding when ENABLE is cleared come after the local answers
       already under way, against the free order of returns.
     - contradiction
     - Fixed in the document. The order between those returns and the local
       answers is free.
     - +test=enable_off
   * - N11
     - The load-after-store rule left out a load that samples ENABLE 0, which
       gets its local answer, and an offset change between the store and the
       load, which puts them on different shadow lines, and did not say that
       line and entry are shadow addresses.
     - incomplete rule
     - Documented in the specification, section Ordering, and in the Charmeuse-MDC interface, section Meeting requests.
     - +test=ordering, +test=registers+clean_basic (offset change under
       traffic), +test=enable_off
   * - N12
     - No rule said when the load-store unit may use a tag again, so two
       loads of one lane could be outstanding with one tag and their returns
       could not be told apart.
     - missing rule
     - Documented in the Charmeuse-MDC interface, section West edge. A tag is held on
       its lane from the load's acceptance until its return is at the pins
       and is free again from the next cycle, and a core reset frees every
       tag. The testbench's load-store unit follows this rule, and its
       scoreboard fails a run on a reused tag.
     - every bench run (the scoreboard's tag check)
   * - N13
     - The specification did not say in terms seen at the ports when a load
       returns in exactly eight cycles, or that an unmarked return has no
       upper bound.
     - incomplete rule
     - Documented in the specification, section Pipeline. A load that
       samples ENABLE 1 and hits returns in eight cycles when it reaches its
       issue register without waiting, is granted at once and enters B0 at
       t+4, and later otherwise. An unmarked return has no upper bound while
       its lane receives a marked return or a local answer in every cycle.
     - +test=latency+returns
   * - N14
     - The clean command's intervals were given without numbers: when ready
       falls, when it rises against clean_ack, and the order in which
       clean_walk and clean_stall fall.
     - missing numbers
     - Documented from the RTL in the specification, section Clean and
       invalidate. Every lsu ready is low from two clk cycles after the core
       side sees the request, clean_walk rises in the cycle after the core
       side sees every clean_idle, clean_ack rises in the same cycle as
       clean_stall and clean_walk fall, and ready rises one cycle later.
     - +test=registers+clean_basic (ready low for at least the walk), the
       port's stall assertion in every run
   * - N15
     - The specification's partition table gave the port's cfg ports 300 ps,
       while the Charmeuse-MDC interface gave cfg_offset 650 ps, the reason given for
       300 ps predated the offset copy, and the path table had no ret_hold
       path.
     - wrong budget
     - Fixed in the specification, section Timing budgets. cfg_enable has
       300 ps and cfg_offset 650 ps, as constraints/mdc_port.func.sdc and
       signoff/mdc_port.toml use them, each with its reason, and the clean
       ports and both ret_hold paths are added.
     - sign-off of the port and the top
   * - N16
     - Slips in the documents. UPDATE_PENDING 0 promised the new values also
       after a fabric reset that dropped the write or a core reset, a
       SHADOW_LO read was said to show its write at once, the configuration
       acknowledge was said to come at least four clk cycles after the write
       instead of more than one, the bank's clean_idle text left out its
       input register, and the meeting table had no rows for a CTRL or
       SHADOW_HI write during a clean command, both resets at once or a
       START during a core reset.
     - documentation errors
     - Fixed in the documents (specification, sections ENABLE and Clean
       walk, the Charmeuse-MDC interface, sections Registers and Meeting requests, and
       the Charmeuse-MDC integration notes, section Software).
     - +test=registers+clean_basic, +test=fabric_reset+clean_reset,
       +test=core_reset
   * - N17
     - Bank X holds three unmarked ld1 returns and one ld0 return L. ld1
       takes a marked return of another bank in every cycle and ld0 in one
       cycle of three. Bank X presents its ld1 FIFO in two cycles of three
       and its ld0 FIFO in the third, which meets ld0's marked return every
       time, so L waits for as long as the streams run.
     - starvation, a load that never returns
     - Fixed in the RTL. Banks announce their marked results and the port
       its local answers a cycle ahead (ret_marked_next, ret_hold_next), the
       crossbar returns the union to every bank (ret_busy_next), and a bank
       presents only to lanes that are free. The crossbar serves the least
       recently served bank and refuses an entry behind a refused one, so a
       FIFO's head is taken within 16 cycles free for it (specification,
       sections Pipeline and Return crossbar). N19 extends the bound to
       cycles in which the bank's own marked results have the port.
     - +test=latency+returns (L between marked streams, three phases and
       four release times), the bank's head-wait assertion in every run
   * - N18
     - The threshold-voltage ECO that ends each partition's flow repaired
       hold only to 2 ps, below the 6 ps margin that the partitions keep
       for their timing inside the top, and both partitions were signed off
       within 2 ps of a hold miss.
     - hold miss inside a hardened partition
     - Fixed in the flow, with the margin not reached. The ECO works to the
       stage's hold margin (HOLD_SLACK_MARGIN, 6 ps in the partitions, 10 ps
       at the top) in every step and reports what is left (FLW 970), which is
       3.9 ps in the port and 4.6 ps in the bank at the fast corner (open
       item mdc_partition_hold_margin). The flat timing check reports the
       worst hold inside each partition at the slow, fast and typical
       corners, and measured no loss against the partitions alone.
     - partition sign-off, the flat timing check (make -f mk/checks.mk
       flat-timing)
   * - N19
     - Bank X holds a lone unmarked ld0 return L, and ld1 hits resident
       lines of bank X in every cycle, each marked. A marked result always
       takes the bank's one return port, so L waits for as long as the ld1
       stream lasts, although ld0 carries nothing. The head-wait assertion
       left out every cycle with a marked result of the bank and did not
       see it.
     - starvation, a load that never returns
     - Fixed in the RTL. A lane counts the cycles in which its FIFO holds an
       entry and the bank's own marked result has the port, and at
       RET_YIELD = 2 the bank marks no new load until that head is taken.
       The bound RET_HEAD_WAIT = 22 counts every cycle except those in which
       another bank's marked return or a local answer has the lane
       (specification, sections Pipeline, Marked returns and Return
       crossbar).
     - +test=latency+returns+return_slots+return_own_marked (L returned
       1,427 cycles after its fill on the previous RTL, 16 now), the bank's
       head-wait assertion in every run
   * - N20
     - The workload run measured 2.401 accesses a cycle at the bench's seed,
       and 2.344 to 2.441 over seeds 1 to 32, below the required 2.4 at 27
       of them. The refusal of an entry behind a refused one wastes a bank's
       return port for a cycle, and four FIFO entries a lane did not absorb
       it.
     - requirement missed
     - Fixed in the RTL, together with N22. RET_FIFO_DEPTH is 10. The run
       measures 2.474 at the lowest and 2.534 on average over seeds 1 to 32
       (specification, section Throughput).
     - make -f mk/checks.mk workload-seeds (in CI, with a case of four
       entries that must fail)
   * - N21
     - A CTRL, SHADOW_LO or SHADOW_HI read right behind another one waits
       for the first read's handshake to return to rest, and HREADYOUT rose
       after 7 wait states where the table of crossing bounds allowed 5.
     - documentation error
     - Fixed in the Charmeuse-MDC interface, section Registers. The response table
       says that a configuration read waits while a configuration write or
       read is in progress, and the second read of a pair has its own bound,
       5 hclk + 6 clk.
     - none (documents only). The figures were measured in a short
       simulation of the register block and the configuration core.
   * - N22
     - The fill op of a load miss waited in B0 while its lane had no return
       slot. Twelve ld1 misses of one bank, while ld1 carried another bank's
       marked hits in every cycle, filled that bank's ld1 FIFO, and the fill
       op of the ninth held the fill buffer. Its column's buffer then kept
       the AXI4 manager's read register full, which stopped R for every bank,
       and a lone ld0 miss waited about 2,900 cycles with its own lane free.
       The hold of an unmarked load at the queue head could stop the other
       lane's loads of the same bank in the same way.
     - requirement missed
     - Fixed in the RTL. The request crossbar lets at most RET_FIFO_DEPTH
       loads of a lane into a bank, and no op in B0 waits for a return slot
       (specification, sections Loads in a bank, Request crossbar and AXI4
       manager). An assertion in the bank checks the limit. With that limit
       the workload needs RET_FIFO_DEPTH 10 (N20).
     - +test=...+return_fill_wait (on the previous RTL the last R beat of the
       ld0 line came 2,858 to 2,939 cycles after acceptance in 12 of 16
       cases, bound 40; now 28 to 34), the bank's and the crossbar's limit
       assertions in every run
   * - N23
     - The bank's utilization at the floorplan is above the requirement of
       52%. It was 52.7% with four return FIFO entries a lane, 54.7% with
       eight and is 55.9% with ten. The bank's core is fixed at the outline
       from which the top was planned. A core sized for 52% would be 7.5%
       larger, while revision A's die (129,382 um2, mostly banks) has 0.5%
       left below its area goal of 130,000 um2.
     - requirement missed
     - Open, listed as a miss (signoff/pending, mdc_bank_utilization).
     - make -f mk/flow.mk floorplan-mdc_bank (FLW-0911 gives the figure)
   * - N24
     - The table of crossing bounds gave a CTRL, SHADOW_LO or SHADOW_HI read
       4 hclk + 3 clk "with no configuration write or read in progress", but
       did not say how long a write stays in progress. A read placed right
       after the CFG_STATUS read that shows UPDATE_PENDING 0 waits while the
       write's request and acknowledge return to rest, 6 wait states at
       hclk 2.5 ns and clk 1.0 ns where the row gave 5.
     - documentation error
     - Fixed in the Charmeuse-MDC interface, section Registers. The first
       row counts from 1 hclk + 3 clk after the end that software sees, a
       row of its own gives a read right after that CFG_STATUS read
       4 hclk + 6 clk, and the text says when a write or read is seen to
       end.
     - none (documents only). The figures were measured in a short
       simulation of the register block and the configuration core at five
       clock ratios and 100 phases each, outside the repository.
   * - N25
     - A head that waits at its lane's limit in a bank waits until one of the
       lane's returns from that bank is taken, which needs a cycle without a
       local answer on the lane. With ENABLE 0 the lane kept accepting
       pointer loads while its head waited, since local answers skip the lane
       queue, so a pointer load on ld1 in every cycle held the head, and every
       younger ld0 load and store of that bank, for as long as the stream
       went on. The same held with the lanes exchanged.
     - requirement missed
     - Fixed in the RTL. While ENABLE is 0, a load lane's ready falls in the
       cycle after its head waits (specification, sections Port and Request
       crossbar, and the interface's ready rule). An assertion in the port
       checks the fall.
     - +test=...+limit_wait_enable_off (on the previous RTL the ld0 load or
       the last store was served 384 to 421 cycles after the release of the
       bank's reads, after the 400-cycle stream ended, in all 12 cases; now
       within 17 to 91 cycles, bounds 50 and 130)
