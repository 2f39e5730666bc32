Tenth pass: the AR clock gate beside its registers, the top's repairs after global route, the port's straps, and a bank ECO
===========================================================================================================================

The ninth pass left both revisions of the top on the current RTL (dc0512c)
through the clock tree, with global routes that had not ended, and the
partitions at SIGNOFF OPEN by one item each. This pass took the top from its
placed databases (ninth pass) through the tree and global routing again, and
tried one ECO on each partition.

AR clock gate (commit 71219f8)
------------------------------

On B's global route in the ninth pass the 42 registers of the AXI4
read-address clock gate (u_axi_mgr.u_ar_clock_gate.u_icg) had a mean clock
arrival of 1,997.3 ps, against 704 to 796 ps for the partitions. The placed
databases show the cause: the placer left the gate beside its enable's logic
in the middle channel, 193.4 um (A) and 140.9 um (B) from the register nearest
the centre of its registers on the north band, and the gate is an ICGx1 that
the repairs never size. The tree step now moves each clock gate onto the
register nearest its registers' centre before the trunk is built
(flow/mdc_top/clock_trunk.tcl, message FLW-0152), so that the enable, a data
net, takes the distance.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - after the tree and its repair, SS, estimated parasitics
     - A
     - B
   * - AR gate moved
     - 193.4 um to (51.7, 373.4) um
     - 140.9 um to (23.7, 323.5) um
   * - register latency min / mean / max
     - 689.3 / 709.5 / 727.8 ps
     - 606.0 / 626.1 / 644.7 ps
   * - setup WNS / TNS
     - -136.5 ps / -36.5 ns
     - -316.3 ps / -28.5 ns
   * - hold WNS (SS / FF), before hold repair
     - -56.3 / -46.6 ps
     - -50.7 / -44.1 ps
   * - balance buffers
     - 208
     - 155

In A the tree builder cloned the gate again (26 and 16 registers); the clone's
registers stood at 753.0 ps in the balance's first round and set its target,
so A's registers sit about 80 ps later than B's. B's worst path after the tree
runs from u_port/req_ld0_line[0] to u_bank3/req_valid[0], with 441.9 ps on the
last wire (one BUFx24 at 82 fF) on placement estimates; that is the request
crossbar row of signoff/pending, which the wire repair after global routing
takes next.

Wire repair after global routing (71219f8, then taken out)
----------------------------------------------------------

post_grt.tcl cut long wires with repair_design -max_wire_length 100 on the
global route's parasitics. That repair routes each changed net again, and B's
first route of this pass went through 3,000 of 31,919 nets in 28 minutes
(about 5 hours for the whole design), so it was stopped and started again from
its tree. A's first route (2 h 35 min) then stopped in the same repair with
RSZ-3006: the moved gate's enable (u_axi_mgr.ar_move) is long now, and the
tree step marks the gate do-not-touch, so no buffer could go ahead of ENA.

In 71219f8 the repair ran on placement estimates inside an incremental route,
with the clock gates freed for the repairs and marked again after them (which
stays). A probe on
A's tree (scratch script) gave the buffer counts for two lengths:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - repair_design on A's tree, placement estimates
     - 100 um
     - 150 um
   * - long wires found
     - 3,120
     - 758
   * - buffers inserted
     - 3,633 in 3,127 nets
     - 890 in 773 nets
   * - HPWL after legalization
     - +6%
     - +0%

At 100 um the resizer itself reported 151 um as the length below which
repeaters only add delay (RSZ-0065), so B's second route was cut at 150 um. On
B's global route that repair inserted 949 buffers in 861 nets in under five
minutes, but the incremental route after it took over 50 minutes, and the
setup repair that followed started from -1,245.7 ps with 2,590 failing
endpoints (StTNS -117.2 ns), worst at u_axi_mgr.g_evict[1].line_data_q and
axi_wdata; after 500 of its moves it still stood at -1,124.3 ps, and it was
still running at landing.

A probe on B's tree (scratch script, 2 threads) separated the repair from the
route:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - B's tree, slow corner
     - worst into g_evict line_data_q
     - worst of the design
   * - placement estimates, before the wire repair
     - -1.8 ps
     - -316.3 ps (after the tree)
   * - placement estimates, after the wire repair at 150 um
     - -82.4 ps
     - -196.9 ps
   * - global route of no congestion iterations, after the repair
     - -120.5 ps
     - -214.9 ps

So the wire repair costs the evict paths about 80 ps, and the miss of more than
a nanosecond comes from the congested route with its 50 iterations and the
incremental route after the repair, which a route of no iterations does not
show. The wire repair was taken out of post_grt.tcl (long wires are left to
the timing repair, as in the eighth pass, whose repairs ended), and the stage
now writes its global route and guides (5_1_grt-global.odb and .guide) before
any repair, so that the next repair starts from it instead of from the tree.
A's second route reached the repairs with this script, after writing its
global route (5_1_grt-global.odb, 64 MB, kept in the build folder). Without the
wire repair, its setup repair started from -2,418.0 ps with 1,787 failing
endpoints, worst at u_bank3/req_valid[0], and ended after 2,919 s at
-2,038.2 ps (1,665 endpoints, TNS -412.8 ns). So the miss of more than a
nanosecond is the congested route's own, with or without the wire repair: the
request crossbar's wires into bank 3 read about 2 ns more on the 50-iteration
route than on a route of no iterations. Reading those nets' routes on the saved
database is the next step; the hold repair was still running at landing.

