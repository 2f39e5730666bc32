Charmeuse-MDC interface
=======================

This is what the block shows at its ports and registers. The operation behind
it, and every latency rule, is in the Charmeuse-MDC specification.

Top ports
---------

In the tables, L stands for each of ld0, ld1 and st, and N for each of ld0 and
ld1. An input has no reset value. An output marked 0 (gate) is forced low by the
raw rst_n as soon as rst_n falls. An output marked 0 goes low within three clk
cycles of rst_n falling, or for the hclk side within three hclk cycles of
hresetn falling. Data outputs marked with a dash are not reset and are
meaningful only while their valid is high.

West edge
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 7 46 12

   * - name
     - dir
     - width
     - clock
     - meaning
     - reset
   * - clk
     - in
     - 1
     -
     - core clock
     -
   * - rst_n
     - in
     - 1
     - clk
     - core reset, active low, asserted asynchronously
     -
   * - lsu_L_valid
     - in
     - 1
     - clk
     - request offered, must be low while rst_n is low
     -
   * - lsu_L_ready
     - out
     - 1
     - clk
     - request can be accepted (registered, gated by rst_n)
     - 0 (gate)
   * - lsu_L_vaddr
     - in
     - 64
     - clk
     - virtual address of the access
     -
   * - lsu_L_paddr
     - in
     - 48
     - clk
     - physical address of the access, [46:3] used
     -
   * - lsu_L_size
     - in
     - 2
     - clk
     - log2 of the access's bytes, 3 for pointer-sized
     -
   * - lsu_L_base
     - in
     - 64
     - clk
     - base of the pointer that formed the address
     -
   * - lsu_L_bound
     - in
     - 64
     - clk
     - bound of that pointer
     -
   * - lsu_L_tag
     - in
     - 6
     - clk
     - returned with a pointer load (lsu_st_tag is not used)
     -
   * - lsu_st_meta
     - in
     - 128
     - clk
     - metadata written by a pointer store, base in [63:0], bound in [127:64]
     -
   * - lsu_L_chk_valid
     - out
     - 1
     - clk
     - check result, exactly two cycles after acceptance
     - 0
   * - lsu_L_chk_fail
     - out
     - 1
     - clk
     - check failed (always 0 while ENABLE is 0)
     - \-
   * - lsu_N_ret_valid
     - out
     - 1
     - clk
     - metadata return of a pointer load
     - 0
   * - lsu_N_ret_meta
     - out
     - 128
     - clk
     - returned metadata, base in [63:0], bound in [127:64]
     - \-
   * - lsu_N_ret_tag
     - out
     - 6
     - clk
     - tag of the load that this return answers
     - \-

A request is accepted in a cycle in which its valid and ready are both high.
ready does not depend on valid in the same cycle, and a request that was not
accepted may be changed or withdrawn. After rst_n rises, lsu_L_ready is high no
later than the fourth rising clk edge and stays high while every lane head is
granted each cycle. While ENABLE is 0, lsu_ld0_ready and lsu_ld1_ready are
also low in the cycle after one in which their lane's head waited for a grant
(Charmeuse-MDC specification, section Port). A clean command holds every
lsu_L_ready low from its drain to its end (Charmeuse-MDC specification,
section Clean and invalidate).

The load-store unit must hold every lsu_L_valid low while rst_n is low, as it
does when it is reset by the same rst_n as the core. A request offered in the
cycle in which rst_n falls could otherwise be taken inside although ready is
low at the pin. lsu_L_paddr[47], lsu_L_paddr[2:0] and lsu_st_tag are not used.

Each load lane has its own 64 tags. The load-store unit must not offer a
pointer load on ld0 or ld1 with a tag that an earlier pointer load of the same
lane still holds. A tag is held from the load's acceptance until its return is
at the pins, and it can be offered again from the next cycle. A core reset
frees every tag, because the loads in flight get no return. The tag of a load
that is not pointer-sized, and of a request that was offered but not accepted,
is not held.

North edge
~~~~~~~~~~

All AXI4 ports are in clk. Every read and write is one 64-byte line as two
256-bit beats.

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 55 14

   * - name
     - dir
     - width
     - meaning
     - reset
   * - axi_arvalid
     - out
     - 1
     - read address valid (gated by rst_n)
     - 0 (gate)
   * - axi_arready
     - in
     - 1
     -
     -
   * - axi_araddr
     - out
     - 48
     - shadow line address, {line, 6'b0}
     - \-
   * - axi_arid
     - out
     - 2
     - bank number
     - \-
   * - axi_arlen
     - out
     - 8
     - always 1
     - \-
   * - axi_arsize
     - out
     - 3
     - always 5 (32 bytes)
     - \-
   * - axi_arburst
     - out
     - 2
     - always 1 (INCR)
     - \-
   * - axi_rvalid
     - in
     - 1
     -
     -
   * - axi_rready
     - out
     - 1
     - registered, high while the read register is empty or hands its beat to its bank column in the same cycle
     - 0
   * - axi_rdata
     - in
     - 256
     - beat 0 holds entries 0 and 1, beat 1 entries 2 and 3
     -
   * - axi_rid
     - in
     - 2
     - routes the beat to its bank, [0] the column and [1] the row
     -
   * - axi_rresp
     - in
     - 2
     - not used
     -
   * - axi_rlast
     - in
     - 1
     - not used, every read is two beats
     -
   * - axi_awvalid
     - out
     - 1
     - write address valid (gated by rst_n)
     - 0 (gate)
   * - axi_awready
     - in
     - 1
     -
     -
   * - axi_awaddr
     - out
     - 48
     - shadow line address of the evicted line
     - \-
   * - axi_awid
     - out
     - 2
     - always 0
     - \-
   * - axi_awlen
     - out
     - 8
     - always 1
     - \-
   * - axi_awsize
     - out
     - 3
     - always 5
     - \-
   * - axi_awburst
     - out
     - 2
     - always 1 (INCR)
     - \-
   * - axi_wvalid
     - out
     - 1
     - write data valid (gated by rst_n)
     - 0 (gate)
   * - axi_wready
     - in
     - 1
     -
     -
   * - axi_wdata
     - out
     - 256
     - beat 0 holds entries 0 and 1, beat 1 entries 2 and 3
     - \-
   * - axi_wstrb
     - out
     - 32
     - always all ones
     - \-
   * - axi_wlast
     - out
     - 1
     - high on beat 1
     - \-
   * - axi_bvalid
     - in
     - 1
     -
     -
   * - axi_bready
     - out
     - 1
     - high from the first clk cycle after the synchronized core reset is released
     - 0
   * - axi_bid
     - in
     - 2
     - not used, responses come in AW order
     -
   * - axi_bresp
     - in
     - 2
     - not used
     -

Reads are issued round robin over the banks, and an AR can be issued every
cycle. A bank can have up to four reads outstanding, one per miss-queue entry,
and its fills come back in order because ARID is the bank number. Beats of
different banks may interleave. Writes are issued in eviction order with one
AWID, so their B responses come back in that order. A line is taken from its
bank only while the bank's evict_valid is high. A line's W beats can be
presented before its AW, as AXI4 allows, but not before the AW of the line
ahead of it. At most 16 writes await their B responses, and AW waits while 16
do. The block has no error handling on AXI4.

South edge
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 7 48 14

   * - name
     - dir
     - width
     - clock
     - meaning
     - reset
   * - hclk
     - in
     - 1
     -
     - AHB-Lite fabric clock
     -
   * - hresetn
     - in
     - 1
     - hclk
     - fabric reset, active low, asserted asynchronously
     -
   * - ahb_hsel
     - in
     - 1
     - hclk
     - subordinate selected
     -
   * - ahb_haddr
     - in
     - 8
     - hclk
     - byte address of the register
     -
   * - ahb_htrans
     - in
     - 2
     - hclk
     - IDLE and BUSY get OKAY and do nothing, SEQ is taken as NONSEQ
     -
   * - ahb_hwrite
     - in
     - 1
     - hclk
     -
     -
   * - ahb_hsize
     - in
     - 3
     - hclk
     - must be 2 (word)
     -
   * - ahb_hwdata
     - in
     - 32
     - hclk
     - write data, in the data phase
     -
   * - ahb_hready
     - in
     - 1
     - hclk
     - previous transfer done, a transfer is taken when hsel, htrans[1] and
       hready are high
     -
   * - ahb_hreadyout
     - out
     - 1
     - hclk
     - low while a transfer waits
     - 1
   * - ahb_hresp
     - out
     - 1
     - hclk
     - ERROR, given as the usual two-cycle response
     - 0
   * - ahb_hrdata
     - out
     - 32
     - hclk
     - read data
     - \-
   * - scan_en
     - in
     - 1
     -
     - scan shift enable, also the test enable of every clock gate, 0 in func
     -
   * - test_mode
     - in
     - 1
     -
     - bypasses the reset synchronizers and output reset gates, 0 in func
     -
   * - scan_in
     - in
     - 23
     - per chain
     - chain inputs
     -
   * - scan_out
     - out
     - 23
     - per chain
     - chain outputs
     - \-

Each scan_out carries the last register of its chain in every mode. It is
defined only in shift, with scan_en high, where the tester samples it at
100 MHz. In func its value has no meaning, so the top's functional constraints
keep its hold check and drop its setup check.

Registers
---------

The registers are 32-bit words at the byte offsets below. Reserved bits read 0
and ignore writes. Writes to read-only fields are ignored. An access to any other
offset, with a size other than word or with haddr[1:0] not 0, gets ERROR.

.. list-table::
   :header-rows: 1
   :widths: 8 16 8 16 8 8 36

   * - offset
     - register
     - bits
     - field
     - access
     - reset
     - meaning
   * - 0x00
     - CTRL
     - [0]
     - ENABLE
     - RW
     - 0
     - checks and metadata accesses on
   * - 0x04
     - SHADOW_LO
     - [31:12]
     - OFFSET_LO
     - RW
     - 0
     - offset[31:12], staged on the fabric side until the next SHADOW_HI
       write, reads the offset in use
   * - 0x08
     - SHADOW_HI
     - [15:0]
     - OFFSET_HI
     - RW
     - 0
     - offset[47:32], a write sends the whole offset
   * - 0x0C
     - VIOL_STATUS
     - [0]
     - VALID
     - R, W1C
     - 0
     - a violation is recorded, writing 1 clears the record
   * -
     -
     - [2:1]
     - LANE
     - R
     - 0
     - 0 ld0, 1 ld1, 2 st
   * -
     -
     - [4:3]
     - SIZE
     - R
     - 0
     - size of the failing access
   * - 0x10
     - VIOL_VADDR_LO
     - [31:0]
     - VADDR
     - R
     - 0
     - vaddr[31:0] of the failing access
   * - 0x14
     - VIOL_VADDR_HI
     - [31:0]
     - VADDR
     - R
     - 0
     - vaddr[63:32] of the failing access
   * - 0x18
     - CFG_STATUS
     - [0]
     - UPDATE_PENDING
     - R
     - 0
     - a CTRL or SHADOW_HI write has not yet been acknowledged by the core
       domain
   * -
     -
     - [1]
     - CLEAR_PENDING
     - R
     - 0
     - a violation clear has not yet finished. CLEAR_PENDING falls when the
       fabric side ends the clear, and the record is armed again at most
       four clk cycles after that.
   * -
     -
     - [2]
     - CLEAN_PENDING
     - R
     - 0
     - a clean command has been started and has not yet finished, or a
       START written during a command is kept for a command of its own
   * -
     -
     - [3]
     - CLEAN_ABORTED
     - R
     - 1
     - set by every fabric reset, every core reset and every START that a
       core reset drops, cleared when a START takes effect
   * - 0x1C
     - CLEAN
     - [0]
     - START
     - W
     - 0
     - writing 1 starts the clean-and-invalidate command, reads 0

A write takes effect two hclk cycles after its data phase, and a write whose
data phase falls while hresetn is low is dropped. The staged SHADOW_LO value is
not changed by hresetn and is cleared to 0 by a core reset. A SHADOW_HI write
sends its own data with the staged offset[31:12].

VIOL_STATUS, VIOL_VADDR_LO and VIOL_VADDR_HI show the record while its valid,
synchronized into hclk, is high, and read 0 while it is low. While
CLEAR_PENDING is 1 they read either the old record or 0, never a new record.
These registers and CFG_STATUS take their value in the address phase. A CTRL or
SHADOW_HI write, and a VIOL_STATUS or CLEAN write with bit 0 set, counts as
pending from its own data phase, so a read placed right behind it already shows
the pending bit.

The crossings take at most the times below, with no reset in between. A read
whose address phase starts at or after the bound sees the new value. The last
column is for hclk at 2.5 ns and clk at 1.0 ns. A synchronizer that resolves
late adds one cycle of its receiving clock.

.. list-table::
   :header-rows: 1
   :widths: 34 30 18 18

   * - event
     - counted from
     - bound in cycles
     - at 2.5 ns and 1.0 ns
   * - a CTRL or SHADOW_HI write is in effect in the core domain
     - end of the write's data phase
     - 2 hclk + 3 clk
     - 8 ns
   * - UPDATE_PENDING reads 0
     - end of the write's data phase
     - 5 hclk + 3 clk
     - 15.5 ns
   * - HREADYOUT rises for a CTRL, SHADOW_LO or SHADOW_HI read
     - end of the read's address phase, 1 hclk + 3 clk or more after the
       last configuration write or read was seen to end
     - 4 hclk + 3 clk
     - 13 ns, 5 wait states
   * - HREADYOUT rises for a CTRL, SHADOW_LO or SHADOW_HI read placed right
       after a CFG_STATUS read that showed UPDATE_PENDING 0
     - end of the read's address phase
     - 4 hclk + 6 clk
     - 16 ns, 6 wait states
   * - HREADYOUT rises for a CTRL, SHADOW_LO or SHADOW_HI read right behind
       another of them
     - end of the read's address phase
     - 5 hclk + 6 clk
     - 18.5 ns, 7 wait states
   * - CLEAR_PENDING reads 0
     - end of the clear's data phase
     - 5 hclk + 4 clk
     - 16.5 ns
   * - VIOL_STATUS shows a new record
     - start of the failing access's acceptance cycle
     - 2 clk + 2 hclk
     - 7 ns
   * - CLEAN_PENDING reads 0
     - every lsu ready high at the end of a command, with no START kept
     - 3 hclk - 1 clk
     - 6.5 ns

Software sees a configuration write end in the address phase of the
CFG_STATUS read that shows UPDATE_PENDING 0, and a configuration read at the
end of its data phase. The write or read stays in progress for up to
1 hclk + 3 clk after that, while its request and acknowledge return to zero.

A fabric reset clears CLEAN_PENDING, although a command that had reached the
core domain still runs to its end there. CLEAN_ABORTED is 1 after a fabric
reset, and the reset notice of every core reset sets it, whether or not a
command was running. A START whose data phase or effect falls after the
crossing has closed for a core reset is answered OKAY but dropped, and it sets
CLEAN_ABORTED too. A START clears CLEAN_ABORTED when it takes effect, two hclk
cycles after its data phase, unless a set falls in the same cycle. CFG_STATUS
therefore reads 0x8 after power-up, and after every fabric reset, until the
first START.

Once CLEAN_PENDING reads 0, CLEAN_ABORTED tells software how the command
ended. With CLEAN_ABORTED 0, every dirty line that the cache held when the
START took effect has been written to the L2. With CLEAN_ABORTED 1, a reset
came after the START, and software must run the command again. CLEAN_ABORTED
can be 1 although the command finished, for example when a core reset follows
the core domain's acknowledge, and running the command again is harmless.
Dirty lines dropped by a core reset are lost in any case (Charmeuse-MDC specification,
section Resets). Software reads CLEAN_ABORTED only once CLEAN_PENDING reads
0, because CLEAN_ABORTED keeps its old value until the START takes effect.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - transfer
     - response
   * - CTRL or SHADOW_HI write
     - waits while a configuration write or read is in progress, then
       completes at once and sets UPDATE_PENDING
   * - SHADOW_LO write
     - completes at once
   * - CTRL, SHADOW_LO or SHADOW_HI read
     - waits while a configuration write or read is in progress, then waits
       for the read to cross and returns the core's value
   * - VIOL_STATUS write
     - waits while a clear is in progress, then completes at once. With bit 0
       set it sets CLEAR_PENDING and starts a clear, otherwise it does
       nothing.
   * - CLEAN write
     - completes at once. With bit 0 set it sets CLEAN_PENDING and starts a
       command. A START written while a command is pending is kept, and its
       own command starts when the running one has been acknowledged, so it
       covers every pointer store accepted before the write. Further STARTs
       while one is kept join it. With bit 0 clear the write does nothing.
   * - VIOL_VADDR_LO, VIOL_VADDR_HI or CFG_STATUS write
     - completes at once and does nothing
   * - VIOL_STATUS, VIOL_VADDR_LO, VIOL_VADDR_HI, CFG_STATUS or CLEAN read
     - completes at once
   * - any transfer while the core domain is in reset
     - ERROR
   * - any transfer while the reset notice is being acknowledged
     - waits until the acknowledge ends
   * - a transfer waiting when a reset notice arrives
     - ERROR
   * - a write or a CTRL, SHADOW_LO or SHADOW_HI read within seven hclk cycles
       after the synchronized hresetn is released
     - waits until those cycles have passed

To set the offset, software writes SHADOW_LO, then SHADOW_HI, and then sets
ENABLE. After a fabric reset it must write both SHADOW_LO and SHADOW_HI again,
because a write made during the reset can be lost. A CTRL or SHADOW_HI read
returns the new value once its write has completed. SHADOW_LO reads the offset
in use, so it shows a SHADOW_LO write only once the SHADOW_HI write after it
has completed.

To clean the cache, software writes START and polls CFG_STATUS until
CLEAN_PENDING reads 0, and runs the command again while CLEAN_ABORTED reads 1.
A START written during a command is kept, so CLEAN_PENDING then stays 1 until
the kept START's own command has ended. A poll during a core reset gets ERROR, and
one during the reset notice's acknowledge waits.

Meeting requests
----------------

These are the outcomes wherever requests can meet on one address or resource.
Where the order is free, the testbench must accept every order. Line and entry
are shadow addresses, formed with the offset that each request samples in its
cycle t+1.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - ld0 and ld1 to one line in one cycle
     - both are served, ld0 ahead of ld1, and both return the same metadata if
       no older store intervenes. The order of the two returns is free.
   * - a load and the store to one line in one cycle
     - the loads are ordered before the store and return the metadata from
       before it
   * - two lanes to one line in consecutive cycles
     - served in acceptance order
   * - a load after a store to the same entry
     - returns the store's metadata, unless the store failed its check with
       ENABLE 1 or sampled ENABLE 0, in which case it returns the older
       metadata. A load that samples ENABLE 0 gets the local answer instead.
   * - a load after a store to the same paddr with the offset changed between
       them
     - the two go to different shadow lines, and the load returns what its
       own shadow entry holds, not the store's metadata
   * - two stores to one entry
     - the later store's metadata remains
   * - requests to different lines of one bank in one cycle
     - granted in age order up to the bank's credits. Their order has no
       visible effect, and their returns are in any order.
   * - a request to a line with a miss outstanding
     - the first such request waits in a replay entry until the fill is
       written and the line is clear of the eviction buffers and the writeback
       table, then retries, and later requests to other lines go on meanwhile.
       A further request to that line waits at the head of its bank's request
       queue, with the bank's later requests behind it, until that replay
       entry has retried. A store to that line is applied after the fill and
       after any store that missed on it.
   * - a miss to a line being written back
     - waits until the B response of that writeback, then misses and reads the
       written data from the L2
   * - a request to a victim line after the miss that chose it
     - never hits the old way. If the victim was dirty, the request waits for
       its writeback's B response and then misses. If it was clean, it misses
       at once.
   * - a third miss to a set whose two ways are both being filled
     - waits until one fill is written
   * - marked returns on the return ports
     - always taken, and at most one per load lane in a cycle over all banks,
       so they never contend
   * - unmarked returns for one lane from several banks
     - least recently served bank first, in the cycles that marked returns and
       local answers leave free. The order between requests is free.
   * - a bank's marked results and its own waiting unmarked returns
     - the marked result takes the bank's one return port. Once a FIFO head
       has waited RET_YIELD = 2 such cycles, the bank marks no new load until
       that head has been taken, and later hits of that bank return unmarked
       for that time
   * - a local answer (ENABLE 0) and a bank return for one lane
     - ret_hold reserves the lane's return register in the local answer's
       cycle t+7, and the bank return waits for a later cycle
   * - ENABLE cleared with misses outstanding
     - the misses complete and their loads return. The order between these
       returns and the local answers is free. No request accepted later
       reaches the banks.
   * - ENABLE cleared with requests in the lane queues
     - requests that sampled ENABLE 1 in their cycle t+1 still reach the
       banks and complete
   * - a configuration change under traffic
     - each request uses the configuration the port sees in its cycle t+1,
       either all old or all new. Once UPDATE_PENDING reads 0 after a write,
       every later request uses the new values, unless a fabric reset dropped
       the write or a core reset has since returned the configuration to its
       reset values. UPDATE_PENDING also reads 0 after either reset. Lines
       cached under the old offset stay and are written back normally.
   * - a violation on several lanes in one cycle
     - the lowest lane (ld0, then ld1, then st) is recorded
   * - a violation while a clear is in progress
     - not recorded
   * - an AHB access during a core reset
     - ERROR. A posted write that had not reached the core is lost,
       UPDATE_PENDING, CLEAR_PENDING and CLEAN_PENDING clear, CLEAN_ABORTED is
       set and the staged SHADOW_LO returns to 0. The configuration is at its
       reset values.
   * - an AHB access just after a core reset
     - a transfer gets ERROR until the core's synchronized reset, brought into
       hclk, shows the core domain out of reset, which is up to three hclk
       cycles after rst_n rises. It then waits while the reset notice is
       acknowledged and completes normally.
   * - a fabric reset
     - a transfer in progress is abandoned, and a write whose data phase falls
       while hresetn is low is dropped. A posted configuration write or clear
       that was under way is performed whole or not at all. CFG_STATUS reads
       0x8 after the reset. The staged SHADOW_LO keeps its value. The core
       domain and its traffic are not affected.
   * - a core reset in mid-traffic
     - lsu ready and the AXI4 valids fall at once. Outstanding loads get no
       return, dirty lines are lost, and the L2's AXI4 interface is reset with
       the block.
   * - a store accepted before ready falls for a clean command
     - is in the L2 when CLEAN_PENDING reads 0, unless it was dropped by its
       check or sampled ENABLE 0, since such a store writes nothing. The walk
       invalidates its line, but every lsu ready rises before the fabric side
       sees the acknowledge, so a later access can bring the line back before
       CLEAN_PENDING reads 0.
   * - a request offered during a clean command
     - waits with ready low and is served after the command. A store may make
       its line dirty again at once.
   * - loads accepted before a clean command
     - are served before the walk starts. Their returns may still leave the
       bank return FIFOs during the walk.
   * - a clean command with ENABLE 0
     - writes back the dirty lines that the cache still holds
   * - a CTRL or SHADOW_HI write during a clean command
     - completes and takes effect on its own crossing, as at any other time.
       The walk writes every line back to the address it was cached under,
       and requests accepted after the command use the new values.
   * - a core reset during a clean command
     - the walk stops, the remaining dirty lines are lost as at every core
       reset, CLEAN_PENDING clears and CLEAN_ABORTED is set. Polls of
       CFG_STATUS get ERROR until the core domain is out of reset.
   * - a core reset after a clean command has finished
     - CLEAN_ABORTED is set, as at every core reset. When the reset follows
       the core domain's acknowledge before the fabric side has seen it, the
       command reads as aborted although every line was written back.
   * - a START during a core reset
     - ERROR, or OKAY and dropped when its address phase came before the
       fabric side saw the reset. CLEAN_ABORTED reads 1 afterwards in both
       cases.
   * - a fabric reset during a clean command
     - CLEAN_PENDING reads 0 and CLEAN_ABORTED 1 after the reset. The core
       domain finishes the walk, with ready low until then. A START that
       reaches the core domain while that walk runs is acknowledged when the
       walk ends, and one that reaches it later runs a command of its own.
   * - a core reset and a fabric reset at once
     - both domains are reset. The core's reset notice waits until the fabric
       side is out of reset, and transfers get ERROR while the core domain is
       in reset and wait while the notice is acknowledged. A transfer in the
       first two hclk cycles after hresetn rises gets ERROR, because the
       notice of the core reset arrives while it waits. Afterwards the
       configuration and the staged SHADOW_LO are 0, and CFG_STATUS reads
       0x8.

Port partition (mdc_port)
-------------------------

The budget is the external delay at the partition's pins in func mode. Every
output comes straight from a register (the age bits of req_older and the block
bits may have one level of logic after registers).

.. list-table::
   :header-rows: 1
   :widths: 26 6 7 12 49

   * - name
     - dir
     - width
     - budget
     - meaning
   * - clk
     - in
     - 1
     -
     - core clock
   * - rst_sync_n
     - in
     - 1
     - 500 ps
     - synchronized core reset, used synchronously
   * - rst_n
     - in
     - 1
     - max delay
     - raw core reset, used only by the lsu ready gates
   * - test_mode, scan_en
     - in
     - 1 each
     - shift
     - scan control
   * - scan_in, scan_out
     - in, out
     - 4 each
     - shift
     - chains 0 to 3
   * - lsu ports
     - in, out
     - as the top
     - 670 ps
     - every lsu port of the top, lsu_L_paddr[47], lsu_L_paddr[2:0] and
       lsu_st_tag unused
   * - cfg_enable
     - in
     - 1
     - 300 ps
     - ENABLE in the core domain
   * - cfg_offset
     - in
     - 36
     - 450 ps
     - offset[47:12], loaded into the offset copy of every request lane
   * - viol_clear
     - in
     - 1
     - 500 ps
     - one-cycle pulse, clears the record
   * - viol_arm
     - in
     - 1
     - 500 ps
     - level, a new record may be taken
   * - viol_valid, viol_lane, viol_size, viol_vaddr
     - out
     - 1, 2, 2, 64
     - 500 ps
     - the record, stable while viol_valid is 1
   * - clean_stall
     - in
     - 1
     - 500 ps
     - level, every lsu ready is low from the cycle after clean_stall rises
       through the cycle in which it falls
   * - clean_idle
     - out
     - 1
     - 500 ps
     - in the previous cycle clean_stall was high, every ready was low and no
       request was left in the accept registers, lane queues or delay lines
   * - req_L_valid
     - out
     - 1
     - 700 ps
     - lane head valid (issue register)
   * - req_L_line
     - out
     - 42
     - 700 ps
     - shadow line, [1:0] is the bank
   * - req_L_entry
     - out
     - 2
     - 700 ps
     - entry in the line
   * - req_L_block
     - out
     - 1
     - 700 ps
     - an older non-head entry of another lane targets the same bank
   * - req_N_tag
     - out
     - 6
     - 700 ps
     - load tag
   * - req_N_fresh
     - out
     - 1
     - 700 ps
     - the head was accepted two cycles earlier and has not waited
   * - req_st_meta
     - out
     - 128
     - 700 ps
     - store metadata
   * - req_older
     - out
     - 3
     - 700 ps
     - bit 0 ld0 head older than ld1 head, bit 1 ld0 older than st, bit 2 ld1
       older than st, defined when both heads are valid
   * - req_grant
     - in
     - 3
     - 585 ps
     - the lane's head is granted this cycle (0 ld0, 1 ld1, 2 st)
   * - ret_hold
     - out
     - 2
     - 600 ps
     - the lane's return register is reserved for a local answer this cycle
   * - ret_N_valid
     - in
     - 1
     - 700 ps
     - return from the return crossbar, captured at the end of the cycle
   * - ret_N_meta
     - in
     - 128
     - 700 ps
     - returned metadata
   * - ret_N_tag
     - in
     - 6
     - 700 ps
     - tag of the return

Bank partition (mdc_bank)
-------------------------

All ports are in clk. Every request input goes into the bank's input register.
Every output comes from a register, and ret and evict_data may have one
multiplexer level after registers.

.. list-table::
   :header-rows: 1
   :widths: 24 6 7 12 51

   * - name
     - dir
     - width
     - budget
     - meaning
   * - clk
     - in
     - 1
     -
     - core clock
   * - rst_sync_n
     - in
     - 1
     - 500 ps
     - synchronized core reset, used synchronously
   * - scan_en
     - in
     - 1
     - shift
     - scan enable and clock gate test enable
   * - scan_in, scan_out
     - in, out
     - 4 each
     - shift
     - the bank's four chains
   * - req_valid
     - in
     - 3
     - 650 ps
     - request granted to this bank, per lane (0 ld0, 1 ld1, 2 st)
   * - req_slot
     - in
     - 6
     - 650 ps
     - two bits per lane, position among this cycle's grants (0 oldest)
   * - req_N_line
     - in
     - 40
     - 650 ps
     - bank line address, line[41:2]
   * - req_N_entry, req_N_tag, req_N_fresh
     - in
     - 2, 6, 1
     - 650 ps
     - load entry, tag and fresh bit
   * - req_st_line, req_st_entry
     - in
     - 40, 2
     - 650 ps
     - store line and entry
   * - req_st_meta
     - in
     - 128
     - 650 ps
     - store metadata
   * - req_credit
     - out
     - 1
     - 500 ps
     - one pulse per entry leaving the request queue
   * - ret_valid
     - out
     - 1
     - 650 ps
     - a return is presented
   * - ret_lane
     - out
     - 1
     - 650 ps
     - 0 ld0, 1 ld1
   * - ret_marked
     - out
     - 1
     - 650 ps
     - the return is a marked B2 result
   * - ret_repeat
     - out
     - 1
     - 650 ps
     - the return is a FIFO entry shown again while its answer is pending,
       ignored by the crossbar when it took that entry in the previous cycle
   * - ret_meta, ret_tag
     - out
     - 128, 6
     - 650 ps
     - returned metadata and tag
   * - ret_pop
     - in
     - 1
     - 400 ps
     - the return presented in the previous cycle was taken, from a register
       in the return crossbar
   * - miss_valid, miss_line
     - out
     - 1, 40
     - 500 ps
     - oldest miss not yet requested
   * - miss_ready
     - in
     - 1
     - 500 ps
     - the AXI4 manager takes this miss this cycle
   * - fill_valid, fill_data
     - in
     - 1, 128
     - 500 ps
     - one fill transfer (entries 0 to 3 in order) for the oldest miss-queue
       entry, fill_data shared by the two banks of a column
   * - fill_ready
     - out
     - 1
     - 500 ps
     - the fill buffer takes a transfer
   * - evict_push
     - out
     - 1
     - 500 ps
     - one-cycle pulse, an eviction buffer has been read
   * - evict_valid, evict_line
     - out
     - 1, 40
     - 500 ps
     - the oldest complete eviction buffer waits and the writeback table has
       room, with its line
   * - evict_data
     - out
     - 128
     - 500 ps
     - its next transfer, entries 0 to 3 in order
   * - evict_pop
     - in
     - 1
     - 500 ps
     - the transfer is taken, the fourth frees the buffer
   * - wb_done
     - in
     - 1
     - 500 ps
     - one pulse per B response for this bank, in order
   * - clean_walk
     - in
     - 1
     - 500 ps
     - level, registered at the bank edge. While high the bank walks every way
       and set once, and low resets the walk.
   * - clean_idle
     - out
     - 1
     - 500 ps
     - in the previous cycle the bank had no request granted or queued, no
       replay entry, no miss open and no op in B1 or B2
   * - clean_done
     - out
     - 1
     - 500 ps
     - the walk has passed every pair, and the eviction buffers and writeback
       table are empty

Scan ports at both partitions get 500 ps outside in func and in shift, and
scan_en and test_mode are held at 0 in func. The rst_n
path through the port's ready gates is timed by a maximum delay and not by a
budget.