Global route
------------

B's route with the moved gate took 5,180 s (50 congestion iterations, 6
threads) and ended with 23 overflows (1 on M4, 6 on M6, 16 on M7), against 29
in the ninth pass. A's first route of this pass ended after 2 h 35 min and was
lost to RSZ-3006 (above); it was started again from its tree and had not ended when
this record was written.

Bank slew ECO (tried, not kept)
-------------------------------

The bank's one open item is the slew at 64 pins of net5646. Read on the
routed bank (flow variant p10) with sign-off's parasitics, its 102 loads
(OA211x2 and NAND2x1 mux inputs) all lie within x 13.1 to 20.0 um and y 53.6
to 69.8 um beside the SRAM pins, its BUFx10 stands at (17.3, 70.3) um, and
every load keeps more than 231 ps of setup. A scratch ECO on a copy of the
routed bank (variant p11) read the flow's extraction, found four nets with a
load over 290 ps, and put their loads behind 11 BUFx4f buffers in groups of at
most 34 along each net (net5646 in three groups at y 55.2, 59.5 and 65.7 um),
with every other cell locked. The routing did not hold:

* The detailed router stopped twice with DRT-1231 (no access point) at pins of
  nets that were not touched, 14 to 25 um from the new buffers
  (u_state.g_set[39].set_dirty[0] SE, then u_queue.g_entry[5].contents[39] D).
  With those nets' wires taken out as well, it ran on.
* It then stayed at 326 markers from the 5th to the 64th iteration: 321
  metal-spacing markers on M1 and M2, 261 of them against VDD or VSS, most at
  clock leaf nets of the return FIFOs' gated clocks, where the flow's own
  detailed route of the same bank had left none.
* One split net (net4543) came out with a wire on M6, which the top's routing
  over the bank would not see in the abstract.

Nothing of it was kept, and p10 stands as the bank's sign-off database.

Port markers: cause and fix
---------------------------

The port's 7 M3 markers were traced to their cause on the routed strip (p10).
The westmost strap pair has an M2 to M5 via stack at every supply rail, each
with an M3 pad 90 nm wide: VSS pads span x 1.575 to 1.665 um and VDD pads x
1.767 to 1.857 um. M3 tracks stand at x = 9 + 36k nm and need 18 nm of
spacing, so the tracks at 1.557 um (9 nm from the VSS pads) and 1.881 um
(15 nm from the VDD pads) cannot pass a pad row. Each of the 7 nets has a
vertical M3 segment on one of those tracks across a pad row, where the lsu
inputs enter the strip from the west edge on M4 and turn onto M3. The same
geometry repeats at the other strap pairs, where the router kept clear.

A scratch ECO on a copy (p11) blocked those two tracks beside every pad of the
two columns, took out the 7 nets' wires and routed them again on M2 to M5. Six
came back without M6, but the router put 2 um of new M6 on _10371_ in every
run, so the script stopped before writing, and nothing was kept. Note also that
net3670 (scan enable, 59 loads) has an M6 hop over the straps in p10, so any
reroute of it changes the abstract.

The fix at the cause went into the port's grid instead (flow/mdc_port/pdn.tcl):
the M5 strap pairs start at an offset of 3.24 um instead of 1.08 um, half a
pitch further in, which leaves the first 3.7 um of the strip to the inputs'
turns. The strip was built again from synthesis as variant p12 (6 threads, 20
minutes to its views) and signed off:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - mdc_port sign-off
     - p10 (eighth pass)
     - p12 (this pass)
   * - verdict
     - SIGNOFF OPEN (routing)
     - SIGNOFF FAIL (routing, slack, record)
   * - router markers
     - 7 (M3, westmost strap)
     - 0
   * - setup, func SS
     - +0.8 ps
     - -18.7 ps (req_grant[0] into u_ld0_queue.head_payload[0], 19 endpoints)
   * - hold, FF
     - +1.1 ps
     - +2.7 ps
   * - drc, lvs, electrical
     - pass
     - pass
   * - IR drop (sign-off)
     - 0.36%
     - 0.66%
   * - routed utilization
     - 69.7%
     - 69.7%

The routing item now fails only because its pending row is still there
("nothing fails under the pending row mdc_port:routing: remove the row"); the
row was replaced by one for the new setup miss, which no repair has been tried
on yet. The record item fails on figures that runs/signoff.csv holds from the
eighth pass (2.482 accesses a cycle before the read register, 123,980 um of
wire); it is written again at the next recorded sign-off. The grid now has one
strap pair fewer across the 10 um core, hence the higher drop, still under the
1.5% share. The top has not been routed against p12, whose abstract differs
from p10's in the M6 obstructions of the strip's own wires.

Not run in this pass
--------------------

No sign-off ran on the bank or the top in this pass; the bank's figures are
still those of the eighth pass (runs/full_pass8.rst). No flat timing, scan
shift, targets or hand-off ran. B's global-route stage was still in its setup
repair and A's in its global route at landing.
